#!/usr/bin/env python3
"""Cells that the layout adds to a level's synthesized netlist, by the stage and step that added them.

Each stage database is listed by scripts/stage_cells.tcl. A cell of the routed
level is charged to the first stage that holds it and to the step that its
name, master and loads point to. Synthesized cells that a stage removed are
counted against it, so the classes add up to the routed count. Hold buffers
are split by the path they pad, and design repair is given with the reasons
that the stage's log names.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import repair_log  # noqa: E402

STAGES = ["2_floorplan", "3_power", "4_scan_swap", "5_place", "6_scan_stitch", "8_cts", "9_global_route", "9_route",
          "10_final"]
LOGS = {"5_place": "5_place", "6_scan_stitch": "6_scan_stitch", "8_cts": "8_cts", "9_global_route": "9_route"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

ROWS = [
    ("taps", "taps and row ends"),
    ("fill", "fill"),
    ("scan tie cells", "scan stitch: scan output ties removed"),
    ("stitch repair", "scan stitch: repair buffers"),
    ("scan enable tree", "scan enable tree"),
    ("clock buffers", "clock tree: buffers"),
    ("clock gate clones", "clock tree: clock gate clones"),
    ("port buffers", "port buffers"),
    ("placement repair", "design repair in placement"),
    ("design repair", "design repair"),
    ("tie cells", "design repair: tie cells split"),
    ("setup repair", "setup repair: buffers and rebuilt logic"),
    ("setup removed", "setup repair: cells removed"),
    ("hold scan", "hold: scan-in paths"),
    ("hold functional", "hold: functional paths"),
    ("hold sram", "hold: functional paths into SRAMs"),
    ("hold partition", "hold: functional paths into partitions"),
    ("hold port", "hold: port paths"),
    ("other", "other"),
]


def synthesized(netlist):
    text = Path(netlist).read_text()
    names = {}
    for cell, name in INSTANCE.findall(text):
        if cell not in NOT_CELLS:
            names[name.lstrip("\\")] = cell
    if not names:
        raise SystemExit(f"{netlist}: no instances found")
    return names


def listing(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in ("cell", "block"):
            raise SystemExit(f"{path}:{number}: not a cell line: {line!r}")
        name, master, kind, loads, source = fields
        name = name.replace("\\", "")
        cells[name] = {"master": master, "block": kind == "block",
                       "loads": set() if loads in ("-", "none") else set(loads.split(",")), "source": source,
                       "passes": loads != "-"}
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells


def list_stage(database, out, command):
    environment = dict(os.environ, STAGE_DB=str(database), STAGE_CELLS=str(out))
    result = subprocess.run(shlex.split(command) + [str(ROOT / "scripts" / "stage_cells.tcl")], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise SystemExit(f"{database}: the cell listing failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def hold_class(cell):
    loads = cell["loads"]
    if cell["source"] == "port" or "port" in loads:
        return "hold port"
    if loads and loads <= {"SI"}:
        return "hold scan"
    if loads and loads <= {"sram"}:
        return "hold sram"
    if loads and loads <= {"partition"}:
        return "hold partition"
    return "hold functional"


def classify(name, cell, stage):
    master = cell["master"]
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("hold"):
        return hold_class(cell)
    if cell["passes"] and cell["loads"] and cell["loads"] <= {"CLK"}:
        return "clock buffers"
    if master.startswith("ICG"):
        return "clock gate clones"
    if cell["passes"] and cell["loads"] and cell["loads"] <= {"SE"}:
        return "scan enable tree"
    if "_port_buffer" in name:
        return "port buffers"
    if stage == "5_place":
        return "placement repair"
    if stage == "6_scan_stitch":
        return "stitch repair"
    if re.match(r"(rebuffer|remap|clone|split)", name):
        return "setup repair"
    if re.match(r"(load_slew|max_|wire|fanout)", name):
        return "design repair"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the level's folder of stage databases and logs")
    parser.add_argument("--query", required=True, help="command that runs a Tcl script on a stage database")
    parser.add_argument("--out", help="folder for the listings, the report and its JSON (default RESULTS/cells)")
    args = parser.parse_args()

    results = Path(args.results)
    out = Path(args.out) if args.out else results / "cells"
    out.mkdir(parents=True, exist_ok=True)

    synth = synthesized(results / "1_synth.v")
    stages = {}
    for stage in STAGES:
        database = results / f"{stage}.odb"
        if not database.exists():
            raise SystemExit(f"{database} is missing")
        listed = out / f"{stage}.tsv"
        list_stage(database, listed, args.query)
        stages[stage] = listing(listed)

    # repair calls of each stage, from its log
    calls = {}
    for stage, log in LOGS.items():
        path = results / f"{log}.log"
        text = path.read_text()
        if not repair_log.finished(text):
            raise SystemExit(f"{path}: the stage did not end with its checks passed")
        try:
            calls[stage] = repair_log.calls(text)
        except ValueError as error:
            raise SystemExit(f"{path}: {error}")
        if not calls[stage]:
            raise SystemExit(f"{path}: no repair call found")

    final = stages[STAGES[-1]]
    cells = {name: cell for name, cell in final.items() if not cell["block"]}
    counts = Counter()
    by_stage = defaultdict(Counter)
    for name, cell in cells.items():
        if name in synth:
            continue
        stage = next(stage for stage in STAGES if name in stages[stage])
        kind = classify(name, cell, stage)
        counts[kind] += 1
        by_stage[stage][kind] += 1

    # synthesized cells that a stage took out, charged to the stage that no longer holds them
    synth_cells = {name for name, master in synth.items() if not master.startswith("fakeram")
                   and not (name in final and final[name]["block"])}
    for name in synth_cells - set(cells):
        last = "1_synth"
        for stage in STAGES:
            if name in stages[stage]:
                last = stage
        stage = STAGES[STAGES.index(last) + 1] if last != "1_synth" else STAGES[0]
        if stage == "5_place":
            kind = "placement repair"
        elif stage == "6_scan_stitch" and synth[name].startswith("TIE"):
            kind = "scan tie cells"
        else:
            kind = "setup removed"
        counts[kind] -= 1
        by_stage[stage][kind] -= 1

    routed = sum(1 for cell in cells.values() if not cell["master"].startswith(("TAPCELL", "FILLER")))
    total = len(synth_cells) + sum(count for kind, count in counts.items() if kind not in ("taps", "fill"))
    if total != routed:
        raise SystemExit(f"the classes add up to {total} cells, the routed level has {routed}")

    lines = [f"{args.level}: {len(synth_cells)} synthesized cells, {routed} routed (taps and fill aside)", ""]
    lines.append(f"{'class':<44}{'cells':>8}   stages")
    for kind, label in ROWS:
        if counts[kind] == 0:
            continue
        where = ", ".join(f"{stage} {by_stage[stage][kind]:+d}" for stage in STAGES if by_stage[stage][kind])
        lines.append(f"{label:<44}{counts[kind]:>+8d}   {where}")
    lines.append("")
    lines.append("repair calls in the stage logs (found violations, buffers inserted)")
    for stage, found in calls.items():
        for call in found:
            if call["command"] == "repair_design" and (call["buffers"] or call["found"]):
                reasons = ", ".join(f"{count} {reason}" for reason, count in call["found"].items()) or "none"
                lines.append(f"  {stage:<16}repair_design: {call['buffers']} buffers in {call['nets']} nets; found {reasons}")
            elif call["command"] == "repair_timing" and (call["hold"] or call["setup_inserted"] or call["setup_removed"]):
                lines.append(f"  {stage:<16}repair_timing: {call['setup_inserted']} setup buffers in, "
                             f"{call['setup_removed']} out, {call['hold']} hold buffers")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    (out / "report.json").write_text(json.dumps({"level": args.level, "synthesized": len(synth_cells),
                                                 "routed": routed, "classes": dict(counts),
                                                 "stages": {stage: dict(row) for stage, row in by_stage.items()},
                                                 "repair_calls": calls}, indent=1) + "\n")
    print(report, end="")


if __name__ == "__main__":
    main()
