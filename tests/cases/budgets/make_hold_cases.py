#!/usr/bin/env python3
"""Writes the hold-only port-budget cases from the good case: the session files as
a hold-only session (BUDGET_SIDES=min) leaves them.

  hold_only/   min figures only, with u_lane1/upd_data[7] made 2.0 ps short of
               the outside hold margin at SS, as the hold ECO's start report is
  setup_only/  max figures only, which a hold-only report must refuse

Run from the project's root: python3 tests/cases/budgets/make_hold_cases.py
"""
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def write(case, keep, short=None):
    for session in SESSIONS:
        source = HERE / "good" / session / "budgets.json"
        if not source.is_file():
            continue
        data = json.loads(source.read_text())
        data["sides"] = [keep]
        for instance in data["instances"].values():
            for pin in instance["pins"]:
                for side in ("max", "min"):
                    if side != keep:
                        pin.pop(side, None)
                if short and session.endswith("SS") and pin["port"] == short[0] and "min" in pin:
                    # outside hold share of an output: rest + hold uncertainty - 0
                    pin["min"]["rest_ns"] = round(-instance["uncertainty_hold_ns"] - short[1], 4)
        target = HERE / case / session / "budgets.json"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(data, indent=1) + "\n")


write("hold_only", "min", ("upd_data[7]", 0.002))
write("setup_only", "max")
