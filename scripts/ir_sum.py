#!/usr/bin/env python3
"""Static IR drop of the top and the worst partition added per rail."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SHARES_PCT = {"top": 2.0, "partition": 1.0}
NETS = {"VDD": "power", "VSS": "ground"}

# Sign-off analyses IR at the typical corner, which ASAP7 supplies at 0.7 V.
SUPPLY_VOLTS = 0.7

# The sign-off report gives each net's drop to a few digits; a larger gap means
# the voltage file was not the one that the report was made from.
AGREEMENT_PCT = 0.01


def reported_drop(report, net):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not match:
                raise ValueError(f"unreadable item drop/{net}: {item.get('text')!r}")
            return float(match.group(1))
    raise ValueError(f"report has no item drop/{net}")


def measured_drop(path, kind):
    voltages = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltages.append(float(row["Voltage"]))
    if not voltages:
        raise ValueError(f"{path} holds no voltages")
    if kind == "power":
        worst = SUPPLY_VOLTS - min(voltages)
    else:
        worst = max(voltages)
    return 100.0 * worst / SUPPLY_VOLTS, len(voltages)


def level_drops(folder):
    report_path = folder / "report.json"
    report = json.loads(report_path.read_text())
    drops = {}
    for net, kind in NETS.items():
        reported = reported_drop(report, net)
        measured, pins = measured_drop(folder / "ir" / f"{net}.voltage.csv", kind)
        if abs(reported - measured) > AGREEMENT_PCT:
            raise ValueError(f"{net}: voltage file gives {measured:.4f} %, report {reported:.4f} %")
        drops[net] = {"pct": measured, "pins": pins}
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder with one sign-off output per level")
    parser.add_argument("--top", default="mcg_top")
    parser.add_argument("--partitions", nargs="+", default=["mcg_lane", "mcg_normgen"])
    parser.add_argument("--json", help="figures and verdict as JSON")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    levels = [args.top] + args.partitions
    drops = {}
    faults = []
    for level in levels:
        try:
            drops[level] = level_drops(signoff / level)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            faults.append(f"{level}: {error}")

    print(f"{'level':<14}" + "".join(f"{net + ' %':>10}{'share':>8}" for net in NETS))
    for level in levels:
        if level not in drops:
            continue
        share = SHARES_PCT["top" if level == args.top else "partition"]
        print(f"{level:<14}" + "".join(f"{drops[level][net]['pct']:>10.3f}{share:>8.1f}" for net in NETS))

    rails = {}
    if not faults:
        for net in NETS:
            worst = max(args.partitions, key=lambda level: drops[level][net]["pct"])
            total = drops[args.top][net]["pct"] + drops[worst][net]["pct"]
            rails[net] = {"top_pct": drops[args.top][net]["pct"], "partition": worst,
                          "partition_pct": drops[worst][net]["pct"], "total_pct": total}
            print(f"{net}: {args.top} {drops[args.top][net]['pct']:.3f} % + {worst} "
                  f"{drops[worst][net]['pct']:.3f} % = {total:.3f} % (at most {LIMIT_PCT})")
            if total > LIMIT_PCT:
                faults.append(f"{net} drops {total:.3f} % in all, over {LIMIT_PCT} %")

    verdict = "FAIL" if faults else "PASS"
    for fault in faults:
        print(f"ir_sum: {fault}")
    print(f"IR SUM {verdict}")
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps({"verdict": verdict, "limit_pct": LIMIT_PCT, "levels": drops,
                                               "rails": rails, "faults": faults}, indent=1) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
