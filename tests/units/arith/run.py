#!/usr/bin/env python3
"""Run the arithmetic unit benches under Verilator against the FP32 model."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(BENCH))

from model import fp32  # noqa: E402
import vectors  # noqa: E402

CASES = ROOT / "tests" / "cases" / "arith"


def hex_line(*fields):
    return " ".join(f"{value:x}" for value in fields) + "\n"


def fixed_cases(name):
    path = CASES / name
    if not path.exists():
        raise FileNotFoundError(path)
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            rows.append(tuple(int(field, 16) for field in line.split()))
    return rows


def fma_vectors(rng, scale, cross_check):
    operands = fixed_cases("fma.txt") + vectors.fma_operands(rng, 240000 * scale)
    lines = []
    disagreements = 0
    for index, (a, b, c) in enumerate(operands):
        expected = fp32.fma(a, b, c)
        if index < cross_check and vectors.reference_fma(a, b, c) != expected:
            disagreements += 1
            if disagreements <= 10:
                print(f"model and rational reference differ on fma({a:08x}, {b:08x}, {c:08x})")
        lines.append(hex_line(a, b, c, expected))
    if disagreements:
        raise SystemExit(f"model disagrees with the rational reference on {disagreements} vectors")
    return lines


UNITS = {
    "fma": {
        "rtl": ["mcg_fp32_fma.sv"],
        "bench": "tb_fp32_fma.sv",
        "top": "tb_fp32_fma",
        "vectors": lambda rng, scale: fma_vectors(rng, scale, 30000),
    },
}


def build(unit, spec, rtl_dir, work, jobs):
    obj = work / f"obj_{unit}"
    if obj.exists():
        shutil.rmtree(obj)
    sources = [str(rtl_dir / name) for name in spec["rtl"]] + [str(BENCH / spec["bench"])]
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs),
        "--top-module", spec["top"], "-Mdir", str(obj), "-o", "sim",
    ] + spec.get("flags", []) + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return obj / "sim"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help="units to run (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1, help="multiply the random vector counts")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder holding the RTL under test")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "arith" / "units")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("verilator not found")
    names = args.units or list(UNITS)
    args.work.mkdir(parents=True, exist_ok=True)
    failed = []
    for name in names:
        spec = UNITS[name]
        rng = random.Random(f"{args.seed}-{name}")
        start = time.time()
        lines = spec["vectors"](rng, args.scale)
        vector_file = args.work / f"{name}.hex"
        vector_file.write_text("".join(lines))
        sim = build(name, spec, args.rtl.resolve(), args.work, args.jobs)
        run = subprocess.run([str(sim), f"+vectors={vector_file}"], capture_output=True, text=True)
        report = [line for line in run.stdout.splitlines() if line.startswith(("RESULT", "MISMATCH"))]
        print("\n".join(report) if report else run.stdout + run.stderr)
        passed = run.returncode == 0 and any(line.startswith("RESULT") and line.endswith(" errors 0") for line in report)
        print(f"{name}: {'PASS' if passed else 'FAIL'} ({len(lines)} vectors, {time.time() - start:.0f} s)")
        if not passed:
            failed.append(name)
    if failed:
        raise SystemExit(f"failed: {' '.join(failed)}")


if __name__ == "__main__":
    main()
