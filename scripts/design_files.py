#!/usr/bin/env python3
"""The RTL files each level's top reaches, against designs/NAME.json.

Without options it checks that every level's "files" list (and the bench's
file list of a partition tested where it stands) is exactly the set of RTL
files its top reaches, rtl/mcg_pkg.sv first. --write rewrites the lists.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["mcg_top", "mcg_lane", "mcg_normgen"]
DERIVATIVE_DEFINES = {"MCG_FMA_PIPES": "2"}
# the generator of the derivative is the 1.x layout
DERIVATIVE_FLOW = {"mcg_top": "flow/mcg_top_p2.mk", "mcg_lane": "flow/mcg_lane_p2.mk", "mcg_normgen": "flow/mcg_normgen.mk"}


def code(path):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)


def modules():
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        for match in re.finditer(r"\bmodule\s+(\w+)", code(path)):
            found[match.group(1)] = f"rtl/{path.name}"
    return found


def children(text, known):
    names = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+\w+\s*(?:\[[^\]]*\]\s*)?\(", text, re.M)
    return {name for name in names if name in known}


def reached(top, known):
    seen, waiting = set(), [top]
    while waiting:
        module = waiting.pop()
        if module in seen:
            continue
        seen.add(module)
        waiting += children(code(ROOT / known[module]), known)
    files = sorted({known[module] for module in seen} - {"rtl/mcg_pkg.sv"})
    return ["rtl/mcg_pkg.sv"] + files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    known = modules()
    lists = {level: reached(level, known) for level in LEVELS}
    stale = []
    for level in LEVELS:
        path = ROOT / "designs" / f"{level}.json"
        design = json.loads(path.read_text())
        want = {"files": lists[level]}
        if "instance" in design["bench"]:
            rest = [name for name in lists["mcg_top"] if name not in lists[level] or name == "rtl/mcg_pkg.sv"]
            want["bench"] = rest + [name for name in design["bench"]["files"] if not name.startswith("rtl/")]
        if design["files"] != want["files"] or ("bench" in want and design["bench"]["files"] != want["bench"]):
            stale.append(level)
            design["files"] = want["files"]
            if "bench" in want:
                design["bench"]["files"] = want["bench"]
            if args.write:
                path.write_text(json.dumps(design, indent=2) + "\n")
        # the two-pipe derivative: the same design with the pipe count defined
        derived_path = ROOT / "designs" / f"{level}_p2.json"
        derived = json.loads(derived_path.read_text())
        if derived.get("defines") != DERIVATIVE_DEFINES or derived["flow"]["config"] != DERIVATIVE_FLOW[level]:
            stale.append(f"{level}_p2")
        derived = {key: value for key, value in derived.items() if key != "defines"}
        derived["flow"] = dict(derived["flow"], config=design["flow"]["config"])
        if derived != design:
            stale.append(f"{level}_p2")
            if args.write:
                rewritten = {}
                for key, value in design.items():
                    rewritten[key] = value
                    if key == "inc":
                        rewritten["defines"] = DERIVATIVE_DEFINES
                rewritten["flow"] = dict(design["flow"], config=DERIVATIVE_FLOW[level])
                derived_path.write_text(json.dumps(rewritten, indent=2) + "\n")
    for level in sorted(set(stale)):
        print(f"designs/{level}.json: {'rewritten' if args.write else 'differs from the RTL hierarchy or its base design'}")
    if stale and not args.write:
        return 1
    print("design file lists match the RTL hierarchy" if not stale else "design file lists rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
