#!/usr/bin/env python3
"""One table of every level's sign-off figures and the project's own checks."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

LEVELS = ["mcg_lane", "mcg_normgen", "mcg_top"]
OWN_CHECKS = ["scan-shift", "reset-xcheck", "axi-gap", "count-cycles", "flat-timing", "ir-sum", "cell-mix", "clock-report"]
FLAT_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError):
        return None


def ps(value):
    return "n/a" if value is None else f"{1000 * value:+.1f}"


def number(value, digits=1):
    return "n/a" if value is None else f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def level_rows(signoff, levels):
    rows = []
    verdicts = {}
    for level in levels:
        report = load(Path(signoff) / level / "report.json")
        if report is None:
            verdicts[level] = "not run"
            rows.append([level, "not run"] + ["n/a"] * 8 + [""])
            continue
        figures = report.get("figures", {})
        failed = [f"{name} ({check.get('status')})" for name, check in report.get("checks", {}).items()
                  if check.get("status") not in ("pass", "n/a")]
        verdicts[level] = report.get("verdict", "unknown")
        # a folder signed off under another configuration's name (the top's, by the hold ECO's)
        label = level if report.get("name", level) == level else f"{level} ({report['name']})"
        rows.append([label, verdicts[level], ps(figures.get("setup_slack_ns")), ps(figures.get("hold_slack_ns")),
                     number(figures.get("placed_cells"), 0), number(figures.get("utilisation_pct")),
                     number(figures.get("ir_drop_pct"), 2), number(figures.get("power_mw")),
                     number(1000 * figures["clock_latency_ns"] if "clock_latency_ns" in figures else None),
                     number(figures.get("router_violations"), 0), ", ".join(failed)])
    return rows, verdicts


def pending_rows(path):
    """Keys of the pending list, with their reasons."""
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def own_rows(checks, names, top, pending, suffix):
    status_dir = Path(checks) / "status"
    rows = []
    verdicts = {}
    listed = set()
    for name in names:
        status = status_dir / name
        verdicts[name] = status.read_text().strip() if status.exists() else "not run"
        verdict = verdicts[name]
        keys = [name] + ([f"{name}-{suffix}"] if suffix else [])
        if verdict == "FAIL" and any(key in pending for key in keys):
            listed.add(name)
            verdict = "FAIL (listed)"
        rows.append([name, verdict, own_figures(name, Path(checks), top)])
    return rows, verdicts, listed


def own_figures(name, checks, top):
    if name == "flat-timing":
        parts = []
        for mode, corner in FLAT_SESSIONS:
            flat = load(checks / "flat" / top / f"{mode}_{corner}" / "flat.json")
            if flat is None:
                parts.append(f"{mode} {corner} not run")
            else:
                parts.append(f"{mode} {corner} setup {ps(flat['setup_slack_ns'])}, hold {ps(flat['hold_slack_ns'])} ps")
        return "; ".join(parts)
    if name == "ir-sum":
        result = load(checks / "ir_sum.json")
        if result is None or not result.get("rails"):
            return "no figures"
        return "; ".join(f"{net} {rail['total_pct']:.2f} % ({rail['top_pct']:.2f} top, {rail['partition_pct']:.2f} "
                         f"{rail['partition']})" for net, rail in result["rails"].items())
    if name == "cell-mix":
        result = load(checks / "cell_mix.json")
        if result is None or not result.get("levels"):
            return "no figures"
        return "; ".join(f"{level} SLVT {row['slvt_pct']:.1f} %" for level, row in result["levels"].items())
    if name == "clock-report":
        result = load(checks / "clock_report.json")
        if result is None or not result.get("spread"):
            return "no figures"
        return "; ".join(f"{corner} {1000 * row['min_ns']:.0f} to {1000 * row['max_ns']:.0f} ps"
                         for corner, row in result["spread"].items())
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder with one sign-off output per level")
    parser.add_argument("--checks", default="build/checks", help="folder of the project's own checks")
    parser.add_argument("--own-checks", nargs="+", default=OWN_CHECKS, help="targets of the own checks, in order")
    parser.add_argument("--out", help="the tables as reStructuredText")
    parser.add_argument("--levels", nargs="+", default=LEVELS, help="sign-off folders of the levels, the top last")
    parser.add_argument("--pending", help="the pending list; an own check that fails and is listed leaves the summary open")
    parser.add_argument("--pending-suffix", help="the variant's suffix of an own check's key in the pending list")
    args = parser.parse_args()

    levels, level_verdicts = level_rows(args.signoff, args.levels)
    checks, check_verdicts, listed = own_rows(args.checks, args.own_checks, args.levels[-1],
                                              pending_rows(args.pending), args.pending_suffix)
    unmet = [name for name, verdict in list(level_verdicts.items()) + list(check_verdicts.items()) if verdict != "PASS"]
    passed = not unmet
    # a level that the sign-off command leaves OPEN has all its misses on the pending list
    listed |= {name for name, verdict in level_verdicts.items() if verdict == "OPEN"}
    verdict = "PASS" if passed else "OPEN" if set(unmet) <= listed else "FAIL"

    text = "\n\n".join([
        f"Sign-off at commit {commit()}: {verdict}."
        + (f" On the pending list: {', '.join(sorted(listed))}." if listed else ""),
        table(["Level", "Verdict", "Setup ps", "Hold ps", "Cells", "Util %", "IR %", "Power mW", "Latency ps",
               "Router", "Checks not passed"], levels),
        table(["Own check", "Verdict", "Figures"], checks),
    ]) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(f"SIGNOFF SUMMARY {verdict}")
    return 0 if verdict in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
