#!/usr/bin/env python3
"""DRC windows and results of several sign-off drc runs of one level."""

import argparse
import json
import re
import sys
from pathlib import Path

WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"drc windows: FAIL {message}")
    sys.exit(1)


def window_centre(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    outline = top.dbbox()

    # Cells and straps that cross the window's edge stick out of it, so the
    # window is placed by the median centre of its layers.
    xs, ys = [], []
    for layer in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(layer)).bbox()
        if box.empty() or box.to_dtype(layout.dbu) == outline:
            continue
        centre = box.to_dtype(layout.dbu).center()
        xs.append(centre.x)
        ys.append(centre.y)
    if not xs:
        fail(f"{path} holds no shapes inside the die")
    xs.sort()
    ys.sort()
    return round(xs[len(xs) // 2]), round(ys[len(ys) // 2])


def read_run(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    figures = drc.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures or figures[name].get("value") is None:
            fail(f"{report_path} has no figure {name}")
    counts = [WINDOWS_NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{report_path} gives no count of the deck's windows")
    ran, total = int(counts[0].group(1)), int(counts[0].group(2))
    gds = sorted((folder / "drc").glob("window*.gds"))
    if len(gds) != ran:
        fail(f"{folder / 'drc'} holds {len(gds)} window layouts, the report says {ran}")
    return {
        "run": str(folder),
        "status": drc.get("status"),
        "verdict": report.get("verdict"),
        "violations": figures["drc_violations"]["value"],
        "stock_markers": figures["drc_stock_markers"]["value"],
        "windows": ran,
        "die_windows": total,
        "centres": sorted(window_centre(path) for path in gds),
        "items": [item.get("text", "") for item in drc.get("items", []) if item.get("status") != "pass"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders of one level")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    runs = [read_run(folder) for folder in args.runs]
    if len({run["die_windows"] for run in runs}) != 1:
        fail("the runs count different windows on the die")

    seen = set()
    failed = False
    print(f"{'run':48} {'windows':>9} {'new':>5} {'markers':>8} {'stock':>8}  drc")
    for run in runs:
        new = set(run["centres"]) - seen
        seen |= new
        print(f"{run['run']:48} {run['windows']:>4} of {run['die_windows']:<3} {len(new):>4} "
              f"{run['violations']:>8} {run['stock_markers']:>8}  {run['status']}")
        for text in run["items"]:
            print(f"  {text}")
        if run["status"] != "pass" or run["violations"] != 0:
            failed = True
    total = runs[0]["die_windows"]
    print(f"windows checked in all: {len(seen)} of {total} ({100.0 * len(seen) / total:.0f}%)")

    if args.json:
        args.json.write_text(json.dumps({"runs": runs, "distinct_windows": len(seen)}, indent=1))
    if failed:
        fail("a run has markers outside the stock classes or did not pass")
    print("drc windows: pass")


if __name__ == "__main__":
    main()
