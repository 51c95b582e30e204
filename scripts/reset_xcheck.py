#!/usr/bin/env python3
"""Four-state reset check of the top in the simulator.

Runs tests/xcheck/mcg_reset_xcheck.sv from an unknown start and fails unless it
prints XCHECK PASS. --self-test runs the same bench on a top with an unreset
output flop, which must fail.
"""
import argparse
import glob
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402

BENCH = "tests/xcheck/mcg_reset_xcheck.sv"
BAD_TOP = "tests/cases/xcheck/mcg_top_unreset.sv"


def design_files():
    rtl = sorted(glob.glob("rtl/*.sv"))
    rtl.remove("rtl/mcg_pkg.sv")
    return ["rtl/mcg_pkg.sv"] + rtl + sorted(glob.glob("models/*.sv"))


def run(files, build, timeout, defines=()):
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    lines = [f"+define+{define}" for define in defines] + [str(ROOT / name) for name in files]
    file_list.write_text("\n".join(lines) + "\n")
    command = simulator.command(file_list, "mcg_reset_xcheck", 1)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    output = result.stdout + result.stderr
    (build / "xcheck.log").write_text(output)
    passed = result.returncode == 0 and "XCHECK PASS" in output and "XCHECK FAIL" not in output
    lines = [line for line in output.splitlines() if "XCHECK" in line]
    return passed, "\n".join(lines[-10:]) or output[-2000:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--build", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="added to the file list as +define+NAME=VALUE")
    args = parser.parse_args()
    build = ROOT / args.build

    if args.self_test:
        passed, text = run([BAD_TOP, BENCH], build / "self_test", args.timeout, args.define)
        print(text)
        if passed:
            print("reset check: the unreset top was not caught")
            return 1
        print("reset check: the unreset top was caught")
        return 0

    passed, text = run(design_files() + [BENCH], build, args.timeout, args.define)
    print(text)
    print("reset check:", "pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
