#!/usr/bin/env python3
"""Partition port budgets in flat timing, by instance and port group."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = {
    "mcg_lane": [
        ("job words", ("job_valid", "job_ready", "job_last", "job_data")),
        ("normals and credits", ("nrm_valid", "nrm_data", "nrm_credit")),
        ("updates", ("upd_valid", "upd_ready", "upd_data", "upd_pos", "upd_greek")),
        ("status", ("sts_busy", "sts_done", "sts_tag")),
        ("reset", ("rst_n",)),
        ("scan", ("scan_en", "scan_in", "scan_out")),
    ],
    "mcg_normgen": [
        ("lane contexts", ("cfg_valid", "cfg_ready", "cfg_lane", "cfg_addr", "cfg_data")),
        ("table load", ("tbl_valid", "tbl_addr", "tbl_data", "tbl_busy")),
        ("normals and credits", ("nrm_valid", "nrm_data", "nrm_credit")),
        ("reset", ("rst_n",)),
        ("scan", ("scan_en", "scan_in", "scan_out")),
    ],
}
# the two-pipe derivative's partitions keep the ports of their modules
GROUPS.update({f"{module}_p2": groups for module, groups in list(GROUPS.items())})
MODES = ("func", "shift")

# setup at the slow corner, hold at both
CHECKS = (("setup", "SS", "max"), ("hold", "SS", "min"), ("hold", "FF", "min"))

# DEF orientations by their usual names
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class BudgetError(Exception):
    pass


def group_of(level, port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, ports in GROUPS[level]:
        if base in ports:
            return name
    return None


def port_budgets(config, level):
    """Outside share of each direction and mode, (min, max) in ns, from [[timing.port]]."""
    path = config / f"{level}.toml"
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = {}
    for mode in MODES:
        for entry in entries:
            names = entry.get("name", [])
            names = [names] if isinstance(names, str) else names
            if "*" not in names or mode not in entry.get("modes", [mode]):
                continue
            if "input_ns" in entry and "output_ns" in entry:
                budgets[mode] = {"input": tuple(entry["input_ns"]), "output": tuple(entry["output_ns"])}
                break
        if mode not in budgets:
            raise BudgetError(f"{path} has no port budget for mode {mode}")
    return budgets


def orientations(def_path, instances):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(1) in instances:
                    found[match.group(1)] = ORIENTATIONS.get(match.group(3), match.group(3))
    missing = sorted(set(instances) - set(found))
    if missing:
        raise BudgetError(f"{def_path} does not place {', '.join(missing)}")
    return found


def shares(pin, side, budget, head):
    """Slack of the outside and of the inside share of one pin, in ns.

    The session gives the time at the pin from the budget reference and the
    rest of the path. The clock uncertainty is charged to the partition in
    both directions, as its own constraints do."""
    figures = pin[side]
    at_pin = figures["pin_ns"]
    rest = figures["rest_ns"]
    low, high = budget[pin["direction"]]
    period = head["period_ns"]
    if side == "max":
        uncertainty = head["uncertainty_setup_ns"]
        if pin["direction"] == "input":
            outside, inside = at_pin, rest
        else:
            inside, outside = at_pin + uncertainty, rest - uncertainty
        return high - outside, (period - high) - inside, outside, inside
    uncertainty = head["uncertainty_hold_ns"]
    if pin["direction"] == "input":
        return at_pin - low, rest + low, None, None
    return rest + uncertainty - low, at_pin - uncertainty + low, None, None


def check_session(data, expected, budgets, side, faults, pins=None):
    """Figures of every instance and group in one session. Each timed pin's
    share slacks are added to pins, where a list is given."""
    results = {}
    for instance, level in expected.items():
        head = data["instances"].get(instance)
        if head is None:
            faults.append(f"{data['mode']} {data['corner']}: no figures for {instance}")
            continue
        if head["level"] != level:
            faults.append(f"{instance} is {head['level']} in the session, not {level}")
            continue
        budget = budgets[level][data["mode"]]
        groups = {name: {"pins": 0, "timed": 0, "constant": 0, "other": []} for name, _ in GROUPS[level]}
        for pin in head["pins"]:
            if pin["state"] == "clock":
                continue
            name = group_of(level, pin["port"])
            if name is None:
                faults.append(f"{instance}/{pin['port']} is in no port group")
                continue
            group = groups[name]
            group["pins"] += 1
            if pin["state"] == "constant":
                group["constant"] += 1
                continue
            if pin["state"] != "timed" or side not in pin:
                group["other"].append(f"{pin['port']} ({pin['state']})")
                continue
            group["timed"] += 1
            outside_slack, inside_slack, outside, inside = shares(pin, side, budget, head)
            figures = pin[side]
            if pins is not None:
                pins.append({"instance": instance, "level": level, "port": pin["port"], "direction": pin["direction"],
                             "mode": data["mode"], "corner": data["corner"], "side": side,
                             "slack_ns": figures["slack_ns"], "outside_slack_ns": round(outside_slack, 6),
                             "inside_slack_ns": round(inside_slack, 6), "startpoint": figures["startpoint"],
                             "endpoint": figures["endpoint"]})
            for key, value in (("slack", figures["slack_ns"]), ("outside_slack", outside_slack),
                               ("inside_slack", inside_slack)):
                if key not in group or value < group[key][0]:
                    group[key] = (value, pin["port"], figures["startpoint"], figures["endpoint"])
            if outside is not None and ("outside" not in group or outside > group["outside"][0]):
                group["outside"] = (outside, pin["port"], figures["startpoint"], figures["endpoint"])
            if inside is not None and ("inside" not in group or inside > group["inside"][0]):
                group["inside"] = (inside, pin["port"], figures["startpoint"], figures["endpoint"])
            for share, value in (("outside", outside_slack), ("inside", inside_slack)):
                if value < 0:
                    kind = "setup: {} share over" if side == "max" else "hold: {} margin short"
                    faults.append(f"{instance}/{pin['port']} {data['mode']} {data['corner']} "
                                  f"{kind.format(share)} by {-value * 1000:.1f} ps")
        for name, group in groups.items():
            where = f"{instance} {name} in {data['mode']} {data['corner']}"
            if not group["pins"]:
                faults.append(f"{where}: the session has no pin of the group")
            elif not group["timed"] and group["constant"] < group["pins"]:
                faults.append(f"{where}: no pin is timed ({', '.join(group['other'][:4])})")
            elif group["other"]:
                faults.append(f"{where}: {len(group['other'])} pins are not timed ({', '.join(group['other'][:4])})")
        results[instance] = {"level": level, "reference_ns": head["reference_ns"], "groups": groups}
    return results


PIN_FIELDS = ("instance", "level", "port", "direction", "mode", "corner", "side", "slack_ns", "outside_slack_ns",
              "inside_slack_ns", "startpoint", "endpoint")


def write_pins(path, pins, faults):
    """Tab-separated, one line a pin, check and session; faults as comment lines."""
    lines = [f"# fault\t{fault}" for fault in faults]
    lines.append("\t".join(PIN_FIELDS))
    lines += ["\t".join(str(pin[field]) for field in PIN_FIELDS) for pin in pins]
    lines.append(f"# end\t{len(pins)} pins")
    path.write_text("\n".join(lines) + "\n")


def ps(value, sign=True):
    return f"{value * 1000:+.1f}" if sign else f"{value * 1000:.1f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def no_figure(group):
    return "constant" if group["pins"] and group["constant"] == group["pins"] else "none"


def render_hold(results):
    """Least hold margins alone, for sessions that timed only hold."""
    out = ["Port budgets in flat timing, hold only, written by scripts/port_budgets.py.", ""]
    return least_hold(results, out)


def least_hold(results, out):
    for corner in ("SS", "FF"):
        least = {}
        for (mode, session_corner, side), instances in results.items():
            if side != "min" or session_corner != corner:
                continue
            for instance, entry in instances.items():
                for name, group in entry["groups"].items():
                    for share in ("outside_slack", "inside_slack"):
                        if share in group and (share not in least or group[share][0] < least[share][0]):
                            least[share] = (group[share][0], instance, group[share][1], mode)
        for share, (value, instance, port, mode) in sorted(least.items()):
            side = share.split("_")[0]
            out.append(f"Least {side} hold margin at {corner}: {ps(value)} ps ({instance}/{port}, {mode}).")
    out.append("")
    return "\n".join(out)


def render(results, expected, places, budgets, periods):
    out = ["Port budgets in flat timing, written by scripts/port_budgets.py.", ""]
    for level in GROUPS:
        instances = [name for name, owner in expected.items() if owner == level]
        if not instances:
            continue
        labels = [f"{name} ({places[name]})" for name in instances]
        out += [f"{level}: port slack in ps, setup at SS / hold at FF", ""]
        rows = [["Group", "Mode", "Inside", "Outside"] + labels]
        for mode in MODES:
            inputs, outputs = budgets[level][mode]["input"][1], budgets[level][mode]["output"][1]
            outside = ps(inputs, False) if inputs == outputs else f"{ps(inputs, False)}/{ps(outputs, False)}"
            inside = ps(periods[mode] - inputs, False) if inputs == outputs else \
                f"{ps(periods[mode] - inputs, False)}/{ps(periods[mode] - outputs, False)}"
            for name, _ in GROUPS[level]:
                row = [name, mode, inside, outside]
                for instance in instances:
                    setup = results[(mode, "SS", "max")][instance]["groups"][name]
                    hold = results[(mode, "FF", "min")][instance]["groups"][name]
                    if "slack" in setup and "slack" in hold:
                        row.append(f"{ps(setup['slack'][0])} / {ps(hold['slack'][0])}")
                    else:
                        row.append(no_figure(setup))
                rows.append(row)
        out += [table(rows), ""]

        out += [f"{level}: largest outside / inside part of a path at SS in ps", ""]
        rows = [["Group", "Mode"] + labels]
        for mode in MODES:
            for name, _ in GROUPS[level]:
                row = [name, mode]
                for instance in instances:
                    group = results[(mode, "SS", "max")][instance]["groups"][name]
                    if "outside" in group:
                        row.append(f"{ps(group['outside'][0], False)} / {ps(group['inside'][0], False)}")
                    else:
                        row.append(no_figure(group))
                rows.append(row)
        out += [table(rows), ""]
    return least_hold(results, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", type=Path, required=True, help="folder with MODE_CORNER/budgets.json")
    parser.add_argument("--config", type=Path, default=Path("signoff"), help="folder of the partitions' sign-off configurations")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the top's placed or routed DEF")
    parser.add_argument("--instances", nargs="+", required=True, help="INSTANCE:LEVEL of every partition")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--pins", type=Path, help="every timed pin's share slacks as a table, for a hold fix to query")
    parser.add_argument("--hold-only", action="store_true", help="the sessions timed hold alone")
    args = parser.parse_args()
    checks = [check for check in CHECKS if check[0] == "hold"] if args.hold_only else CHECKS

    faults = []
    try:
        expected = dict(pair.split(":", 1) for pair in args.instances)
        unknown = sorted(set(expected.values()) - set(GROUPS))
        if unknown:
            raise BudgetError(f"no port groups for {', '.join(unknown)}")
        budgets = {level: port_budgets(args.config, level) for level in set(expected.values())}
        places = orientations(args.def_path, expected)
        results = {}
        periods = {}
        pins = []
        for _, corner, side in checks:
            for mode in MODES:
                path = args.sessions / f"{mode}_{corner}" / "budgets.json"
                if not path.is_file():
                    raise BudgetError(f"{path} is missing, so the {mode} {corner} session did not finish")
                data = json.loads(path.read_text())
                if (data.get("mode"), data.get("corner")) != (mode, corner):
                    raise BudgetError(f"{path} holds {data.get('mode')} {data.get('corner')}")
                if side not in data.get("sides", ["max", "min"]):
                    raise BudgetError(f"{path} has no {side} figures: its session timed {', '.join(data['sides'])}")
                faults += [f"{mode} {corner}: {fault}" for fault in data.get("faults", [])]
                results[(mode, corner, side)] = check_session(data, expected, budgets, side, faults, pins)
                for head in data["instances"].values():
                    if periods.setdefault(mode, head["period_ns"]) != head["period_ns"]:
                        raise BudgetError(f"{mode} {corner}: the instances' clocks differ in period")
    except (BudgetError, OSError, KeyError, ValueError) as error:
        print(f"port budgets: {error}")
        print("PORT BUDGETS FAIL")
        return 1

    text = render_hold(results) if args.hold_only else render(results, expected, places, budgets, periods)
    print(text)
    if args.out:
        args.out.write_text(text)
    if args.json:
        figures = {f"{mode}/{corner}/{side}": {instance: {name: {key: value for key, value in group.items() if key != "other"}
                                                           for name, group in entry["groups"].items()}
                                                for instance, entry in instances.items()}
                   for (mode, corner, side), instances in results.items()}
        args.json.write_text(json.dumps({"orientations": places, "faults": faults, "figures": figures}, indent=1))
    if args.pins:
        write_pins(args.pins, pins, faults)
    for fault in faults:
        print(f"port budgets: {fault}")
    print("PORT BUDGETS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
