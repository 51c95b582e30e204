#!/usr/bin/env python3
"""Cell counts and areas of a synthesised netlist, and its SLVT share against the cap."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import lefinfo  # noqa: E402

# plain flops become SDFH of the same drive at the scan swap
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def instances(path, top):
    """(master, name) of every instance in module top."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"netlist_stats: module {top} not in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "logic"):
            found.append((match.group(1), match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    lefs = lefinfo.standard_lefs() + os.environ.get("MACRO_LEF", "").split()
    sizes = lefinfo.read_sizes(lefs)
    for view in os.environ.get("PARTITION_VIEWS", "").split():
        if view.endswith(".lef") and os.path.isfile(view):
            sizes.update(lefinfo.read_sizes([view]))
    boxes = set(os.environ.get("SYNTH_BLACKBOXES", "").split())

    stats = {"cells": 0, "cell_area_um2": 0.0, "scan_cell_area_um2": 0.0, "flops": 0,
             "clock_gates": 0, "slvt_cells": 0, "macros": {}, "macro_area_um2": 0.0,
             "partitions": {}}
    for master, name in instances(args.netlist, args.top):
        if master in boxes:
            stats["partitions"][name.lstrip("\\")] = master
            continue
        if master not in sizes:
            sys.exit(f"netlist_stats: no LEF size for {master} ({name})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            stats["macros"][name.lstrip("\\")] = master
            stats["macro_area_um2"] += width * height
            continue
        area = width * height
        stats["cells"] += 1
        stats["cell_area_um2"] += area
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            stats["flops"] += 1
            twin = sizes[f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"]
            area = twin[0] * twin[1]
        elif base.startswith("DFF"):
            sys.exit(f"netlist_stats: flop {master} ({name}) has no scan twin")
        if base.startswith("ICG"):
            stats["clock_gates"] += 1
        if vt == "SL":
            stats["slvt_cells"] += 1
        stats["scan_cell_area_um2"] += area

    stats["slvt_share"] = stats["slvt_cells"] / max(stats["cells"], 1)
    with open(args.json, "w") as handle:
        json.dump(stats, handle, indent=1, sort_keys=True)
    print(f"{args.top}: {stats['cells']} cells, {stats['flops']} flops, {stats['clock_gates']} clock gates, "
          f"{stats['cell_area_um2']:.0f} um2 ({stats['scan_cell_area_um2']:.0f} with scan flops), "
          f"{len(stats['macros'])} macros {stats['macro_area_um2']:.0f} um2, SLVT {100 * stats['slvt_share']:.1f}%")
    limit = float(os.environ.get("SLVT_SHARE_LIMIT", "0.35"))
    if stats["slvt_share"] > limit:
        sys.exit(f"netlist_stats: SLVT share {stats['slvt_share']:.3f} is over the cap of {limit}")


if __name__ == "__main__":
    main()
