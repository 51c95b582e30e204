#!/usr/bin/env python3
"""Writes small sign-off drc run folders for the checks of scripts/drc_windows.py."""

import json
import sys
from pathlib import Path

import klayout.db as db

DIE = (0.0, 0.0, 40.0, 30.0)


def write_window(path, x, y):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    boundary = layout.layer(235, 0)
    metal = layout.layer(19, 0)
    top.shapes(boundary).insert(db.DBox(*DIE))
    top.shapes(metal).insert(db.DBox(x, y, x + 10.0, y + 10.0))
    layout.write(str(path))


def write_run(folder, windows, violations, noted):
    (folder / "drc").mkdir(parents=True, exist_ok=True)
    for index, (x, y) in enumerate(windows):
        write_window(folder / "drc" / f"window{index}.gds", x, y)
    report = {
        "verdict": "PARTIAL",
        "checks": {"drc": {
            "status": "pass" if violations == 0 else "fail",
            "items": [{"name": "deck", "status": "pass" if violations == 0 else "fail",
                       "text": f"{violations} markers outside the stock rules"}],
            "figures": {"drc_violations": {"value": violations},
                        "drc_stock_markers": {"value": 12}},
            "notes": [f"the deck ran on {noted} of the die's 12 windows; --seed draws others"],
        }},
    }
    (folder / "report.json").write_text(json.dumps(report))


def main():
    out = Path(sys.argv[1])
    write_run(out / "good_seed1", [(0, 0), (10, 10)], 0, 2)
    write_run(out / "good_seed2", [(10, 10), (30, 20)], 0, 2)
    write_run(out / "outside_stock", [(0, 0), (20, 0)], 3, 2)
    write_run(out / "window_lost", [(0, 0)], 0, 2)


if __name__ == "__main__":
    main()
