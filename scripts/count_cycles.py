#!/usr/bin/env python3
"""Cycle counts of the two latency targets, measured in simulation.

update: from a lane's output register to the SRAM write of the bank, for every
lane and bank, one update at a time (no contention); at most 8 cycles.
loop: from a path-state read to the write-back of the same entry, over the
testbench's smallest-batch and odd-underlying runs; at most 16 cycles.

--log FILE judges an existing probe log instead of simulating.
"""
import argparse
import glob
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UPDATE_LIMIT = 8
LOOP_LIMIT = 16
LOOP_RUNS = ["+test=smallest", "+test=odd_underlyings"]


def rtl_files():
    files = sorted(glob.glob("rtl/*.sv"))
    files.remove("rtl/mcg_pkg.sv")
    return ["rtl/mcg_pkg.sv"] + files + sorted(glob.glob("models/*.sv"))


def build(top, sources, folder, defines):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", top,
               "--Mdir", str(folder), "-o", top] + [f"+define+{define}" for define in defines]
    command += [str(ROOT / name) for name in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"count_cycles: {top} did not build, see {folder / 'build.log'}")
    return folder / top


def simulate(binary, plusargs):
    result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.stdout + result.stderr


def judge(text):
    updates = {}
    loops = []
    failures = []
    for line in text.splitlines():
        if "PROBE FAIL" in line:
            failures.append(line.strip())
        match = re.search(r"PROBE update lane=(\d+) bank=(\d+) cycles=(\d+)", line)
        if match:
            lane, bank, cycles = (int(value) for value in match.groups())
            updates[(lane, bank)] = max(cycles, updates.get((lane, bank), 0))
        match = re.search(r"PROBE loop lane=(\d+) array=(\d+) address=(\d+) cycles=(\w+)", line)
        if match:
            if match.group(4) == "reread":
                failures.append(f"entry read again before its write-back: {line.strip()}")
            else:
                loops.append(int(match.group(4)))

    missing = [(lane, bank) for lane in range(4) for bank in range(8) if (lane, bank) not in updates]
    if missing:
        failures.append(f"no update measured for (lane, bank) {missing}")
    over = {pair: cycles for pair, cycles in updates.items() if cycles > UPDATE_LIMIT}
    if over:
        failures.append(f"updates over {UPDATE_LIMIT} cycles: {over}")
    if not loops:
        failures.append("no path-state loop measured")
    elif max(loops) > LOOP_LIMIT:
        failures.append(f"path-state loop of {max(loops)} cycles, over {LOOP_LIMIT}")

    if updates:
        print(f"update: lane output register to bank write, worst {max(updates.values())} cycles "
              f"over {len(updates)} lane-bank pairs (limit {UPDATE_LIMIT})")
        for lane in range(4):
            print("  lane %d: " % lane + " ".join(str(updates.get((lane, bank), "-")) for bank in range(8)))
    if loops:
        print(f"loop: path-state read to write-back, {min(loops)} to {max(loops)} cycles "
              f"over {len(loops)} entries (limit {LOOP_LIMIT})")
    for failure in failures:
        print("FAIL", failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="judge this probe log instead of simulating")
    parser.add_argument("--build", default="build/cycles")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="passed to Verilator as +define+NAME=VALUE")
    args = parser.parse_args()

    if args.log:
        text = Path(args.log).read_text()
    else:
        folder = ROOT / args.build
        update_probe = build("mcg_update_probe", rtl_files() + ["tests/cycles/mcg_update_probe.sv"],
                             folder / "update", args.define)
        loop_probe = build("mcg_loop_probe", rtl_files() + ["tb/mcg_tb.sv", "tests/cycles/mcg_loop_probe.sv"],
                           folder / "loop", args.define)
        text = simulate(update_probe, [])
        for plusargs in LOOP_RUNS:
            text += simulate(loop_probe, [plusargs, "+period_ns=1.25"])
        (folder / "probe.log").write_text(text)

    passed = judge(text)
    print("cycle counts:", "pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
