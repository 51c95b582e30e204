#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import lefinfo  # noqa: E402
import pin_table  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation names against OpenROAD's
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# where an R0 edge ends up under each orientation
TURN = {
    "R0": {"left": "left", "right": "right", "bottom": "bottom", "top": "top"},
    "R180": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
    "MY": {"left": "right", "right": "left", "bottom": "bottom", "top": "top"},
    "MX": {"left": "left", "right": "right", "bottom": "top", "top": "bottom"},
    "R90": {"left": "bottom", "bottom": "right", "right": "top", "top": "left"},
    "R270": {"left": "top", "top": "right", "right": "bottom", "bottom": "left"},
}

SPEC = {
    "partition_max_layer": "M6",
    "partition_supply_pins": "M6",
    "top_max_layer": "M7",
    "utilisation": 54.0,
    "keepout": 30.0,
    "chains": 4,
    "slvt_share": 35.0,
}


def read_settings(paths):
    """Settings of make files, following their includes, a later line overriding."""
    values = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            included = re.match(r"\s*include\s+(\S+)\s*$", line)
            if included:
                values.update(read_settings([ROOT / included.group(1)]))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                values[match.group(1)] = match.group(2)
    return values


class Layout:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        self.path = path
        text = pathlib.Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s*\+ [^;]*?)?)\s*;", self.section(text, "COMPONENTS"), re.M):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "orient": ORIENT[place.group(3)] if place else None,
            }
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            if not name:
                continue
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\w+)", block)
            self.pins.setdefault(name.group(1), []).append({
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            })
        self.nets = {}
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", self.section(text, "NETS"), re.M):
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.special_layers = set(re.findall(r"\b(M\d|Pad)\b", self.section(text, "SPECIALNETS")))
        self.blockages = re.findall(r"- (LAYER \w+|PLACEMENT)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                    self.section(text, "BLOCKAGES"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def edge(self, point, tolerance=0.5):
        x, y = point
        x1, y1, x2, y2 = self.die
        if abs(x - x1) <= tolerance:
            return "left"
        if abs(x - x2) <= tolerance:
            return "right"
        if abs(y - y1) <= tolerance:
            return "bottom"
        if abs(y - y2) <= tolerance:
            return "top"
        return "inside"


class Checker:
    def __init__(self, level, layout, settings, sizes, macro_pin_sides):
        self.level = level
        self.macro_pin_sides = macro_pin_sides
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.faults = []
        self.lines = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.lines.append(text)

    def box(self, name):
        component = self.layout.components[name]
        width, height = self.sizes[component["master"]][:2]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["at"]
        return x, y, x + width, y + height

    def macros(self, master):
        names = [name for name, item in self.layout.components.items() if item["master"] == master]
        return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])

    def facing(self, name):
        """Edges on which the macro's signal pins lie as placed."""
        component = self.layout.components[name]
        sides = self.macro_pin_sides[component["master"]]
        return {TURN[component["orient"]][side] for side in sides}

    # utilisation of the core by cells, taps and macros
    def utilisation(self):
        margin = float(self.settings["CORE_MARGIN"])
        x1, y1, x2, y2 = self.layout.die
        core = (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)
        used = 0.0
        for name, item in self.layout.components.items():
            size = self.sizes.get(item["master"])
            if size is None:
                self.fault(f"no LEF size for {item['master']} ({name})")
                continue
            if item["at"] is None:
                self.fault(f"{name} is not placed")
            used += size[0] * size[1]
        share = 100 * used / core
        self.note(f"utilisation {share:.1f}% of a {core:.0f} um2 core")
        if "CORE_UTILIZATION" in self.settings:
            target = float(self.settings["CORE_UTILIZATION"])
            if target != SPEC["utilisation"]:
                self.fault(f"settings start at {target}% utilisation, the specification at {SPEC['utilisation']}%")
            # the floorplan is sized at the target; placement repair may add a few points
            if not target - 1.0 <= share <= target + 6.0:
                self.fault(f"utilisation {share:.1f}% is off the starting {target}% by more than the repair allows")

    # SLVT share of the standard cells, taps aside
    def thresholds(self):
        cells = [item["master"] for item in self.layout.components.values()
                 if "_ASAP7_75t_" in item["master"] and not item["master"].startswith("TAPCELL")]
        share = 100 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
        self.note(f"{len(cells)} cells, {share:.1f}% SLVT")
        if share > SPEC["slvt_share"]:
            self.fault(f"SLVT share {share:.1f}% is over the specification's {SPEC['slvt_share']}%")

    # routing and supply layers against the specification
    def layers(self):
        top = self.level == "mcg_top"
        wanted = SPEC["top_max_layer"] if top else SPEC["partition_max_layer"]
        if self.settings.get("MAX_ROUTING_LAYER") != wanted:
            self.fault(f"MAX_ROUTING_LAYER is {self.settings.get('MAX_ROUTING_LAYER')}, the specification {wanted}")
        limit = LAYERS.index(wanted)
        for name, shapes in self.layout.pins.items():
            for shape in shapes:
                if shape["use"] == "SIGNAL" and LAYERS.index(shape["layer"]) > limit:
                    self.fault(f"signal pin {name} on {shape['layer']}, above {wanted}")
        supply_pins = {shape["layer"] for name in ("VDD", "VSS") for shape in self.layout.pins.get(name, [])}
        if top:
            if not {"M8", "M9"} <= self.layout.special_layers:
                self.fault("the top's grid has no straps on M8 and M9")
        else:
            if self.settings.get("PDN_PIN_LAYER") != SPEC["partition_supply_pins"] or supply_pins != {"M6"}:
                self.fault(f"partition supply pins on {sorted(supply_pins)}, the specification M6")
            above = [layer for layer in self.layout.special_layers if LAYERS.index(layer) > limit]
            if above:
                self.fault(f"partition supply wires on {sorted(above)}, above {wanted}")
        self.note(f"signal layers up to {wanted}, supply pins on {sorted(supply_pins)}")

    # signal pins on the edges of the floorplan
    def pin_sides(self, rules):
        for name, shapes in self.layout.pins.items():
            if shapes[0]["use"] != "SIGNAL":
                continue
            for pattern, side, span in rules:
                if re.match(pattern, name):
                    break
            else:
                self.fault(f"pin {name} has no rule")
                continue
            at = shapes[0]["at"]
            if at is None or self.layout.edge(at) != side:
                self.fault(f"pin {name} at {at} is not on the {side} edge")
            elif span and not span[0] <= (at[1] if side in ("left", "right") else at[0]) <= span[1]:
                self.fault(f"pin {name} at {at} is outside {span[0]:.1f} to {span[1]:.1f} um of the {side} edge")
        self.note(f"{len(self.layout.pins)} pins on their edges")

    # fabric pins against the pin table of the routed top
    def pin_order(self, table_path):
        try:
            wanted = pin_table.read_rst(table_path)
            placed = pin_table.read_def(self.layout.path)[2]
        except (OSError, pin_table.PinError) as error:
            self.fault(f"pin order not checked: {error}")
            return
        table = {pin.name: pin for pin in wanted}
        found = {pin.name: pin for pin in placed}
        for name in sorted(set(table) - set(found), key=pin_table.natural_key):
            self.fault(f"pin {name} of the pin table is not in the layout")
        for name in sorted(set(found) - set(table), key=pin_table.natural_key):
            self.fault(f"pin {name} is not in the pin table")

        # Pins stand on the routing tracks of their layer and the floorplan repeats exactly,
        # so offsets must match to the nanometre of the table. Any other offset is another track.
        for name in sorted(set(table) & set(found), key=pin_table.natural_key):
            want, have = table[name], found[name]
            if have.edge != want.edge:
                self.fault(f"pin {name} is on the {have.edge} edge, the pin table has it on the {want.edge} edge")
                continue
            if have.layer != want.layer:
                self.fault(f"pin {name} is on {have.layer}, the pin table has {want.layer}")
            if abs(have.offset - want.offset) > 0.0005:
                self.fault(f"pin {name} lies at {have.offset:.3f} um along the {have.edge} edge, "
                           f"the pin table has {want.offset:.3f} um")
            if abs(have.width - want.width) > 0.0005:
                self.fault(f"pin {name} is {have.width:.3f} um wide, the pin table has {want.width:.3f} um")

        for edge in pin_table.EDGES:
            have = [pin.name for pin in pin_table.along(placed, edge)
                    if pin.name in table and table[pin.name].edge == edge]
            want = [pin.name for pin in wanted
                    if pin.edge == edge and pin.name in found and found[pin.name].edge == edge]
            wrong = [index for index, (one, other) in enumerate(zip(have, want)) if one != other]
            if wrong:
                self.fault(f"the {edge} edge is out of the pin table's order at {len(wrong)} of {len(want)} pins, "
                           f"first {have[wrong[0]]} where the table has {want[wrong[0]]}")
        self.note(f"{len(set(table) & set(found))} fabric pins held to the pin table")

    # every scan flop on exactly one chain from scan_in[i] to scan_out[i]
    def chains(self):
        flops = {name for name, item in self.layout.components.items() if item["master"].startswith("SDFH")}
        plain = [name for name, item in self.layout.components.items() if item["master"].startswith("DFF")]
        if plain:
            self.fault(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        sinks = collections.defaultdict(list)
        drivers = {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                sinks[net].append((inst, pin))
                drivers[(inst, pin)] = net
        pin_net = {(inst, pin): net for net, pins in self.layout.nets.items() for inst, pin in pins}
        self.pin_net_of = lambda inst, pin: pin_net.get((inst, pin))
        port_net = {pin: net for net, pins in self.layout.nets.items() for inst, pin in pins if inst == "PIN"}
        parts = {name for name, item in self.layout.components.items() if item["master"] in ("mcg_lane", "mcg_normgen")}
        chains = int(self.settings.get("SCAN_CHAINS", 0))
        if chains != SPEC["chains"]:
            self.fault(f"SCAN_CHAINS is {chains}, the specification {SPEC['chains']}")
        seen = set()
        lengths = []
        for index in range(chains):
            net = port_net.get(f"scan_in[{index}]")
            end = port_net.get(f"scan_out[{index}]")
            count = 0
            last = None
            hops = 0
            while net is not None and net != end and hops < 10 * len(flops) + 100:
                hops += 1
                step = [(inst, pin) for inst, pin in sinks[net]
                        if (pin == "SI" and inst in flops) or (inst in parts and pin == f"scan_in[{index}]")]
                if not step:
                    # a repair buffer on the chain's wire: follow the one that leads on
                    step = [(inst, pin) for inst, pin in sinks[net]
                            if pin == "A" and re.match(r"(BUF|HB)", self.layout.components.get(inst, {}).get("master", ""))
                            and self.leads_on(pin_net.get((inst, "Y")), sinks, flops, parts, index)]
                if len(step) != 1:
                    break
                inst, pin = step[0]
                if pin == "SI":
                    count += 1
                    last = inst
                    seen.add(inst)
                    net = pin_net.get((inst, "QN"))
                elif pin == "A":
                    net = pin_net.get((inst, "Y"))
                else:
                    net = pin_net.get((inst, f"scan_out[{index}]"))
            if net != end or end is None:
                if count == 0 and not flops - seen:
                    continue
                self.fault(f"chain {index} breaks after {count} flops (at net {net})")
                continue
            lengths.append(count)
            data = pin_net.get((last, "D"))
            if data and any(inst == "PIN" for inst, _ in sinks[data]):
                self.fault(f"chain {index} ends on {last}, whose D comes straight from an input")
        missing = flops - seen
        if lengths and missing:
            self.fault(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        if lengths:
            self.note(f"chains of {lengths} flops")
            if max(lengths) - min(lengths) > max(2, max(lengths) // 50):
                self.fault(f"chains are unbalanced: {lengths}")
        else:
            self.note("chains not stitched yet")

    def leads_on(self, net, sinks, flops, parts, index, depth=30):
        if net is None or depth == 0:
            return False
        for inst, pin in sinks[net]:
            if (pin == "SI" and inst in flops) or (inst in parts and pin == f"scan_in[{index}]") or inst == "PIN":
                return True
            if pin == "A" and re.match(r"(BUF|HB)", self.layout.components.get(inst, {}).get("master", "")):
                if self.leads_on(self.pin_net_of(inst, "Y"), sinks, flops, parts, index, depth - 1):
                    return True
        return False

    def keepout(self):
        x1, y1, x2, y2 = self.layout.die
        size = SPEC["keepout"]
        area = (x2 - size, y2 - size, x2, y2)
        covered = set()
        for kind, bx1, by1, bx2, by2 in self.layout.blockages:
            box = [int(value) / self.layout.dbu for value in (bx1, by1, bx2, by2)]
            if box[0] <= area[0] + 1e-3 and box[1] <= area[1] + 1e-3 and box[2] >= area[2] - 1e-3 and box[3] >= area[3] - 1e-3:
                covered.add(kind.replace("LAYER ", ""))
        wanted = {"PLACEMENT", "M1", "M2", "M3", "M4", "M5", "M6", "M7"}
        if not wanted <= covered:
            self.fault(f"the corner keep-out lacks blockages on {sorted(wanted - covered)}")
        for name, item in self.layout.components.items():
            if item["at"] is None:
                continue
            bx1, by1, bx2, by2 = self.box(name) if item["master"] in self.sizes else (*item["at"], *item["at"])
            if bx1 < area[2] and area[0] < bx2 and by1 < area[3] and area[1] < by2:
                self.fault(f"{name} lies in the corner keep-out")
        for name, shapes in self.layout.pins.items():
            for shape in shapes:
                if shape["at"] and area[0] <= shape["at"][0] <= area[2] and area[1] <= shape["at"][1] <= area[3]:
                    self.fault(f"pin {name} lies in the corner keep-out")
        self.note(f"keep-out {size} x {size} um at the north-east corner")

    def expect(self, name, orientations, sides=None):
        component = self.layout.components[name]
        if component["orient"] not in orientations:
            self.fault(f"{name} is {component['orient']}, expected {' or '.join(orientations)}")
        if sides is not None and self.facing(name) != set(sides):
            self.fault(f"{name} has its pins on {sorted(self.facing(name))}, expected {sorted(sides)}")

    def near(self, value, target, what, tolerance=1.5):
        if abs(value - target) > tolerance:
            self.fault(f"{what}: {value:.2f} um, expected {target:.2f} um")


def lane_rules(check):
    layout = check.layout
    margin = float(check.settings["CORE_MARGIN"])
    arrays = check.macros("fakeram_256x128")
    payoff = check.macros("fakeram7_64x256")
    if len(arrays) != 2 or len(payoff) != 1:
        check.fault(f"lane macros: {arrays} {payoff}")
        return
    # mirrored pair at the west edge, pins facing the shared channel
    west, east = sorted(arrays, key=lambda name: check.box(name)[0])
    check.expect(west, ["MY"], ["right"])
    check.expect(east, ["R0"], ["left"])
    check.near(check.box(west)[0], margin, f"{west} from the west edge")
    channel = check.box(east)[0] - check.box(west)[2]
    check.near(channel, float(check.settings["SRAM_CHANNEL"]), "register channel of the pair", 0.6)
    # payoff array upright on the north edge, pins facing the ports
    check.expect(payoff[0], ["MY"], ["right"])
    check.near(check.box(payoff[0])[3], layout.die[3] - margin, f"{payoff[0]} from the north edge", 0.6)
    check.pin_sides([(r".*", "right", None)])


def normgen_rules(check):
    layout = check.layout
    margin = float(check.settings["CORE_MARGIN"])
    tables = check.macros("fakeram7_128x64")
    if len(tables) != 2:
        check.fault(f"generator macros: {tables}")
        return
    # tables upright on the north edge, pins facing each other
    west, east = sorted(tables, key=lambda name: check.box(name)[0])
    check.expect(west, ["MY"], ["right"])
    check.expect(east, ["R0"], ["left"])
    for name in tables:
        check.near(check.box(name)[3], layout.die[3] - margin, f"{name} from the north edge", 0.6)
    check.near(layout.die[2] - layout.die[0], float(check.settings["DIE_WIDTH"]), "generator width", 0.06)
    check.pin_sides([(r"nrm_(valid|credit)\[[01]\]", "left", None),
                     (r"nrm_(valid|credit)\[[23]\]", "right", None),
                     (r".*", "bottom", None)])


def top_rules(check, pins):
    layout = check.layout
    check.pin_order(pins)
    x1, y1, x2, y2 = layout.die
    width, height = x2 - x1, y2 - y1
    margin = float(check.settings["CORE_MARGIN"])
    check.note(f"die {width:.1f} x {height:.1f} um, {width / height:.2f}:1")
    if not 1.5 <= width / height <= 1.7:
        check.fault(f"die is {width / height:.2f}:1, the specification about 1.6:1")
    # lanes at the corners with their ports toward the centre column
    places = {"u_lane0": ("R0", "left", "top"), "u_lane1": ("MX", "left", "bottom"),
              "u_lane3": ("R180", "right", "bottom"), "u_lane2": ("MY", "right", None)}
    for name, (orientation, side, end) in places.items():
        if name not in layout.components:
            check.fault(f"{name} is missing")
            continue
        check.expect(name, [orientation])
        bx1, by1, bx2, by2 = check.box(name)
        check.near(bx1 - x1 if side == "left" else x2 - bx2, margin, f"{name} from the {side} edge", 1.0)
        if end == "top":
            check.near(y2 - by2, margin, f"{name} from the north edge", 1.0)
        if end == "bottom":
            check.near(by1 - y1, margin, f"{name} from the south edge", 1.0)
    if any(name not in layout.components for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_normgen")):
        check.fault("the partitions are not all in the layout, so the rules that follow from their places "
                    "are not checked")
        return
    keepout = SPEC["keepout"]
    if all(name in layout.components for name in ("u_lane2", "u_lane3")):
        if check.box("u_lane2")[3] > y2 - keepout + 1e-3:
            check.fault("u_lane2 reaches into the corner keep-out")
        if check.box("u_lane2")[1] < check.box("u_lane3")[3]:
            check.fault("u_lane2 overlaps u_lane3")
    # generator and bank ring in the centre column, channels of at most 12 um
    column = (check.box("u_lane0")[2], check.box("u_lane3")[0])
    for name in ["u_normgen"] + check.macros("fakeram_256x64"):
        bx1, by1, bx2, by2 = check.box(name)
        if bx1 < column[0] or bx2 > column[1]:
            check.fault(f"{name} lies outside the centre column")
    for left, right in (("u_lane0", "u_normgen"), ("u_normgen", "u_lane2")):
        gap = check.box(right)[0] - check.box(left)[2]
        if gap > 12.0 + 1e-3:
            check.fault(f"channel between {left} and {right} is {gap:.2f} um, over 12 um")
    banks = check.macros("fakeram_256x64")
    crossbar = sum(check.box(name)[1] for name in banks) / max(len(banks), 1)
    north = [name for name in banks if check.box(name)[1] > crossbar]
    if len(banks) != 8 or len(north) != 4:
        check.fault(f"expected four banks north and four south of the crossbar: {banks}")
    for index, name in enumerate(sorted(north, key=lambda n: check.box(n)[0])
                                 + sorted(set(banks) - set(north), key=lambda n: check.box(n)[0])):
        check.expect(name, ["MY" if index % 2 == 0 else "R0"], ["right" if index % 2 == 0 else "left"])
    # fabric pins between u_lane0 and u_lane1, the rest south in the centre column
    band = (check.box("u_lane1")[3], check.box("u_lane0")[1])
    check.pin_sides([(r"(job_|res_|rst_n$)", "left", band),
                     (r".*", "bottom", column)])
    clock = layout.pins.get("clk", [{}])[0].get("at")
    if clock:
        check.near(clock[0], sum(column) / 2, "clock pin from the centre of the column", 2.0)
    check.keepout()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--pins", default=str(ROOT / "doc/fabric_pins.rst"))
    args = parser.parse_args()

    settings = read_settings([ROOT / "flow/asap7.mk", args.settings])
    platform = lefinfo.platform_dir() / "lef"
    lefs = lefinfo.standard_lefs() + sorted(platform.glob("fakeram*.lef"))
    build = pathlib.Path(args.def_file).resolve().parents[1]
    # a derivative's top places the partitions of its own build folders
    folders = {part: settings.get(f"PARTITION_LEVEL_{part}", part) for part in ("mcg_lane", "mcg_normgen")}
    lefs += [path for path in (build / folders["mcg_lane"] / "mcg_lane.lef", build / folders["mcg_normgen"] / "mcg_normgen.lef")
             if path.is_file()]
    sizes = {}
    for lef in lefs:
        sizes.update(lefinfo.read_sizes([lef]))

    sides = {}
    for lef in lefs:
        for name in lefinfo.read_sizes([lef]):
            if name.startswith("fakeram"):
                sides[name] = lefinfo.pin_sides(lef, name)

    check = Checker(args.level, Layout(args.def_file), settings, sizes, sides)
    if args.level != "mcg_top":
        check.utilisation()
    check.layers()
    check.thresholds()
    if args.level == "mcg_top":
        top_rules(check, args.pins)
    else:
        {"mcg_lane": lane_rules, "mcg_normgen": normgen_rules}[args.level](check)
    check.chains()

    lines = [f"{args.level}: {line}" for line in check.lines]
    lines += [f"{args.level}: FAULT {fault}" for fault in check.faults]
    lines.append(f"{args.level}: floorplan check {'failed' if check.faults else 'passed'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        pathlib.Path(args.report).write_text(text + "\n")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
