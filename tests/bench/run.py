#!/usr/bin/env python3
"""Builds the top-level testbench and runs each of its runs in Verilator and in the event simulator."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402

BUILD = ROOT / "build" / "bench"
PERIOD = "+period_ns=1.25"

RUNS = [
    "+test=workload",
    "+test=smallest",
    "+test=odd_underlyings",
    "+test=contention",
    "+test=malformed",
    "+test=drain_fence",
    "+test=table_load",
    "+test=core_reset",
    "+test=axi_reset",
    "+test=reset_lengths",
    "+test=correlation",
    "+test=batches",
]

# The reset run also starts the design from a random state in the event simulator.
RANDOM_START = {"+test=reset_lengths": ("mcg_top", 7)}


def sources():
    rtl = ROOT / "rtl"
    package = rtl / "mcg_pkg.sv"
    files = [package] + sorted(p for p in rtl.glob("*.sv") if p != package)
    files += sorted((ROOT / "models").glob("*.sv"))
    files.append(ROOT / "tb" / "mcg_tb.sv")
    missing = [str(f) for f in files if not f.exists()]
    if missing or not package.exists():
        raise SystemExit("missing sources: " + ", ".join(missing or [str(package)]))
    return files


def write_file_list(files):
    BUILD.mkdir(parents=True, exist_ok=True)
    listing = BUILD / "files.f"
    listing.write_text("".join(f"{f.relative_to(ROOT)}\n" for f in files))
    return listing


def build_verilator(listing, threads):
    work = BUILD / "verilator"
    if work.exists():
        shutil.rmtree(work)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "mcg_tb", "-f", str(listing), "-Mdir", str(work), "-o", "mcg_tb",
               "-j", str(threads)]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "verilator.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("verilator build failed:\n  " + "\n  ".join(errors[:20]))
        return None
    print(f"verilator build: {time.time() - started:.0f} s")
    return work / "mcg_tb"


def verdict(output, returncode):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode not in (0, None):
        return f"FAIL (exit {returncode})"
    if any("BENCH FAIL" in line for line in lines):
        return "FAIL"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "FAIL (no BENCH PASS at the end)"
    return "PASS"


def run_one(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env={**os.environ, "TMPDIR": "/tmp"})
        output = result.stdout + result.stderr
        outcome = verdict(result.stdout, result.returncode)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        outcome = f"FAIL (time-out after {timeout} s)"
    except OSError as error:
        output = str(error)
        outcome = f"FAIL ({error})"
    log.write_text(output)
    figures = [line.strip() for line in output.splitlines() if line.startswith("FIGURE")]
    return outcome, time.time() - started, figures


def name_of(plusargs):
    return plusargs.replace("+test=", "").replace("+", "").replace("=", "-").replace(" ", "_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", action="append", help="run name, such as workload (repeatable)")
    parser.add_argument("--simulator", choices=["verilator", "event", "both"], default="both")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--skip-case-check", action="store_true",
                        help="do not regenerate the case files to compare them with the model")
    args = parser.parse_args()

    runs = [r for r in RUNS if not args.only or name_of(r) in args.only]
    if not runs:
        raise SystemExit("no run matches " + ", ".join(args.only))
    failures = 0

    if not args.skip_case_check:
        check = subprocess.run([sys.executable, str(ROOT / "tb" / "gen_cases.py"), "--check"], cwd=ROOT)
        if check.returncode != 0:
            print("case files: FAIL")
            failures += 1

    listing = write_file_list(sources())
    results = []

    if args.simulator in ("verilator", "both"):
        binary = build_verilator(listing, args.threads)
        if binary is None:
            failures += 1
            results += [("verilator", r, "FAIL (no build)", 0.0, []) for r in runs]
        else:
            def verilator_run(plusargs):
                command = [str(binary)] + plusargs.split() + [f"+seed={args.seed}", PERIOD]
                log = BUILD / f"verilator.{name_of(plusargs)}.log"
                return ("verilator", plusargs) + run_one(command, log, args.timeout)
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                results += list(pool.map(verilator_run, runs))

    if args.simulator in ("event", "both"):
        def event_run(plusargs):
            command = simulator.command(listing, "mcg_tb", args.seed,
                                        plusargs.split() + [f"+seed={args.seed}", PERIOD],
                                        random_start=RANDOM_START.get(plusargs), build_threads=1)
            log = BUILD / f"event.{name_of(plusargs)}.log"
            return ("event", plusargs) + run_one(command, log, args.timeout)
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results += list(pool.map(event_run, runs))

    total = {}
    for tool, plusargs, outcome, seconds, figures in results:
        print(f"{tool:9s} {name_of(plusargs):18s} {outcome:32s} {seconds:7.1f} s  {' '.join(figures)}")
        total[tool] = total.get(tool, 0.0) + seconds
        if outcome != "PASS":
            failures += 1
    for tool, seconds in total.items():
        print(f"{tool}: {seconds:.1f} s over all runs")
    print("bench: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
