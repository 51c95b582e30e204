#!/usr/bin/env python3
"""Insertion delay and skew of the clock tree at every level and corner."""
import argparse
import json
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
CLOCK = "clk"
MODE = "func"


def load(path):
    return json.loads(Path(path).read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clocks", default="build/checks/clock", help="folder of the sessions' LEVEL_CORNER.json")
    parser.add_argument("--signoff", default="build/signoff", help="folder with one sign-off output per level")
    parser.add_argument("--top", default="mcg_top")
    parser.add_argument("--partitions", nargs="+", default=["mcg_lane", "mcg_normgen"],
                        help="sign-off folder of each partition, as FOLDER or FOLDER=MODULE")
    parser.add_argument("--flat", default="build/checks/flat/mcg_top", help="the top's flat timing sessions, for comparison")
    parser.add_argument("--json", help="figures and verdict as JSON")
    args = parser.parse_args()
    folders = {module: folder for folder, module in ((entry.split("=") + [entry])[:2] for entry in args.partitions)}
    args.partitions = list(folders.values())

    faults = []
    sessions = {}
    for level in [args.top] + args.partitions:
        for corner in CORNERS:
            try:
                sessions[level, corner] = load(Path(args.clocks) / f"{level}_{corner}.json")
            except (OSError, json.JSONDecodeError) as error:
                faults.append(f"{level} at {corner}: {error}")

    # each level's own registers
    print(f"{'level':<13}{'corner':<7}{'clock':<9}{'registers':>10}{'min ps':>8}{'mean ps':>9}{'max ps':>8}{'skew ps':>9}")
    for (level, corner), session in sessions.items():
        for clock, row in session["clocks"].items():
            print(f"{level:<13}{corner:<7}{clock:<9}{row['registers']:>10}{1000 * row['min_ns']:>8.1f}"
                  f"{1000 * row['mean_ns']:>9.1f}{1000 * row['max_ns']:>8.1f}{1000 * row['skew_ns']:>9.1f}")
        if CLOCK not in session["clocks"]:
            faults.append(f"{level} at {corner}: no register on {CLOCK}")
        if "macros" not in session:
            faults.append(f"{level} at {corner}: the session gives no macro arrivals")

    # each level's own memories
    print()
    print(f"{'level':<13}{'corner':<7}{'clock':<9}{'macros':>10}{'min ps':>8}{'mean ps':>9}{'max ps':>8}")
    for (level, corner), session in sessions.items():
        for clock, row in session.get("macros", {}).items():
            print(f"{level:<13}{corner:<7}{clock:<9}{row['macros']:>10}{1000 * row['min_ns']:>8.1f}"
                  f"{1000 * row['mean_ns']:>9.1f}{1000 * row['max_ns']:>8.1f}")

    # The whole tree to a partition register: the top's arrival at the
    # partition's clock pin, then the partition's own tree from its port.
    trees = []
    for corner in CORNERS:
        top = sessions.get((args.top, corner))
        if top is None:
            continue
        if not top["partitions"]:
            faults.append(f"{args.top} at {corner}: no partition clock pin was measured")
        for instance, pin in top["partitions"].items():
            level = folders.get(pin["cell"], pin["cell"])
            own = sessions.get((level, corner))
            try:
                figures = load(Path(args.signoff) / level / "report.json")["figures"]
                insertion = figures[f"clock_arrival_{CLOCK}_{MODE}_{corner}_ns"]
            except (OSError, KeyError, json.JSONDecodeError) as error:
                faults.append(f"{instance}: no insertion of {level} at {corner} from its sign-off ({error})")
                continue
            if own is None or CLOCK not in own["clocks"]:
                continue
            row = own["clocks"][CLOCK]
            tree = {"instance": instance, "level": level, "corner": corner, "clk_pin_ns": pin["clk_ns"],
                    "insertion_ns": insertion, "mean_ns": pin["clk_ns"] + insertion,
                    "min_ns": pin["clk_ns"] + row["min_ns"], "max_ns": pin["clk_ns"] + row["max_ns"]}
            memories = own.get("macros", {}).get(CLOCK)
            if memories:
                tree["macro_min_ns"] = pin["clk_ns"] + memories["min_ns"]
                tree["macro_max_ns"] = pin["clk_ns"] + memories["max_ns"]
            trees.append(tree)

    # The flat session times the same tree in one piece, without the driver
    # that each partition's own constraints put on its clock port.
    for tree in trees:
        try:
            flat = load(Path(args.flat) / f"{MODE}_{tree['corner']}" / "flat.json")
            tree["flat_mean_ns"] = flat["arrivals"][f"{CLOCK}/{tree['instance']}"]["mean_ns"]
        except (OSError, KeyError, json.JSONDecodeError):
            tree["flat_mean_ns"] = None

    print()
    print(f"{'instance':<11}{'corner':<7}{'clk pin ps':>11}{'own tree ps':>12}{'mean ps':>9}{'min ps':>8}{'max ps':>8}"
          f"{'flat mean ps':>14}")
    for tree in trees:
        flat = "not run" if tree["flat_mean_ns"] is None else f"{1000 * tree['flat_mean_ns']:.1f}"
        print(f"{tree['instance']:<11}{tree['corner']:<7}{1000 * tree['clk_pin_ns']:>11.1f}"
              f"{1000 * tree['insertion_ns']:>12.1f}{1000 * tree['mean_ns']:>9.1f}"
              f"{1000 * tree['min_ns']:>8.1f}{1000 * tree['max_ns']:>8.1f}{flat:>14}")

    # spread over every register on the core clock, top and partitions together
    spread = {}
    for corner in CORNERS:
        top = sessions.get((args.top, corner))
        if top is None or CLOCK not in top["clocks"]:
            continue
        lows = [top["clocks"][CLOCK]["min_ns"]] + [tree["min_ns"] for tree in trees if tree["corner"] == corner]
        highs = [top["clocks"][CLOCK]["max_ns"]] + [tree["max_ns"] for tree in trees if tree["corner"] == corner]
        spread[corner] = {"min_ns": min(lows), "max_ns": max(highs), "skew_ns": max(highs) - min(lows)}
        print(f"all registers on {CLOCK} at {corner}: {1000 * min(lows):.1f} to {1000 * max(highs):.1f} ps, "
              f"skew {1000 * (max(highs) - min(lows)):.1f} ps")

    verdict = "FAIL" if faults else "PASS"
    for fault in faults:
        print(f"clock_report: {fault}")
    print(f"CLOCK REPORT {verdict}")
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        levels = {f"{level}_{corner}": session for (level, corner), session in sessions.items()}
        Path(args.json).write_text(json.dumps({"verdict": verdict, "levels": levels, "trees": trees,
                                               "spread": spread, "faults": faults}, indent=1) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
