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
CLOCK_PERIOD_PS = 1250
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


def make_inputs(build, level):
    """LEF, Liberty and SDC files of the top, as the flow's make settings give them for a build."""
    rule = ("routes-inputs: ; @echo LEFS $(LEF_FILES) $(filter %.lef,$(PARTITION_VIEWS)); "
            "echo LIBS $(LIB_FILES_SS) $(MACRO_LIB_FILES) $(filter %_SS.lib,$(PARTITION_VIEWS)); "
            "echo SDC $(SDC_FILE)")
    result = subprocess.run(["make", "-s", "--no-print-directory", f"LEVEL={level}", f"BUILD={build}", "--eval", rule, "routes-inputs"],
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


def register_group(end, target):
    """The register a stage ends at, without its bit and block indices (the target pin as its pin name)."""
    if end == target:
        return re.sub(r"\[\d+\]$", "", end.split("/")[-1])
    return re.sub(r"\[\d+\]", "[]", end.split("$")[0])


def stage_ends(records, kind):
    """Each sequence of register groups that the routes of a kind take, with its count of routes."""
    found = {}
    for stage_kind, label, target, stage, end, nets, length in records["STAGE"]:
        if stage_kind == kind:
            found.setdefault((label, target), []).append(register_group(end, target))
    counts = {}
    for sequence in found.values():
        counts[tuple(sequence)] = counts.get(tuple(sequence), 0) + 1
    return counts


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
    normals = worst_bits(records, "normal")
    slacks = slack_table(records)
    routes = {"update": [], "normal": []}
    for lane_index, lane in enumerate(LANES):
        for bank_index, bank in enumerate(BANKS):
            entry = updates.get((lane, bank))
            if entry is None:
                failures.append(f"no route traced from {lane} to {bank}")
                continue
            structural = entry["registers"] + 1
            if len(entry["stages"]) != structural:
                failures.append(f"{lane} to {bank}: {len(entry['stages'])} stages for {entry['registers']} registers")
            simulated = cycles.get((lane_index, bank_index)) if cycles is not None else None
            if cycles is not None and simulated is None:
                failures.append(f"no simulated cycle count for lane {lane_index}, bank {bank_index}")
            if simulated is not None and simulated != structural:
                failures.append(f"{lane} to {bank}: {structural} register stages but {simulated} cycles in simulation")
            if structural > UPDATE_LIMIT:
                failures.append(f"{lane} to {bank}: {structural} cycles, over {UPDATE_LIMIT}")
            routes["update"].append(dict(entry, start=lane, bank=bank_index, cycles=structural, simulated=simulated,
                                         slacks=slacks.get((entry["label"], entry["target"]), {})))
    for lane in LANES:
        entry = normals.get((GENERATOR, lane))
        if entry is None:
            failures.append(f"no route traced from {GENERATOR} to {lane}")
            continue
        routes["normal"].append(dict(entry, start=lane, cycles=entry["registers"] + 1,
                                     slacks=slacks.get((entry["label"], entry["target"]), {})))

    # Every route of a kind must pass the same registers, which the note's stage table names.
    for kind in routes:
        sequences = stage_ends(records, kind)
        lines.append(f"{kind} stage ends: " + "; ".join(f"{' > '.join(sequence)} ({count} routes)"
                                                       for sequence, count in sorted(sequences.items())))
        if len(sequences) > 1:
            failures.append(f"the {kind} routes pass {len(sequences)} different sequences of registers")

    def worst_slack(route):
        return "-" if not route["slacks"] else f"{min(route['slacks'].values()):.0f}"

    rows = [[route["start"], route["bank"], route["bit"], f"{route['total']:.1f}",
             " / ".join(f"{length:.1f}" for length in route["stages"]), f"{route['longest']:.1f}", route["registers"],
             route["cycles"], "-" if route["simulated"] is None else route["simulated"], worst_slack(route)]
            for route in routes["update"]]
    lines.append(table(["Lane", "Bank", "Bit", "Total (um)", "Stages (um)", "Longest (um)", "Registers",
                        "Cycles", "Simulated", "Worst slack (ps)"], rows))
    lines.append(table(*totals_grid(updates)))
    rows = [[route["start"], route["bit"], f"{route['total']:.1f}", " / ".join(f"{length:.1f}" for length in route["stages"]),
             f"{route['longest']:.1f}", route["registers"], route["cycles"], worst_slack(route)]
            for route in routes["normal"]]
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
    return "\n\n".join(lines), failures, routes


def totals_grid(updates):
    header = ["Lane"] + [f"Bank {bank}" for bank in range(len(BANKS))]
    rows = [[lane] + [f"{updates[(lane, bank)]['total']:.0f} / {updates[(lane, bank)]['longest']:.0f}"
                      if (lane, bank) in updates else "-" for bank in BANKS] for lane in LANES]
    return header, rows


def stage_header(routes):
    counts = {len(route["stages"]) for route in routes}
    return f"Stages 1 to {counts.pop()} (um)" if len(counts) == 1 else "Stages (um)"


def span(values, unit=""):
    low, high = min(values), max(values)
    return f"{low}{unit}" if low == high else f"{low} to {high}{unit}"


def include_text(records, routes, commit):
    """The note's route tables and the figures that its text quotes, as reStructuredText."""
    updates, normals = routes["update"], routes["normal"]
    missing = [f"{route['start']} to {route['target'].split('/')[0]}" for route in updates + normals if not route["slacks"]]
    missing += [f"{route['start']} bank {route['bank']} (simulated cycles)" for route in updates if route["simulated"] is None]
    if missing or len(updates) != len(LANES) * len(BANKS) or len(normals) != len(LANES):
        sys.exit("routes: FAIL, the note's tables would be incomplete: " + (", ".join(missing) or "routes missing"))

    def worst_slack(route):
        return min(route["slacks"].values())

    def stage_slack(route):
        return route["slacks"][route["stages"].index(route["longest"]) + 1]

    longest_update = max(updates, key=lambda route: (route["longest"], route["total"]))
    longest_normal = max(normals, key=lambda route: (route["longest"], route["total"]))
    tightest = min(updates + normals, key=worst_slack)
    tightest_stage = min(tightest["slacks"], key=tightest["slacks"].get)
    if "bank" in tightest:
        tightest_phrase = f"stage {tightest_stage} of the update from ``{tightest['start']}`` to bank {tightest['bank']}"
    else:
        tightest_phrase = f"stage {tightest_stage} of the normal bus to ``{tightest['start']}``"
    longest = max([longest_update, longest_normal], key=lambda route: (route["longest"], route["total"]))
    if longest is longest_normal:
        longest_phrase = f"the normal bus to ``{longest['start']}``"
    else:
        longest_phrase = f"stage {longest['stages'].index(longest['longest']) + 1} of the updates from ``{longest['start']}``"
    floorplan_figures, instances, strip_table = floorplan_text(records)
    figures = dict(floorplan_figures, **{
        "routes commit": f"``{commit}``",
        "update cycles": span([route["cycles"] for route in updates]),
        "update margin": str(UPDATE_LIMIT - max(route["cycles"] for route in updates)),
        "longest update stage": f"{longest_update['longest']:.1f} um",
        "longest update lane": f"``{longest_update['start']}``",
        "longest update stage number": str(longest_update["stages"].index(longest_update["longest"]) + 1),
        "longest update slack": f"{stage_slack(longest_update):.0f} ps",
        "worst stage slack": f"{worst_slack(tightest):.0f} ps",
        "tightest stage route": tightest_phrase,
        "largest cycle share": f"{100 * (1 - worst_slack(tightest) / CLOCK_PERIOD_PS):.0f}%",
        "longest stage": f"{longest['longest']:.1f} um",
        "longest stage route": longest_phrase,
        "longest stage slack": f"{stage_slack(longest):.0f} ps",
    })

    update_rows = [[route["start"], route["bank"], route["bit"], f"{route['total']:.1f}",
                    " / ".join(f"{length:.1f}" for length in route["stages"]), f"{route['longest']:.1f}",
                    route["registers"], route["cycles"], route["simulated"], f"{worst_slack(route):.0f}"]
                   for route in updates]
    normal_rows = [[route["start"], route["bit"], f"{route['total']:.1f}",
                    " / ".join(f"{length:.1f}" for length in route["stages"]), f"{route['longest']:.1f}",
                    route["registers"], route["cycles"], f"{worst_slack(route):.0f}"] for route in normals]
    grid_header, grid_rows = totals_grid({(route["start"], BANKS[route["bank"]]): route for route in updates})

    # The note takes each part by its markers (include with start-after and end-before).
    parts = [
        f".. Generated by scripts/routes.py (make floorplan-routes) from the routed top and the\n"
        f"   RTL of commit {commit}. Do not edit.",
        ".. figures-start\n\n" + "\n".join(f".. |{name}| replace:: {value}" for name, value in figures.items())
        + "\n\n.. figures-end",
        ".. instances-table-start\n\n" + instances + "\n\n.. instances-table-end",
        ".. strips-table-start\n\n" + strip_table + "\n\n.. strips-table-end",
        ".. update-table-start\n\n" + table(["Lane", "Bank", "Bit", "Total (um)", stage_header(updates), "Longest (um)",
                                             "Registers", "Cycles", "Simulated", "Slack (ps)"], update_rows)
        + "\n\n.. update-table-end",
        ".. totals-table-start\n\n" + table(grid_header, grid_rows) + "\n\n.. totals-table-end",
        ".. normal-table-start\n\n" + table(["Lane", "Bit", "Total (um)", stage_header(normals), "Longest (um)",
                                             "Registers", "Cycles", "Slack (ps)"], normal_rows)
        + "\n\n.. normal-table-end",
    ]
    return "\n\n".join(parts) + "\n", figures


def layer_span(layers):
    """M1 to M7 from a run of routing layers, or the layers listed."""
    numbers = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    if len(numbers) == len(layers) and numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"M{numbers[0]}" if len(numbers) == 1 else f"M{numbers[0]} to M{numbers[-1]}"
    return ", ".join(sorted(layers))


def floorplan_text(records):
    """The note's floorplan tables and the sizes that its text quotes."""
    die = [float(value) for value in records["DIE"][0]]
    core = [float(value) for value in records["CORE"][0]]
    blocks = {name: (master, orient, tuple(float(value) for value in box))
              for name, master, orient, *box in records["BLOCK"]}
    missing = [name for name in LANES + [GENERATOR] + BANKS if name not in blocks]
    if missing or not records["CORE"]:
        sys.exit("routes: FAIL, the floorplan tables would be incomplete: " + (", ".join(missing) or "no core area"))

    def corner(x, y):
        return f"({x:.2f}, {y:.2f})"

    def row(name, master, orient, box):
        return [name, master, orient, corner(box[0], box[1]), corner(box[2], box[3]),
                f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"]

    rows = [row(f"``{name}``", f"``{blocks[name][0]}``", blocks[name][1], blocks[name][2]) for name in LANES + [GENERATOR]]
    rows += [row(f"``{name.split('.')[0]}``", blocks[name][0], blocks[name][1], blocks[name][2]) for name in BANKS]
    rows += [row(f"``{name}``", "region", "\\-", tuple(float(value) for value in box)) for name, *box in records["REGION"]]
    keep_outs = {}
    for layer, *box in records["OBSTRUCTION"]:
        keep_outs.setdefault(tuple(float(value) for value in box), []).append(layer)
    blockages = {tuple(float(value) for value in box) for box in records["PLACEMENT_BLOCKAGE"]}
    for box, layers in keep_outs.items():
        rows.append(row("keep-out", layer_span(layers) + (", cells" if box in blockages else ""), "\\-", box))
    rows += [row("keep-out", "cells", "\\-", box) for box in blockages if box not in keep_outs]

    strips = [[f"``{first}``" if first in blocks else first, f"``{second}``" if second in blocks else second, axis,
               f"{width:.2f}"] for first, second, axis, width in channels(blocks)]

    # sizes that the text quotes, from the bank rows, the bank pairs and the keep-out above u_lane2
    banks = [blocks[name][2] for name in BANKS]
    north, south = banks[:4], banks[4:]
    pair_gaps = [banks[index + 1][0] - banks[index][2] for index in (0, 2, 4, 6)]
    lane2 = blocks[LANES[2]][2]
    above_lane2 = [box[1] - lane2[3] for box in keep_outs if box[0] < lane2[2] and box[2] > lane2[0] and box[1] >= lane2[3]]
    if not above_lane2:
        sys.exit(f"routes: FAIL, no keep-out above {LANES[2]}")
    if min(box[1] for box in north) <= max(box[3] for box in south) or min(pair_gaps) <= 0:
        sys.exit("routes: FAIL, the banks no longer stand in a north and a south row of facing pairs")
    width, height = die[2] - die[0], die[3] - die[1]
    figures = {
        "die": f"{width:.3f} x {height:.3f} um",
        "die aspect": f"{max(width, height) / min(width, height):.2f}:1",
        "core margin": span(sorted({f"{margin:.2f}" for margin in (core[0] - die[0], core[1] - die[1],
                                                                   die[2] - core[2], die[3] - core[3])}), " um"),
        "bank row gap": f"{min(box[1] for box in north) - max(box[3] for box in south):.2f} um",
        "bank pair channel": span(sorted({f"{gap:.2f}" for gap in pair_gaps}), " um"),
        "lane2 to keep-out": f"{min(above_lane2):.2f} um",
    }
    instances = table(["Instance", "Master", "Orient", "Lower left", "Upper right", "Size"], rows)
    strip_table = table(["Block", "Block", "Strip runs", "Width (um)"], strips)
    return figures, instances, strip_table


def commit_matches(commit):
    """Fails unless the commit is known and its RTL is the RTL that was simulated here."""
    known = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           cwd=ROOT, capture_output=True, text=True)
    if known.returncode != 0:
        sys.exit(f"routes: FAIL, commit {commit} is not in this repository")
    changed = subprocess.run(["git", "diff", "--name-only", commit, "--", "rtl", "models", "tests/cycles"],
                             cwd=ROOT, capture_output=True, text=True)
    if changed.returncode != 0 or changed.stdout.strip():
        sys.exit(f"routes: FAIL, the RTL simulated here is not that of commit {commit}: "
                 + (" ".join(changed.stdout.split()) or changed.stderr.strip()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build whose routed top and partition views are read")
    parser.add_argument("--level", default="mcg_top", help="the top's make level, whose settings name the partition views")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the top (BUILD/mcg_top/final.def)")
    parser.add_argument("--spef", help="parasitics for the stage slacks (BUILD/mcg_top/final.spef); "
                        "an empty value skips timing")
    parser.add_argument("--lef", nargs="*", help="LEF files in place of the flow's")
    parser.add_argument("--lanes", nargs="+", default=LANES)
    parser.add_argument("--generator", default=GENERATOR)
    parser.add_argument("--bits", type=int, default=64, help="data bits to trace from bit 0")
    parser.add_argument("--cycles", help="probe log of scripts/count_cycles.py to compare with")
    parser.add_argument("--out", default="build/routes")
    parser.add_argument("--log", help="read this trace log instead of running the trace")
    parser.add_argument("--include", help="write the note's tables and figures to this file")
    parser.add_argument("--commit", help="commit of the build, named in the include")
    args = parser.parse_args()
    if args.include and not (args.commit and args.cycles and args.spef != ""):
        sys.exit("routes: FAIL, the include needs --commit, --cycles and the stage slacks")
    if args.commit:
        commit_matches(args.commit)
    build = (ROOT / args.build).resolve()
    if args.def_file is None:
        args.def_file = str(build / "mcg_top" / "final.def")
    if args.spef is None:
        args.spef = str(build / "mcg_top" / "final.spef")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    if args.log:
        text = Path(args.log).read_text()
        if "ROUTES DONE" not in text:
            sys.exit(f"routes: FAIL, the trace log {args.log} stops before its end")
    else:
        text = run_trace(args, make_inputs(build, args.level), out / "routes.log")
    records = parse(text)
    if not records["DIE"]:
        sys.exit("routes: FAIL, the layout gave no die area")
    cycles = simulated_cycles(args.cycles) if args.cycles else None
    summary, failures, routes = report(records, cycles)
    (out / "routes.rst").write_text(summary + "\n")
    print(summary)
    if args.include and not failures:
        text, figures = include_text(records, routes, args.commit)
        Path(args.include).write_text(text)
        for name, value in figures.items():
            print(f"{name}: {value}")
        print("include written:", args.include)
    print("not run: stage slacks" if not args.spef else "stage slacks: SS, extracted parasitics")
    print("not run: comparison with simulated cycles" if cycles is None else "simulated cycles: compared")
    for failure in failures:
        print("FAIL", failure)
    print("routes:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
