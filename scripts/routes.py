#!/usr/bin/env python3
"""Routed lengths and register stages of the update routes and the normal bus of the top."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UPDATE_LIMIT = 8
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GENERATOR = "u_normgen"
BANKS = [f"g_bank[{bank}].u_bank.u_sram.u_macro" for bank in range(8)]

LINE_FORMATS = {
    "ROUTE": re.compile(r"ROUTE (\w+) (\S+) (\S+) registers=(\d+) total=([\d.]+) worst_stage=([\d.]+)$"),
    "STAGE": re.compile(r"STAGE (\w+) (\S+) (\S+) stage=(\d+) end=(\S+) nets=(\d+) length=([\d.]+)$"),
    "NET": re.compile(r"NET (\w+) (\S+) (\S+) stage=(\d+) net=(\S+) length=([\d.]+)$"),
    "SLACK": re.compile(r"SLACK (\S+) (\S+) stage=(\d+) slack=(-?[\d.]+) arrival=(-?[\d.]+) required=(-?[\d.]+)$"),
    "DIE": re.compile(r"DIE ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "CORE": re.compile(r"CORE ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "BLOCK": re.compile(r"BLOCK (\S+) (\S+) (\w+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "REGION": re.compile(r"REGION (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "OBSTRUCTION": re.compile(r"OBSTRUCTION (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "PLACEMENT_BLOCKAGE": re.compile(r"PLACEMENT_BLOCKAGE ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
}


def make_inputs():
    """LEF, Liberty and SDC files of the top, as the flow's make settings give them."""
    rule = ("routes-inputs: ; @echo LEFS $(LEF_FILES) $(filter %.lef,$(PARTITION_VIEWS)); "
            "echo LIBS $(LIB_FILES_SS) $(MACRO_LIB_FILES) $(filter %_SS.lib,$(PARTITION_VIEWS)); "
            "echo SDC $(SDC_FILE)")
    result = subprocess.run(["make", "-s", "--no-print-directory", "LEVEL=mcg_top", "--eval", rule, "routes-inputs"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"routes: make could not give the top's inputs:\n{result.stderr}")
    inputs = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        inputs[key] = value.split()
    for key in ("LEFS", "LIBS", "SDC"):
        if not inputs.get(key):
            sys.exit(f"routes: make gave no {key}")
    return inputs


def run_trace(args, inputs, log_path):
    env = dict(os.environ)
    env["ROUTES_DEF"] = str(Path(args.def_file).resolve())
    env["ROUTES_LEFS"] = " ".join(str((ROOT / name).resolve()) for name in (args.lef or inputs["LEFS"]))
    env["ROUTES_LANES"] = " ".join(args.lanes)
    env["ROUTES_GENERATOR"] = args.generator
    env["ROUTES_BITS"] = str(args.bits)
    if args.spef:
        env["ROUTES_SPEF"] = str(Path(args.spef).resolve())
        env["ROUTES_LIBS"] = " ".join(str((ROOT / name).resolve()) for name in inputs["LIBS"])
        env["ROUTES_SDC"] = str((ROOT / inputs["SDC"][0]).resolve())
    for name in [env["ROUTES_DEF"]] + env["ROUTES_LEFS"].split() + ([env["ROUTES_SPEF"]] if args.spef else []):
        if not Path(name).is_file():
            sys.exit(f"routes: FAIL, input {name} is missing")
    command = ["openroad", "-no_splash", "-exit", "-threads", "4", str(ROOT / "scripts" / "routes.tcl")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log_path).read_text()
    if result.returncode != 0 or "ROUTES DONE" not in text:
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        sys.exit(f"routes: FAIL, the trace stopped (exit {result.returncode}): "
                 + ("; ".join(errors) if errors else f"see {log_path}"))
    return text


def parse(text):
    records = {key: [] for key in LINE_FORMATS}
    for line in text.splitlines():
        key = line.split(" ", 1)[0]
        if key not in LINE_FORMATS:
            continue
        match = LINE_FORMATS[key].match(line)
        if not match:
            sys.exit(f"routes: FAIL, cannot read the line: {line}")
        records[key].append(match.groups())
    return records


def simulated_cycles(path):
    cycles = {}
    for line in Path(path).read_text().splitlines():
        match = re.search(r"PROBE update lane=(\d+) bank=(\d+) cycles=(\d+)", line)
        if match:
            lane, bank, count = (int(value) for value in match.groups())
            cycles[(lane, bank)] = max(count, cycles.get((lane, bank), 0))
    return cycles


def worst_bits(records, kind):
    """Per pair of blocks, the bit whose longest stage is longest (ties go to the longer total)."""
    stages = {}
    for stage_kind, label, target, stage, end, nets, length in records["STAGE"]:
        if stage_kind == kind:
            stages.setdefault((label, target), []).append(float(length))
    worst = {}
    for route_kind, label, target, registers, total, longest in records["ROUTE"]:
        if route_kind != kind:
            continue
        pair = (label.split("/")[0], target.split("/")[0])
        entry = {"bit": label.split("/")[1], "target": target, "label": label, "registers": int(registers),
                 "total": float(total), "longest": float(longest), "stages": stages[(label, target)]}
        if pair not in worst or (entry["longest"], entry["total"]) > (worst[pair]["longest"], worst[pair]["total"]):
            worst[pair] = entry
    return worst


def slack_table(records):
    slacks = {}
    for label, target, stage, slack, arrival, required in records["SLACK"]:
        slacks.setdefault((label, target), {})[int(stage)] = float(slack)
    return slacks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def channels(blocks):
    """Widths of the open strips between facing blocks, with the bank SRAMs taken as one ring."""
    boxes = {name: box for name, (master, orient, box) in blocks.items() if not name.startswith("g_bank")}
    banks = [box for name, (master, orient, box) in blocks.items() if name.startswith("g_bank")]
    if banks:
        boxes["bank ring"] = (min(b[0] for b in banks), min(b[1] for b in banks),
                              max(b[2] for b in banks), max(b[3] for b in banks))
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and b[0] >= a[2]:
                strip = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                axis = "north-south"
            elif overlap_x > 0 and b[1] >= a[3]:
                strip = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                axis = "east-west"
            else:
                continue
            blocked = any(name not in (first, second) and box[0] < strip[2] and box[2] > strip[0]
                          and box[1] < strip[3] and box[3] > strip[1] for name, box in boxes.items())
            if not blocked:
                width = strip[2] - strip[0] if axis == "north-south" else strip[3] - strip[1]
                found.append((first, second, axis, width))
    return found


def report(records, cycles):
    failures = []
    lines = []

    die = [float(value) for value in records["DIE"][0]]
    blocks = {name: (master, orient, tuple(float(value) for value in box))
              for name, master, orient, *box in records["BLOCK"]}
    lines.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    rows = [[name, master, orient, f"{box[0]:.2f}", f"{box[1]:.2f}", f"{box[2]:.2f}", f"{box[3]:.2f}",
             f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"]
            for name, (master, orient, box) in sorted(blocks.items())]
    lines.append(table(["Instance", "Master", "Orient", "x0", "y0", "x1", "y1", "Size (um)"], rows))
    rows = [[name] + [f"{float(value):.2f}" for value in box] for name, *box in records["REGION"]]
    rows += [["keep-out " + layer] + [f"{float(value):.2f}" for value in box] for layer, *box in records["OBSTRUCTION"]]
    rows += [["placement blockage"] + [f"{float(value):.2f}" for value in box] for box in records["PLACEMENT_BLOCKAGE"]]
    lines.append(table(["Region", "x0", "y0", "x1", "y1"], rows))
    rows = [[first, second, axis, f"{width:.2f}"] for first, second, axis, width in channels(blocks)]
    lines.append(table(["Block", "Block", "Strip runs", "Width (um)"], rows))

    updates = worst_bits(records, "update")
    slacks = slack_table(records)
    rows = []
    for lane_index, lane in enumerate(LANES):
        for bank_index, bank in enumerate(BANKS):
            entry = updates.get((lane, bank))
            if entry is None:
                failures.append(f"no route traced from {lane} to {bank}")
                continue
            stages = entry["stages"]
            structural = entry["registers"] + 1
            if len(stages) != structural:
                failures.append(f"{lane} to {bank}: {len(stages)} stages for {entry['registers']} registers")
            simulated = cycles.get((lane_index, bank_index)) if cycles is not None else None
            if cycles is not None and simulated is None:
                failures.append(f"no simulated cycle count for lane {lane_index}, bank {bank_index}")
            if simulated is not None and simulated != structural:
                failures.append(f"{lane} to {bank}: {structural} register stages but {simulated} cycles in simulation")
            if structural > UPDATE_LIMIT:
                failures.append(f"{lane} to {bank}: {structural} cycles, over {UPDATE_LIMIT}")
            stage_slacks = slacks.get((entry["label"], entry["target"]), {})
            worst_slack = min(stage_slacks.values()) if stage_slacks else None
            rows.append([lane, bank_index, entry["bit"], f"{entry['total']:.1f}",
                         " / ".join(f"{length:.1f}" for length in stages), f"{entry['longest']:.1f}",
                         entry["registers"], structural, "-" if simulated is None else simulated,
                         "-" if worst_slack is None else f"{worst_slack:.0f}"])
    lines.append(table(["Lane", "Bank", "Bit", "Total (um)", "Stages (um)", "Longest (um)", "Registers",
                        "Cycles", "Simulated", "Worst slack (ps)"], rows))

    grid = [[lane] + [f"{updates[(lane, bank)]['total']:.0f} / {updates[(lane, bank)]['longest']:.0f}"
                      if (lane, bank) in updates else "-" for bank in BANKS] for lane in LANES]
    lines.append(table(["Lane"] + [f"Bank {bank}" for bank in range(len(BANKS))], grid))

    normals = worst_bits(records, "normal")
    rows = []
    for lane in LANES:
        entry = normals.get((GENERATOR, lane))
        if entry is None:
            failures.append(f"no route traced from {GENERATOR} to {lane}")
            continue
        stage_slacks = slacks.get((entry["label"], entry["target"]), {})
        worst_slack = min(stage_slacks.values()) if stage_slacks else None
        rows.append([lane, entry["bit"], f"{entry['total']:.1f}", " / ".join(f"{length:.1f}" for length in entry["stages"]),
                     f"{entry['longest']:.1f}", entry["registers"], entry["registers"] + 1,
                     "-" if worst_slack is None else f"{worst_slack:.0f}"])
    lines.append(table(["Lane", "Bit", "Total (um)", "Stages (um)", "Longest (um)", "Registers", "Cycles",
                        "Worst slack (ps)"], rows))

    every = list(updates.values()) + list(normals.values())
    if every:
        longest = max(every, key=lambda entry: entry["longest"])
        lines.append(f"longest stage {longest['longest']:.1f} um on {longest['label']} to {longest['target']}")
    all_slacks = [(slack, label, target, stage) for (label, target), by_stage in slacks.items()
                  for stage, slack in by_stage.items()]
    if all_slacks:
        slack, label, target, stage = min(all_slacks)
        lines.append(f"worst stage slack {slack:.1f} ps at SS, stage {stage} of {label} to {target}")
    traced = len(records["ROUTE"])
    lines.append(f"{traced} bit routes traced, {len(records['NET'])} net lengths read")
    return "\n\n".join(lines), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/mcg_top/final.def", help="routed DEF of the top")
    parser.add_argument("--spef", default="build/mcg_top/final.spef",
                        help="parasitics for the stage slacks; an empty value skips timing")
    parser.add_argument("--lef", nargs="*", help="LEF files in place of the flow's")
    parser.add_argument("--lanes", nargs="+", default=LANES)
    parser.add_argument("--generator", default=GENERATOR)
    parser.add_argument("--bits", type=int, default=64, help="data bits to trace from bit 0")
    parser.add_argument("--cycles", help="probe log of scripts/count_cycles.py to compare with")
    parser.add_argument("--out", default="build/routes")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    inputs = make_inputs()
    text = run_trace(args, inputs, out / "routes.log")
    records = parse(text)
    if not records["DIE"]:
        sys.exit("routes: FAIL, the layout gave no die area")
    cycles = simulated_cycles(args.cycles) if args.cycles else None
    summary, failures = report(records, cycles)
    (out / "routes.rst").write_text(summary + "\n")
    print(summary)
    print("not run: stage slacks" if not args.spef else "stage slacks: SS, extracted parasitics")
    print("not run: comparison with simulated cycles" if cycles is None else "simulated cycles: compared")
    for failure in failures:
        print("FAIL", failure)
    print("routes:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
