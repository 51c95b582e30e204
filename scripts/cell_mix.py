#!/usr/bin/env python3
"""SLVT share of the placed cells and utilisation of every level."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Fill and tap cells hold no logic, and fill comes in an SLVT flavour too, so
# neither counts as a cell. Sign-off's placed_cells leaves out the same kinds.
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")


def components(def_path):
    masters = Counter()
    declared = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                declared = int(text.split()[1])
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("-"):
                words = text.split()
                if len(words) < 3:
                    raise ValueError(f"{def_path}: unreadable component line {text!r}")
                masters[words[2]] += 1
    if declared is None:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{def_path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def classify(masters):
    mix = Counter()
    blocks = Counter()
    for master, count in masters.items():
        match = CELL_NAME.search(master)
        if not match:
            blocks[master] += count
        elif master.startswith(PHYSICAL_PREFIXES):
            mix["physical"] += count
        else:
            mix[VT_NAMES[match.group(1)]] += count
            mix["cells"] += count
    return mix, blocks


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder with one sign-off output per level")
    parser.add_argument("--top", default="mcg_top")
    parser.add_argument("--partitions", nargs="+", default=["mcg_lane", "mcg_normgen"],
                        help="sign-off folder of each partition, as FOLDER or FOLDER=MODULE")
    parser.add_argument("--json", help="figures and verdict as JSON")
    args = parser.parse_args()
    modules = dict((entry.split("=") + [entry])[:2] for entry in args.partitions)
    args.partitions = list(modules)

    signoff = Path(args.signoff)
    levels = {}
    faults = []
    for level in [args.top] + args.partitions:
        folder = signoff / level
        try:
            mix, blocks = classify(components(folder / "layout" / "final.def"))
            figures = json.loads((folder / "report.json").read_text())["figures"]
            placed = int(figures["placed_cells"])
            utilisation = float(figures["utilisation_pct"])
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            faults.append(f"{level}: {error}")
            continue
        if mix["cells"] != placed:
            faults.append(f"{level}: the DEF holds {mix['cells']} cells and the sign-off report {placed}")
        levels[level] = {"cells": mix["cells"], "slvt": mix["SLVT"], "lvt": mix["LVT"], "rvt": mix["RVT"],
                         "slvt_pct": share(mix["SLVT"], mix["cells"]), "physical": mix["physical"],
                         "blocks": dict(blocks), "placed_cells": placed, "utilisation_pct": utilisation}

    # whole design: the top's own cells and every placed copy of a partition
    if not faults:
        total = Counter(cells=levels[args.top]["cells"], slvt=levels[args.top]["slvt"])
        for level in args.partitions:
            copies = levels[args.top]["blocks"].get(modules[level], 0)
            if not copies:
                faults.append(f"{args.top} places no {modules[level]}")
            total["cells"] += copies * levels[level]["cells"]
            total["slvt"] += copies * levels[level]["slvt"]
        levels["all"] = {"cells": total["cells"], "slvt": total["slvt"],
                         "slvt_pct": share(total["slvt"], total["cells"])}

    print(f"{'level':<14}{'cells':>9}{'SLVT':>8}{'SLVT %':>8}{'fill, taps':>12}{'util %':>8}")
    for level, row in levels.items():
        extra = f"{row['physical']:>12}{row['utilisation_pct']:>8.1f}" if "physical" in row else ""
        print(f"{level:<14}{row['cells']:>9}{row['slvt']:>8}{row['slvt_pct']:>8.2f}{extra}")
        if row["slvt_pct"] > SLVT_LIMIT_PCT:
            faults.append(f"{level}: SLVT is {row['slvt_pct']:.2f} % of cells, over {SLVT_LIMIT_PCT} %")

    verdict = "FAIL" if faults else "PASS"
    for fault in faults:
        print(f"cell_mix: {fault}")
    print(f"CELL MIX {verdict}")
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps({"verdict": verdict, "slvt_limit_pct": SLVT_LIMIT_PCT,
                                               "levels": levels, "faults": faults}, indent=1) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
