#!/usr/bin/env python3
"""Cycles a batch takes on one lane when the payoff unit sets the pace, in simulation."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.driver import RunParameters, build_run  # noqa: E402

PATHS = 64
STEPS = 12
UNDERLYINGS = (1, 2)
BATCHES = (1, 4)
PAYOFF_CYCLES = 8

JOB = re.compile(r"PROBE job pipes=(\d) tag=(\d+) lane=(\d) underlyings=(\d+) paths=(\d+) batches=(\d+) "
                 r"steps=(\d+) cycles=(\d+)\s*$")
END = re.compile(r"PROBE end pipes=(\d) jobs=(\d+)\s*$")


def rtl_files(rtl):
    files = sorted(path for path in rtl.glob("*.sv") if path.name != "mcg_pkg.sv")
    return [rtl / "mcg_pkg.sv"] + files + sorted((ROOT / "models").glob("*.sv"))


def step_cycles(pipes, underlyings):
    frame = 8 // pipes
    return PATHS // 2 * underlyings * frame


# Every time step but the last runs at the pipes' full rate. In the last one a
# path ends every FRAME_CYCLES * U / 2 cycles, but never faster than the payoff.
def batch_limit(pipes, underlyings):
    step = step_cycles(pipes, underlyings)
    return (STEPS - 1) * step + max(step, PATHS * PAYOFF_CYCLES)


def write_jobs(path, underlyings):
    words = []
    for number, batches in enumerate(BATCHES):
        params = RunParameters(
            spots=[100.0] * underlyings,
            levels=[100.0] * underlyings,
            vols=[0.2] * underlyings,
            rate=0.03,
            dividends=[0.01] * underlyings,
            loadings=[(0.5, 0.2)] * underlyings,
            maturity=1.0,
            steps=STEPS,
            paths=PATHS,
            batches=batches,
            seed=0x9A70_0000 + 16 * underlyings + number,
            tag=16 * underlyings + number + 1,
            position=number,
        )
        packet = build_run(params).words
        words += [(int(index == len(packet) - 1), word) for index, word in enumerate(packet)]
    lines = [f"fe{len(words):032x}"] + [f"{last:02x}{word:032x}" for last, word in words]
    path.write_text("\n".join(lines) + "\n")


def build(folder, rtl, defines, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--top-module", "mcg_payoff_probe", "--Mdir", str(folder), "-o", "mcg_payoff_probe"]
    command += [f"+define+{define}" for define in defines]
    command += [str(name) for name in rtl_files(rtl) + [ROOT / "tests" / "cycles" / "mcg_payoff_probe.sv"]]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"payoff_cycles: the probe did not build, see {folder / 'build.log'}")
    return folder / "mcg_payoff_probe"


def simulate(binary, jobs, timeout):
    try:
        result = subprocess.run([str(binary), f"+jobs={jobs}"], cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"PROBE FAIL {jobs.name}: time-out after {timeout} s\n"
    text = result.stdout + result.stderr
    if result.returncode != 0:
        text += f"PROBE FAIL {jobs.name}: exit status {result.returncode}\n"
    return text


def judge(text):
    failures = []
    jobs = {}
    runs = []
    pending = []
    for line in text.splitlines():
        if "PROBE" not in line:
            continue
        if "PROBE FAIL" in line:
            failures.append(line.strip())
            continue
        match = JOB.search(line)
        if match:
            pipes, tag, lane, underlyings, paths, batches, steps, cycles = (int(value) for value in match.groups())
            if lane != 0:
                failures.append(f"job of tag {tag} ran on lane {lane}, not on lane 0")
            if (paths, steps) != (PATHS, STEPS) or underlyings not in UNDERLYINGS or batches not in BATCHES:
                failures.append(f"job of tag {tag} is not one of the probe's sizes: {line.strip()}")
            key = (pipes, underlyings, batches)
            if key in jobs:
                failures.append(f"{pipes}-pipe lane, U = {underlyings}: two jobs of {batches} batches")
            jobs[key] = cycles
            pending.append(key)
            continue
        match = END.search(line)
        if match:
            if int(match.group(2)) != len(pending):
                failures.append(f"run ends after {len(pending)} job lines, its summary says {match.group(2)}")
            runs.append(int(match.group(1)))
            pending = []
            continue
        failures.append(f"unparsed probe line: {line.strip()}")
    if pending:
        failures.append("job lines after the last end line, so a run was cut short")

    pipe_counts = sorted({key[0] for key in jobs} | set(runs))
    if not pipe_counts:
        failures.append("no job measured")
    rows = []
    for pipes in pipe_counts:
        for underlyings in UNDERLYINGS:
            single = jobs.get((pipes, underlyings, BATCHES[0]))
            several = jobs.get((pipes, underlyings, BATCHES[1]))
            if single is None or several is None:
                failures.append(f"{pipes}-pipe lane, U = {underlyings}: no pair of jobs of {BATCHES[0]} and "
                                f"{BATCHES[1]} batches")
                continue
            batch = (several - single) / (BATCHES[1] - BATCHES[0])
            limit = batch_limit(pipes, underlyings)
            full = STEPS * step_cycles(pipes, underlyings)
            rows.append((pipes, underlyings, single, several, batch, limit, 100.0 * full / batch))
            if batch > limit:
                failures.append(f"{pipes}-pipe lane, U = {underlyings}: {batch:.1f} cycles a batch, "
                                f"over {limit}")

    if rows:
        columns = ("pipes", "U", f"B={BATCHES[0]}", f"B={BATCHES[1]}", "batch", "limit", "rate %")
        print(" ".join(f"{name:>8}" for name in columns))
        for pipes, underlyings, single, several, batch, limit, rate in rows:
            values = (pipes, underlyings, single, several, f"{batch:.1f}", limit, f"{rate:.1f}")
            print(" ".join(f"{value:>8}" for value in values))
        print(f"jobs of {PATHS} paths and {STEPS} time steps on lane 0, cycles from the last descriptor word "
              "to the done record; rate is against the full rate of the FMA pipes")
    for failure in failures:
        print("FAIL", failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="judge this probe log instead of simulating")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to simulate")
    parser.add_argument("--build", default="build/payoff")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="passed to Verilator as +define+NAME=VALUE")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--threads", type=int, default=2, help="Verilator build jobs")
    args = parser.parse_args()

    if args.log:
        path = Path(args.log)
        if not path.is_file():
            print(f"FAIL no probe log {path}")
            print("payoff cycles: FAIL")
            return 1
        text = path.read_text()
    else:
        folder = ROOT / args.build
        binary = build(folder, (ROOT / args.rtl).resolve(), args.define, args.threads)
        text = ""
        for underlyings in UNDERLYINGS:
            jobs = folder / f"underlyings{underlyings}.jobs.hex"
            write_jobs(jobs, underlyings)
            text += simulate(binary, jobs, args.timeout)
        (folder / "probe.log").write_text(text)

    passed = judge(text)
    print("payoff cycles:", "pass" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
