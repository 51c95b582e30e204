#!/usr/bin/env python3
"""Run the arithmetic unit benches under Verilator against the FP32 model."""

import argparse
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


def pipe_vectors(rng, scale):
    lines = []
    for _ in range(40000 * scale):
        first = vectors.fma_operands(rng, 1)[0]
        v, m = vectors.fma_operands(rng, 1)[0][:2]
        if rng.random() < 0.5:
            # the path step proper: m near 1, v of the size of the step term
            m = rng.choice((0x3F800000, 0x3F7FFFFF, 0x3F800001, vectors.random_normal(rng, 120, 130)))
            v = vectors.random_normal(rng, 100, 140)
        a, z, b = first
        expected = fp32.fma(v, m, fp32.fma(a, z, b))
        lines.append(hex_line((v << 128) | (m << 96) | (a << 64) | (z << 32) | b, expected))
    return lines


def float_sweep(rng, per_exponent):
    """Both signs of every exponent, with edge and random fractions."""
    words = []
    for sign in (0, 1):
        for exponent in range(256):
            fractions = [0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF]
            fractions += [rng.getrandbits(23) for _ in range(per_exponent)]
            words += [vectors.word(sign, exponent, fraction) for fraction in fractions]
    return words


def zq_vectors(rng, scale):
    words = float_sweep(rng, 400 * scale)
    # every fraction of the exponents where truncation and saturation happen
    words += [vectors.word(sign, exponent, fraction) for sign in (0, 1) for exponent in (129, 130) for fraction in range(0, 1 << 23, 61)]
    return [hex_line(w, fp32.zq(w) & 0xFFFF) for w in words]


def fix64_vectors(rng, scale):
    words = float_sweep(rng, 400 * scale)
    words += [vectors.word(sign, exponent, fraction) for sign in (0, 1) for exponent in (157, 158) for fraction in range(0, 1 << 23, 61)]
    return [hex_line(w, fp32.fix64(w) & (2 ** 64 - 1)) for w in words]


def i2f_vectors(width):
    def generate(rng, scale):
        top = 1 << (width - 1)
        values = [0, 1, -1, top - 1, -top, -top + 1, (1 << 24) + 1, -(1 << 24) - 1]
        for _ in range(100000 * scale):
            length = rng.randint(0, width - 1)
            value = rng.getrandbits(length) | (1 << length) if length else rng.getrandbits(1)
            value = min(value, top - 1)
            if rng.random() < 0.3 and length > 24:
                # ties and near-ties below the 24 kept bits
                cut = length - 24
                value = (value >> cut << cut) | (1 << (cut - 1)) | rng.choice((0, 0, 1))
            values.append(-value if rng.getrandbits(1) else value)
        return [hex_line(v & ((1 << width) - 1), fp32.i2f(v)) for v in values]
    return generate


def exp_vectors(rng, scale):
    words = [0x00000000, 0x80000000, 0x80000001, 0xFF800000, 0xC2A00000, 0xC2A00001, 0xC29FFFFF, 0xC2800000, 0xC27FFFFF]
    # every exponent and top 12 fraction bits of a negative x, random below
    step = max(1, 4 // scale)
    words += [0x80000000 | (j << 11) | rng.getrandbits(11) for j in range(0, 1 << 20, step)]
    return [hex_line(w, fp32.exp32(w)) for w in words]


UNITS = {
    "fma": {
        "rtl": ["mcg_fp32_fma.sv"],
        "bench": "tb_fp32_fma.sv",
        "top": "tb_fp32_fma",
        "vectors": lambda rng, scale: fma_vectors(rng, scale, 30000),
    },
    "fma_pipe": {
        "rtl": ["mcg_fp32_fma.sv", "mcg_fma_pipe.sv"],
        "bench": "tb_fma_pipe.sv",
        "top": "tb_fma_pipe",
        "vectors": pipe_vectors,
    },
    "i2f48": {
        "rtl": ["mcg_fp32_i2f.sv"],
        "bench": "tb_fp32_i2f.sv",
        "top": "tb_fp32_i2f",
        "flags": ["-GWIDTH=48"],
        "vectors": i2f_vectors(48),
    },
    "i2f32": {
        "rtl": ["mcg_fp32_i2f.sv"],
        "bench": "tb_fp32_i2f.sv",
        "top": "tb_fp32_i2f",
        "flags": ["-GWIDTH=32"],
        "vectors": i2f_vectors(32),
    },
    "fix64": {
        "rtl": ["mcg_fp32_fix64.sv"],
        "bench": "tb_fp32_fix64.sv",
        "top": "tb_fp32_fix64",
        "vectors": fix64_vectors,
    },
    "zq": {
        "rtl": ["mcg_fp32_zq.sv"],
        "bench": "tb_fp32_zq.sv",
        "top": "tb_fp32_zq",
        "vectors": zq_vectors,
    },
    "exp32": {
        "rtl": ["mcg_exp32.sv"],
        "bench": "tb_exp32.sv",
        "top": "tb_exp32",
        "vectors": exp_vectors,
    },
}


def build(unit, spec, rtl_dir, extra, work, jobs):
    obj = work / f"obj_{unit}"
    if obj.exists():
        shutil.rmtree(obj)
    sources = [str(path) for path in extra]
    sources += [str(rtl_dir / name) for name in spec["rtl"]] + [str(BENCH / spec["bench"])]
    # cell models of a gate-level netlist do not pass the RTL lint rules
    lint = ["-Wno-fatal", "-Wno-lint", "-Wno-style"] if extra else []
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs),
        "--top-module", spec["top"], "-Mdir", str(obj), "-o", "sim",
    ] + lint + spec.get("flags", []) + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=900)
    return obj / "sim"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", help="units to run (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1, help="multiply the random vector counts")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder holding the RTL under test")
    parser.add_argument("--extra", type=Path, action="append", default=[], help="further sources, such as cell models for a netlist")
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
        sim = build(name, spec, args.rtl.resolve(), [path.resolve() for path in args.extra], args.work, args.jobs)
        run = subprocess.run([str(sim), f"+vectors={vector_file}"], capture_output=True, text=True, timeout=900)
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
