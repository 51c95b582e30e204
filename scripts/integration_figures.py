#!/usr/bin/env python3
"""Figures for the chip team, from one sign-off run, as reStructuredText tables."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
RAILS = ["VDD", "VSS"]
KEEPOUT_LAYERS = [f"M{number}" for number in range(1, 8)]

# sign-off levels of each product: top, lane, generator
VARIANTS = {
    "1.x": ["mcg_top", "mcg_lane", "mcg_normgen"],
    "p2": ["mcg_top_p2", "mcg_lane_p2", "mcg_normgen_p2"],
}


def select(variant):
    """Level names of one product. The derivative's levels build the 1.x modules,
    and its generator is the 1.x layout, in the 1.x build folder."""
    global VARIANT, TOP, PARTITIONS, LEVELS, NAMES, LEVEL_OF, BUILD_DIR
    VARIANT = variant
    TOP, lane, generator = VARIANTS[variant]
    PARTITIONS = [lane, generator]
    LEVELS = [TOP] + PARTITIONS
    NAMES = {TOP: "top", lane: "lane", generator: "generator"}
    LEVEL_OF = {module(level): level for level in LEVELS}
    BUILD_DIR = {level: level for level in LEVELS}
    BUILD_DIR[generator] = module(generator)


def module(level):
    return level.removesuffix("_p2")


select("1.x")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def load_json(path):
    try:
        return json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON ({error})")


def figure(table, key, where):
    if key not in table or table[key] is None:
        raise Missing(f"{where} has no figure {key}")
    return table[key]


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"{where}: no line matches '{pattern}'")
    return found


def table(header, rows):
    """A simple reStructuredText table, every column as wide as its widest cell."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def ps(value_ns):
    return f"{1000 * value_ns:.1f}"


# sign-off reports

FIGURES = ["power_mw", "workload_ns", "die_width_um", "die_height_um", "placed_cells", "ir_drop_pct",
           "setup_slack_func_SS_ns"] + [f"hold_slack_{mode}_{corner}_ns" for mode in ("func", "shift") for corner in CORNERS]


def reports(build):
    found = {}
    for level in LEVELS:
        path = build / "signoff" / level / "report.json"
        report = load_json(path)
        for key in FIGURES:
            figure(figure(report, "figures", path), key, path)
        items = figure(figure(figure(report, "checks", path), "power", path), "items", path)
        total = [item["text"] for item in items if item.get("name") == "total"]
        if not total:
            raise Missing(f"{path} has no total of the power check")
        corner = match(r"corner (\w+)$", total[0], f"{path} (power total)").group(1)
        run = match(r"on the run (\S+),", total[0], f"{path} (power total)").group(1)
        found[level] = {"verdict": figure(report, "verdict", path), "figures": figure(report, "figures", path),
                        "path": path, "power_corner": corner, "power_run": run}
    return found


def ir_logs(build, level):
    """Total power, supply and worst drop of each rail from the sign-off's IR runs."""
    rails = {}
    for rail in RAILS:
        path = build / "signoff" / level / "ir" / f"{rail}.log"
        text = read(path)
        rails[rail] = {
            "power_w": float(match(r"^Total power\s*:\s*(\S+) W$", text, path).group(1)),
            "supply_v": float(match(r"^Supply voltage\s*:\s*(\S+) V$", text, path).group(1)),
            "drop_v": float(match(r"^Worstcase IR drop\s*:\s*(\S+) V$", text, path).group(1)),
            "drop_pct": float(match(r"^Percentage drop\s*:\s*(\S+) %$", text, path).group(1)),
        }
    return rails


# clock

def clock_rows(clock_report, path):
    if figure(clock_report, "verdict", path) != "PASS":
        raise Missing(f"{path} gives the verdict {clock_report['verdict']}")
    levels = figure(clock_report, "levels", path)
    rows = []
    spans = {corner: [] for corner in CORNERS}

    def add(label, count, entries):
        row = [label, f"{count:,}"]
        for corner in CORNERS:
            low, high = entries[corner]
            spans[corner] += [low, high]
            row += [ps(low), ps(high)]
        rows.append(row)

    sessions = {}
    for level in LEVELS:
        for corner in CORNERS:
            sessions[level, corner] = figure(levels, f"{level}_{corner}", path)
            if "macros" not in sessions[level, corner]:
                raise Missing(f"{path} has no macro arrivals for {level} at {corner}; "
                              f"run make clock-report on this build")

    for clock, label in [("clk", "top flops on ``clk``"), ("axi_clk", "top flops on the AXI clock")]:
        entries = {}
        for corner in CORNERS:
            row = figure(sessions[TOP, corner]["clocks"], clock, f"{path} ({TOP} at {corner})")
            entries[corner] = (row["min_ns"], row["max_ns"])
        add(label, row["registers"], entries)
    entries = {}
    for corner in CORNERS:
        row = figure(sessions[TOP, corner]["macros"], "clk", f"{path} ({TOP} macros at {corner})")
        entries[corner] = (row["min_ns"], row["max_ns"])
    add("top SRAMs (``g_bank``)", row["macros"], entries)

    trees = figure(clock_report, "trees", path)
    instances = list(figure(sessions[TOP, "SS"], "partitions", path))
    if not instances:
        raise Missing(f"{path} names no partition of {TOP}")
    for instance in instances:
        cell = sessions[TOP, "SS"]["partitions"][instance]["cell"]
        if cell not in LEVEL_OF:
            raise Missing(f"{path}: {instance} is a {cell}, which is no level of this product")
        level = LEVEL_OF[cell]
        own = {corner: [tree for tree in trees if tree["instance"] == instance and tree["corner"] == corner]
               for corner in CORNERS}
        for corner in CORNERS:
            if len(own[corner]) != 1:
                raise Missing(f"{path} has no tree of {instance} at {corner}")
        for kind, low, high, count in [("flops", "min_ns", "max_ns", None), ("SRAMs", "macro_min_ns", "macro_max_ns", None)]:
            entries = {}
            for corner in CORNERS:
                tree = own[corner][0]
                entries[corner] = (figure(tree, low, f"{path} ({instance} at {corner})"),
                                   figure(tree, high, f"{path} ({instance} at {corner})"))
            if kind == "flops":
                count = sessions[level, "SS"]["clocks"]["clk"]["registers"]
            else:
                count = figure(sessions[level, "SS"]["macros"], "clk", f"{path} ({level} macros)")["macros"]
            add(f"``{instance}`` {kind}", count, entries)

    every = ["every sink", ""]
    for corner in CORNERS:
        every += [ps(min(spans[corner])), ps(max(spans[corner]))]
    rows.append(every)
    return rows


# scan

def stitch_lengths(build, level):
    path = build / BUILD_DIR[level] / "6_scan_stitch.log"
    lengths = {}
    for line in read(path).splitlines():
        found = re.match(r"scan chain (\d+): (\d+) flops$", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise Missing(f"{path}: no complete set of 'scan chain N: M flops' lines")
    return lengths


def scan_route(build):
    path = build / "scan" / f"{TOP}.final" / "report.txt"
    lines = read(path).splitlines()
    if "scan shift: PASS" not in lines:
        raise Missing(f"{path} does not end in 'scan shift: PASS'")
    start = [index for index, line in enumerate(lines) if line.split()[:2] == ["chain", "flops"]]
    if not start:
        raise Missing(f"{path} has no chain table")
    chains = []
    for line in lines[start[0] + 1:]:
        if not line.strip():
            break
        found = re.match(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(.*)$", line)
        if not found:
            raise Missing(f"{path}: unparsed chain line '{line}'")
        route = []
        for step in found.group(6).split():
            part = re.match(r"(\w+)\((\d+)\)$", step)
            if not part:
                raise Missing(f"{path}: unparsed route step '{step}'")
            route.append((part.group(1), int(part.group(2))))
        chains.append({"chain": int(found.group(1)), "flops": int(found.group(2)), "polarity": found.group(5),
                       "route": route})
    if not chains:
        raise Missing(f"{path} lists no chain")
    return chains


def top_layout(build):
    """Pins and blockages of the DEF that the top was signed off on: from release
    1.1 the hold ECO's."""
    path = build / "signoff" / TOP / "layout" / "final.def"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    pins = set()
    blockages = []
    units = None
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("PINS ", "BLOCKAGES ")):
                section = line.split()[0]
            elif line.startswith("END BLOCKAGES"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    pins.add(found.group(1))
            elif section == "BLOCKAGES":
                found = re.match(r"\s*- (LAYER (\S+)|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not found:
                    raise Missing(f"{path}: unparsed blockage line '{line.strip()}'")
                corners = tuple(int(found.group(index)) / units for index in range(3, 7))
                blockages.append((found.group(2) or "placement", corners))
    if not pins:
        raise Missing(f"{path} has no PINS section")
    if units is None:
        raise Missing(f"{path} has no UNITS line")
    return pins, blockages, path


def keepout_row(blockages, die, path):
    """The corner keep-out as the floorplan settings size it, found in the DEF on
    every layer that it must clear and for placement."""
    settings = ROOT / "flow" / "mcg_top.mk"
    size = float(match(r"^export KEEPOUT_SIZE = ([\d.]+)$", read(settings), settings).group(1))
    wanted = (round(die[0] - size, 3), round(die[1] - size, 3), die[0], die[1])
    found = {kind: corners for kind, corners in blockages
             if all(abs(value - goal) < 1e-3 for value, goal in zip(corners, wanted))}
    missing = [kind for kind in KEEPOUT_LAYERS + ["placement"] if kind not in found]
    if missing:
        raise Missing(f"{path} has no {size:g} um keep-out at the northeast corner on {', '.join(missing)}")
    x1, y1, x2, y2 = wanted
    return ["corner keep-out", f"{size:g} x {size:g} um, northeast",
            f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um, no cells and no wires on M1 to M7"]


def scan_rows(build, instances, pins):
    own = {level: stitch_lengths(build, level) for level in LEVELS}
    chains = scan_route(build)
    rows = []
    for chain in chains:
        number = chain["chain"]
        for port in (f"scan_in[{number}]", f"scan_out[{number}]"):
            if port not in pins:
                raise Missing(f"the top's DEF has no pin {port}")
        total = 0
        for name, count in chain["route"]:
            level = TOP if name == module(TOP) else instances.get(name)
            if level is None:
                raise Missing(f"scan route of chain {number} names {name}, which is no level or partition")
            if own[level].get(number) != count:
                raise Missing(f"chain {number}: {name} holds {count} flops in the shift report but "
                              f"{own[level].get(number)} in the stitch log of {level}")
            total += count
        if total != chain["flops"]:
            raise Missing(f"chain {number}: its route adds to {total} flops, not {chain['flops']}")
        route = ", ".join("top" if name == module(TOP) else f"``{name}``" for name, _ in chain["route"])
        rows.append([f"``scan_in[{number}]``", f"``scan_out[{number}]``", f"{chain['flops']:,}",
                     chain["polarity"], route])
    lengths = []
    for level in LEVELS:
        chain_lengths = [own[level][number] for number in sorted(own[level])]
        lengths.append([f"``{level}``"] + [f"{length:,}" for length in chain_lengths] + [f"{sum(chain_lengths):,}"])
    return rows, lengths, max(len(own[level]) for level in LEVELS)


# bumps

def bump_rows(bumps_path, die, rails_ir):
    text = read(bumps_path)
    header = match(r"^# (\d+) x (\d+) bump sites on a ([\d.]+) um pitch, (\d+) VDD and (\d+) VSS, "
                   r"die ([\d.]+) x ([\d.]+) um\.$", text, bumps_path)
    pad = float(match(r"^# Each ([\d.]+) um pad feeds", text, bumps_path).group(1))
    columns, rows, pitch = int(header.group(1)), int(header.group(2)), float(header.group(3))
    counts = {"VDD": int(header.group(4)), "VSS": int(header.group(5))}
    width, height = float(header.group(6)), float(header.group(7))
    if abs(width - die[0]) > 1e-3 or abs(height - die[1]) > 1e-3:
        raise Missing(f"{bumps_path} was made for a die of {width} x {height} um, "
                      f"not the signed-off {die[0]} x {die[1]} um")
    try:
        sources = tomllib.loads(text)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Missing(f"{bumps_path}: no power.sources ({error})")

    # Every feed point must lie under a pad of its own rail, VDD at the
    # south-west site and the rails alternating in both directions.
    first_x = (width - (columns - 1) * pitch) / 2
    first_y = (height - (rows - 1) * pitch) / 2
    sites = {rail: set() for rail in RAILS}
    points = {}
    layers = set()
    for rail in RAILS:
        points[rail] = len(figure(sources, rail, bumps_path))
        for layer, x, y in sources[rail]:
            layers.add(layer)
            column = round((x - first_x) / pitch)
            row = round((y - first_y) / pitch)
            inside = abs(x - first_x - column * pitch) <= pad / 2 + 1e-6 and abs(y - first_y - row * pitch) <= pad / 2 + 1e-6
            wanted = "VDD" if (column + row) % 2 == 0 else "VSS"
            if not (0 <= column < columns and 0 <= row < rows and inside and wanted == rail):
                raise Missing(f"{bumps_path}: the {rail} point ({x}, {y}) is under no {rail} pad of the pattern")
            sites[rail].add((column, row))
        if len(sites[rail]) != counts[rail]:
            raise Missing(f"{bumps_path}: {len(sites[rail])} {rail} pads are fed, not {counts[rail]}")

    supply = rails_ir["VDD"]["supply_v"]
    current = {rail: rails_ir[rail]["power_w"] / supply for rail in RAILS}
    table_rows = [
        ["sites", f"{columns} x {rows} on a {pitch:g} um pitch, pads {pad:g} x {pad:g} um on {'/'.join(sorted(layers))}"],
        ["first site (south-west)", f"({first_x:.3f}, {first_y:.3f}) um, VDD; the rails alternate along rows and columns"],
    ]
    for rail in RAILS:
        table_rows.append([f"{rail} pads", f"{counts[rail]}, fed at {points[rail]} points of the grid"])
    for rail in RAILS:
        table_rows.append([f"{rail} current", f"{1000 * current[rail]:.1f} mA in all, "
                           f"{1000 * current[rail] / counts[rail]:.2f} mA a pad on average"])
    return table_rows, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--clock-report", help="clock report of that run's databases (default BUILD/checks/clock_report.json)")
    parser.add_argument("--clock-commit", help="commit of the clock check, where the clock report was rerun")
    parser.add_argument("--variant", choices=list(VARIANTS), default="1.x", help="product whose levels to read")
    parser.add_argument("--checks", help="folder of the own checks (default BUILD/checks, BUILD/checks_p2 for the derivative)")
    parser.add_argument("--bumps", help="power sources of the top (default signoff/TOP.bumps.toml)")
    parser.add_argument("--out", help="page to write (default doc/integration_figures.rst, _p2 for the derivative)")
    args = parser.parse_args()
    select(args.variant)
    build = Path(args.build)
    bumps_path = Path(args.bumps) if args.bumps else ROOT / "signoff" / f"{TOP}.bumps.toml"
    suffix = "" if VARIANT == "1.x" else f"_{VARIANT}"
    out_path = Path(args.out) if args.out else ROOT / "doc" / f"integration_figures{suffix}.rst"
    if args.clock_report and not args.clock_commit:
        parser.error("--clock-report needs --clock-commit, so the page can name the run")

    try:
        signoff = reports(build)
        top = signoff[TOP]["figures"]
        where = {level: signoff[level]["path"] for level in LEVELS}
        checks = Path(args.checks) if args.checks else build / ("checks" if VARIANT == "1.x" else f"checks_{VARIANT}")
        ir_sum = load_json(checks / "ir_sum.json")
        limits = {level: tomllib.loads(read(ROOT / "signoff" / f"{level}.limits.toml")) for level in LEVELS}
        clock_path = Path(args.clock_report) if args.clock_report else checks / "clock_report.json"
        clock_report = load_json(clock_path)
        instances = {}
        for name, entry in figure(figure(clock_report, "levels", clock_path), f"{TOP}_SS", clock_path)["partitions"].items():
            if entry["cell"] not in LEVEL_OF:
                raise Missing(f"{clock_path}: {name} is a {entry['cell']}, which is no level of this product")
            instances[name] = LEVEL_OF[entry["cell"]]

        # clock
        clock = clock_rows(clock_report, clock_path)

        # scan
        pins, blockages, top_def = top_layout(build)
        chains, lengths, chain_count = scan_rows(build, instances, pins)

        # bumps and rails
        rails_ir = ir_logs(build, TOP)
        die = (figure(top, "die_width_um", where[TOP]), figure(top, "die_height_um", where[TOP]))
        bumps, supply = bump_rows(bumps_path, die, rails_ir)
        spec_pct = figure(ir_sum, "limit_pct", checks / "ir_sum.json")
        ir_rows = []
        for rail in RAILS:
            entry = figure(figure(ir_sum, "rails", checks / "ir_sum.json"), rail, checks / "ir_sum.json")
            if entry.get("partition") not in PARTITIONS:
                raise Missing(f"{checks / 'ir_sum.json'} sums {rail} with {entry.get('partition')}, no partition of {TOP}")
            top_pct = figure(entry, "top_pct", checks / "ir_sum.json")
            partition_pct = figure(entry, "partition_pct", checks / "ir_sum.json")
            total_pct = figure(entry, "total_pct", checks / "ir_sum.json")
            share = spec_pct - total_pct
            ir_rows.append([rail, f"{spec_pct:.2f} % ({1000 * spec_pct / 100 * supply:.1f} mV)",
                            f"{top_pct:.2f} %", f"{partition_pct:.2f} % (``{entry['partition']}``)",
                            f"{total_pct:.2f} % ({1000 * total_pct / 100 * supply:.1f} mV)",
                            f"{share:.2f} % ({1000 * share / 100 * supply:.1f} mV)"])

        # power
        counts = {level: list(instances.values()).count(level) for level in PARTITIONS}
        power = {level: figure(signoff[level]["figures"], "power_mw", where[level]) for level in LEVELS}
        workload = figure(top, "workload_ns", where[TOP])
        power_rows = []
        for level in PARTITIONS:
            # a partition's own bench loads it as the system workload does, in a run of that name
            if signoff[level]["power_run"] != signoff[TOP]["power_run"]:
                raise Missing(f"{where[level]} ran another workload than the top")
            power_rows.append([f"``{level}``", counts[level], f"{power[level]:.2f}",
                               f"{counts[level] * power[level]:.2f}"])
        own = power[TOP] - sum(counts[level] * power[level] for level in PARTITIONS)
        power_rows.append(["top's own cells and SRAMs", 1, f"{own:.2f}", f"{own:.2f}"])
        power_rows.append([f"``{TOP}`` in all", "", "", f"{power[TOP]:.2f}"])

        # measured figures
        def outline(level):
            figures = signoff[level]["figures"]
            return (f"{figure(figures, 'die_width_um', where[level]):.1f} x "
                    f"{figure(figures, 'die_height_um', where[level]):.1f} um")

        placed = figure(top, "placed_cells", where[TOP]) + sum(
            counts[level] * figure(signoff[level]["figures"], "placed_cells", where[level]) for level in PARTITIONS)
        setup = {level: figure(signoff[level]["figures"], "setup_slack_func_SS_ns", where[level]) for level in LEVELS}
        hold = {level: min(figure(signoff[level]["figures"], f"hold_slack_{mode}_{corner}_ns", where[level])
                           for mode in ("func", "shift") for corner in CORNERS) for level in LEVELS}
        ir_limit = {level: figure(figure(limits[level], "limits", f"{level}.limits.toml"), "ir_drop_pct",
                                  f"{level}.limits.toml") for level in LEVELS}
        ir_drop = {level: figure(signoff[level]["figures"], "ir_drop_pct", where[level]) for level in LEVELS}
        by_level = lambda values, form: ", ".join(form(values[level]) + f" ({NAMES[level]})" for level in LEVELS)
        if VARIANT == "1.x":
            outlines = [["top outline", "400 x 250 um", outline(TOP)],
                        ["lane outline", "152 x 105 um", outline(PARTITIONS[0])]]
        else:
            # The derivative's outlines are held to the area goals of its RTL freeze.
            def area_row(label, level):
                goals = [goal for goal in limits[level].get("goal", []) if goal.get("figure") == "die_area_um2"]
                if len(goals) != 1 or "max" not in goals[0]:
                    raise Missing(f"{level}.limits.toml has no single die_area_um2 goal")
                area = figure(signoff[level]["figures"], "die_area_um2", where[level])
                return [label, f"{goals[0]['max']:,} um2 at most", f"{outline(level)}, {area:,.0f} um2"]
            outlines = [area_row("top outline", TOP), area_row("lane outline", PARTITIONS[0]),
                        keepout_row(blockages, die, top_def)]
        measured = [
            ["sign-off verdict", "PASS at every level", by_level({l: signoff[l]["verdict"] for l in LEVELS}, str)],
            *outlines,
            ["placed cells, every instance", "126,000", f"{placed:,}"],
            ["setup WNS at SS", "0 ps or better", by_level(setup, lambda value: f"{1000 * value:+.1f} ps")],
            ["hold WNS at SS and FF", "0 ps or better", by_level(hold, lambda value: f"{1000 * value:+.1f} ps")],
            ["static IR drop, worst rail", by_level(ir_limit, lambda value: f"{value:.1f} %"),
             by_level(ir_drop, lambda value: f"{value:.2f} %")],
            ["power on the workload", "\\-", f"{power[TOP]:.1f} mW"],
        ]
    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    source = f"the sign-off run of commit {args.commit}"
    if args.clock_commit:
        source += f", with the clock check of commit {args.clock_commit} rerun on that run's databases"
    product = "" if VARIANT == "1.x" else " of the two-pipe derivative"
    out = [
        f".. Generated by scripts/integration_figures.py from {source}: do not edit.",
        "",
        f"These figures{product} come from {source}.",
        "",
        ".. rubric:: Clock insertion delay from the ``clk`` pin (ps)",
        "",
        table(["Sinks", "Count", "SS min", "SS max", "FF min", "FF max"], clock),
        ".. rubric:: Scan chains of the top",
        "",
        table(["In", "Out", "Flops", "Polarity", "Route, in shift order"], chains),
        ".. rubric:: Chain lengths of each level, as stitched",
        "",
        table(["Level"] + [f"Chain {number}" for number in range(chain_count)] + ["Flops"], lengths),
        ".. rubric:: Power bumps and rail currents",
        "",
        table(["Item", "Value"], bumps),
        ".. rubric:: Static IR drop per rail",
        "",
        table(["Rail", "Specification", "Top", "Worst partition", "Block", "Left for the chip"], ir_rows),
        f".. rubric:: Power on the workload ({workload / 1000:.1f} us at {signoff[TOP]['power_corner']})",
        "",
        table(["Level", "Instances", "Each (mW)", "All (mW)"], power_rows),
        ".. rubric:: Measured figures",
        "",
        table(["Figure", "Plan", "Routed"], measured),
    ]
    out_path.write_text("\n".join(out).rstrip() + "\n")
    print(f"integration_figures: wrote {out_path} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
