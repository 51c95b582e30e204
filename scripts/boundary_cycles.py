#!/usr/bin/env python3
"""Idle cycles at job boundaries and the lanes' rate over back-to-back jobs, in simulation.

Sends jobs of four sizes to the top, several per lane, and reads the PROBE lines
of tests/cycles/mcg_boundary_probe.sv. The workload size is 64 paths, 8
underlyings and 4 time steps; steps16 and steps64 are the same job with 16 and
64 time steps, and the smallest is the testbench's smallest run. Only the
workload size is held to --max-loss-pct, the others are reported.
--log FILE judges an existing probe log instead of simulating.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.driver import RunParameters, build_run  # noqa: E402

LANES = 4

# underlyings, paths, batches, time steps
SIZES = {
    "workload": (8, 64, 1, 4),
    "steps16": (8, 64, 1, 16),
    "steps64": (8, 64, 1, 64),
    "smallest": (1, 8, 1, 64),
}
JUDGED = "workload"

NUMBER = r"-?\d+(?:\.\d+)?"
SUMMARY = re.compile(r"PROBE boundary pipes=(\d+) size=(\w+) jobs=(\d+) boundaries=(\d+) idle_max=(-?\d+) "
                     rf"idle_mean=({NUMBER}) steps_per_cycle=({NUMBER}) loss_pct=({NUMBER})\s*$")
GAP = re.compile(r"PROBE gap lane=(\d) boundary=(\d+) idle=(-?\d+) drain=(-?\d+) report=(-?\d+) wait=(-?\d+) "
                 r"load=(-?\d+) normals=(-?\d+) first_word=(-?\d+) tail=(-?\d+)\s*$")
LANE = re.compile(rf"PROBE lane lane=(\d) jobs=(\d+) steps=(\d+) cycles=(\d+) stall=(-?\d+) "
                  rf"held=({NUMBER}) steps_per_cycle=({NUMBER})\s*$")
PARTS = ("drain", "report", "wait", "load", "normals")


def rtl_files():
    files = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path.name != "mcg_pkg.sv")
    return [ROOT / "rtl" / "mcg_pkg.sv"] + files + sorted((ROOT / "models").glob("*.sv"))


def write_jobs(path, size, jobs_per_lane):
    underlyings, paths, batches, steps = SIZES[size]
    words = []
    for number in range(LANES * jobs_per_lane):
        params = RunParameters(
            spots=[100.0 * (0.8 + 0.05 * u) for u in range(underlyings)],
            levels=[100.0] * underlyings,
            vols=[0.2 + 0.03 * u for u in range(underlyings)],
            rate=0.03,
            dividends=[0.01] * underlyings,
            loadings=[(0.5, 0.2 * (1 if u % 2 else -1)) for u in range(underlyings)],
            maturity=1.0,
            steps=steps,
            paths=paths,
            batches=batches,
            seed=0xB0D0_0000 + number,
            tag=number + 1,
            position=number,
        )
        packet = build_run(params).words
        words += [(int(index == len(packet) - 1), word) for index, word in enumerate(packet)]
    lines = [f"fe{len(words):032x}"] + [f"{last:02x}{word:032x}" for last, word in words]
    path.write_text("\n".join(lines) + "\n")


def build(folder, defines, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--top-module", "mcg_boundary_probe", "--Mdir", str(folder), "-o", "mcg_boundary_probe"]
    command += [f"+define+{define}" for define in defines]
    command += [str(name) for name in rtl_files() + [ROOT / "tests" / "cycles" / "mcg_boundary_probe.sv"]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"boundary_cycles: the probe did not build, see {folder / 'build.log'}")
    return folder / "mcg_boundary_probe"


def simulate(binary, plusargs, timeout):
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"PROBE FAIL {' '.join(plusargs)}: time-out after {timeout} s\n"
    text = result.stdout + result.stderr
    if result.returncode != 0:
        text += f"PROBE FAIL {' '.join(plusargs)}: exit status {result.returncode}\n"
    return text


def judge(text, max_loss_pct):
    failures = []
    summaries = {}
    gaps = []
    lanes = []
    size = None
    for line in text.splitlines():
        if "PROBE" not in line:
            continue
        if "PROBE FAIL" in line:
            failures.append(line.strip())
            continue
        match = SUMMARY.search(line)
        if match:
            size = match.group(2)
            if size in summaries:
                failures.append(f"two summaries for size {size}")
            summaries[size] = {
                "pipes": int(match.group(1)), "jobs": int(match.group(3)), "boundaries": int(match.group(4)),
                "idle_max": int(match.group(5)), "idle_mean": float(match.group(6)),
                "rate": float(match.group(7)), "loss": float(match.group(8)),
                "gaps": gaps, "lanes": lanes,
            }
            gaps = []
            lanes = []
            continue
        match = GAP.search(line)
        if match:
            values = [int(value) for value in match.groups()]
            gaps.append(dict(zip(("lane", "boundary", "idle") + PARTS + ("first_word", "tail"), values)))
            continue
        match = LANE.search(line)
        if match:
            lanes.append({"lane": int(match.group(1)), "jobs": int(match.group(2)),
                          "stall": int(match.group(5)), "held": float(match.group(6)),
                          "rate": float(match.group(7))})
            continue
        failures.append(f"unparsed probe line: {line.strip()}")
    if gaps or lanes:
        failures.append("gap or lane lines after the last summary")

    for size in SIZES:
        if size not in summaries:
            failures.append(f"no summary for size {size}")
    for size, summary in summaries.items():
        if size not in SIZES:
            failures.append(f"summary for unknown size {size}")
        if summary["boundaries"] < LANES or len(summary["gaps"]) != summary["boundaries"]:
            failures.append(f"{size}: {len(summary['gaps'])} gap lines for {summary['boundaries']} boundaries")
        if sorted(lane["lane"] for lane in summary["lanes"]) != list(range(LANES)):
            failures.append(f"{size}: lane lines missing")
        if any(lane["jobs"] < 2 for lane in summary["lanes"]):
            failures.append(f"{size}: a lane ran fewer than two jobs")
        # the bound is on jobs of the workload's size; the other sizes are only reported
        if max_loss_pct is not None and size == JUDGED and summary["loss"] > max_loss_pct:
            failures.append(f"{size}: boundary loss {summary['loss']:.2f}% over {max_loss_pct}%")

    if summaries:
        columns = ("size", "pipes", "jobs", "idle max", "idle mean", "steps/cycle", "loss %", "stall", "held") \
            + PARTS + ("tail",)
        print(" ".join(f"{name:>11}" for name in columns))
        for size, summary in summaries.items():
            gaps = summary["gaps"]
            means = [f"{sum(gap[part] for gap in gaps) / len(gaps):.1f}" if gaps else "-"
                     for part in PARTS + ("tail",)]
            stall = sum(lane["stall"] for lane in summary["lanes"])
            held = sum(lane["held"] for lane in summary["lanes"]) / max(len(summary["lanes"]), 1)
            row = [size, summary["pipes"], summary["jobs"], summary["idle_max"], f"{summary['idle_mean']:.1f}",
                   f"{summary['rate']:.4f}", f"{summary['loss']:.2f}", stall, f"{held:.1f}"] + means
            print(" ".join(f"{value:>11}" for value in row))
        print("idle parts and tail are means per boundary (cycles), stall is the in-job stall of all lanes "
              "(cycles), held is the mean count of normal words buffered at each issue")
        reported = ", ".join(size for size in SIZES if size != JUDGED)
        if max_loss_pct is None:
            print("no loss bound given, so every size is reported, not judged")
        else:
            print(f"the {max_loss_pct}% bound on loss applies to the {JUDGED} size only; "
                  f"{reported} are reported, not judged")
    for failure in failures:
        print("FAIL", failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="judge this probe log instead of simulating")
    parser.add_argument("--build", default="build/boundary")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="passed to Verilator as +define+NAME=VALUE")
    parser.add_argument("--jobs-per-lane", type=int, default=5)
    parser.add_argument("--max-loss-pct", type=float, help="bound on the loss of jobs of the workload's size")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs")
    args = parser.parse_args()

    if args.log:
        text = Path(args.log).read_text()
    else:
        folder = ROOT / args.build
        binary = build(folder, args.define, args.threads)
        text = ""
        for size in SIZES:
            jobs = folder / f"{size}.jobs.hex"
            write_jobs(jobs, size, args.jobs_per_lane)
            text += simulate(binary, [f"+jobs={jobs}", f"+size={size}"], args.timeout)
        (folder / "probe.log").write_text(text)

    passed = judge(text, args.max_loss_pct)
    print("boundary cycles:", "pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
