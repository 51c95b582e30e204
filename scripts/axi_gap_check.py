#!/usr/bin/env python3
"""Core registers that the AXI side samples, from a synthesized top netlist.

Every register on axi_clk is traced back through the logic to the registers
and ports it samples. A register on a clock other than axi_clk must run on the
gap clock (clk gated by the inverted axi_clk_en), which never rises with
axi_clk. The list is compared with the table in the specification.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# cell views
def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        raise CheckError("unclosed group in a Liberty file")
    return index


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        index = group_end(text, start)
        body = text[start:index]
        pins = {}
        clocks = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r"direction\s*:\s*\"?(input|output|inout|internal)\"?", pin_body)
            if not direction:
                raise CheckError(f"{path}: pin {pin.group(1)} of {name} has no direction")
            if direction.group(1) == "internal":
                continue
            pins[pin.group(1)] = direction.group(1)
            if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                clocks.add(pin.group(1))
        kind = "logic"
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
            kind = "register"
        cells[name] = {"pins": pins, "kind": kind, "clocks": clocks}
    if not cells:
        raise CheckError(f"{path}: no cells read")
    return cells


def read_lef(path):
    cells = {}
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"pins": {}, "kind": "block", "clocks": set()}
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin:
                cells[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not cells:
        raise CheckError(f"{path}: no macros read")
    return cells


# netlist
def split_nets(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unreadable concatenation {expression}")
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        nets = []
        for part in parts:
            nets.extend(split_nets(part, widths))
        return nets
    constant = re.fullmatch(r"(\d+)'[hbd]([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        return ["<const>"] * int(constant.group(1))
    if expression.startswith("\\"):
        return [expression.split()[0]]
    ranged = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]", expression)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", expression)
    if plain:
        width = widths.get(expression)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]
    raise CheckError(f"unreadable net {expression}")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(2)
    widths = {}
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout", "wire"):
            declared = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if not declared:
                raise CheckError(f"unparsed declaration: {statement[:80]}")
            for name in declared.group(5).split(","):
                name = name.strip()
                if declared.group(2):
                    widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            sides = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not sides:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            assigns.append((sides.group(1), sides.group(2)))
            continue
        cell = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", statement, flags=re.S)
        if not cell:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell.group(3)):
            connections[pin.group(1)] = pin.group(2)
        instances.append((cell.group(1), cell.group(2).rstrip(), connections))
    return ports, widths, instances, assigns


class Netlist:
    def __init__(self, path, top, cells):
        ports, widths, instances, assigns = read_netlist(path, top)
        self.driver = {}
        self.instances = {}
        self.port_bits = set()
        for name, direction in ports.items():
            for net in split_nets(name, widths):
                if direction == "input":
                    self.driver[net] = ("port", name)
                    self.port_bits.add(net)
        for left, right in assigns:
            targets = split_nets(left, widths)
            sources = split_nets(right, widths)
            if len(targets) != len(sources):
                raise CheckError(f"assign of unequal widths: {left} = {right}")
            for target, source in zip(targets, sources):
                self.driver[target] = ("net", source)
        missing = set()
        for cell_name, instance, connections in instances:
            view = cells.get(cell_name)
            if view is None:
                missing.add(cell_name)
                continue
            inputs = {}
            for pin, expression in connections.items():
                direction = view["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{instance}: {cell_name} has no pin {pin}")
                nets = split_nets(expression, widths)
                if direction == "output":
                    for index, net in enumerate(nets):
                        self.driver[net] = ("cell", instance, pin, index)
                else:
                    inputs[pin] = nets
            self.instances[instance] = (cell_name, view, inputs)
        if missing:
            raise CheckError("no view for cells " + ", ".join(sorted(missing)))

    def source(self, net):
        seen = set()
        while True:
            if net == "<const>":
                return ("const",)
            if net in seen:
                raise CheckError(f"assign loop at {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise CheckError(f"net {net} has no driver")
            if driver[0] != "net":
                return driver
            net = driver[1]

    # clock root of a pin, through buffers and inverters
    def clock_root(self, nets):
        if len(nets) != 1:
            raise CheckError("a clock pin takes one net")
        net = nets[0]
        while True:
            driver = self.source(net)
            if driver[0] != "cell":
                return driver
            cell_name, view, inputs = self.instances[driver[1]]
            if view["kind"] == "logic" and len(inputs) == 1:
                net = next(iter(inputs.values()))[0]
                continue
            return driver

    # port behind a gate's enable, with its inversions
    def enable_root(self, nets):
        net = nets[0]
        inversions = 0
        while True:
            driver = self.source(net)
            if driver[0] == "port":
                return driver[1], inversions
            if driver[0] != "cell":
                return None, inversions
            cell_name, view, inputs = self.instances[driver[1]]
            if view["kind"] == "logic" and len(inputs) == 1:
                inversions += cell_name.startswith("INV")
                net = next(iter(inputs.values()))[0]
                continue
            return None, inversions


def register_name(instance):
    name = instance.lstrip("\\")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def check(netlist, clock_port, phase_port):
    gates = {"axi": [], "gap": []}
    for instance, (cell_name, view, inputs) in netlist.instances.items():
        if view["kind"] != "gate":
            continue
        enable = [pin for pin in inputs if pin not in view["clocks"] and pin in ("ENA", "E", "EN", "GATE")]
        if len(enable) != 1:
            raise CheckError(f"{instance}: no single enable pin on {cell_name}")
        port, inversions = netlist.enable_root(inputs[enable[0]])
        if port == phase_port:
            gates["axi" if inversions % 2 == 0 else "gap"].append(instance)
    for kind, found in gates.items():
        if len(found) != 1:
            raise CheckError(f"expected one {kind} clock gate on {phase_port}, found {len(found)}")
    axi_gate, gap_gate = gates["axi"][0], gates["gap"][0]

    domain = {}
    for instance, (cell_name, view, inputs) in netlist.instances.items():
        if view["kind"] != "register":
            continue
        clock_pins = [pin for pin in inputs if pin in view["clocks"]]
        if len(clock_pins) != 1:
            raise CheckError(f"{instance}: {cell_name} has no single clock pin")
        root = netlist.clock_root(inputs[clock_pins[0]])
        if root[0] == "cell" and root[1] == axi_gate:
            domain[instance] = "axi"
        elif root[0] == "cell" and root[1] == gap_gate:
            domain[instance] = "gap"
        elif root[0] == "port" and root[1] == clock_port:
            domain[instance] = "core"
        elif root[0] == "cell":
            domain[instance] = "other:" + root[1]
        else:
            raise CheckError(f"{instance}: clock from {root}")
    axi_registers = [instance for instance, kind in domain.items() if kind == "axi"]
    if not axi_registers:
        raise CheckError("no register on the AXI clock")

    sampled = defaultdict(set)
    ports = set()
    visited = set()
    for instance in axi_registers:
        cell_name, view, inputs = netlist.instances[instance]
        stack = [net for pin, nets in inputs.items() if pin not in view["clocks"] for net in nets]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = netlist.source(net)
            if driver[0] == "const":
                continue
            if driver[0] == "port":
                ports.add(driver[1])
                continue
            source = driver[1]
            cell_name, view, inputs = netlist.instances[source]
            if view["kind"] == "logic":
                stack.extend(net for nets in inputs.values() for net in nets)
                continue
            if view["kind"] == "register":
                if domain[source] != "axi":
                    sampled[domain[source]].add(register_name(source))
                continue
            sampled["block"].add(f"{source} ({cell_name})")
    return axi_gate, gap_gate, len(axi_registers), sampled, ports


def table_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"``([^`]+)``\s", line)
            if match:
                names.add(match.group(1))
    if not names:
        raise CheckError(f"{path}: no registers in the table")
    return names


def write_table(path, netlist_path, names):
    width = max(len(name) for name in names) + 4
    rule = "=" * width
    lines = [
        f".. generated by scripts/axi_gap_check.py from {netlist_path}; do not edit",
        "",
        rule,
        "Register",
        rule,
    ]
    lines += [f"``{name}``" for name in sorted(names)]
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mcg_top")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--phase", default="axi_clk_en")
    parser.add_argument("--table", help="the specification's table to compare with")
    parser.add_argument("--write-table", help="write the table instead of comparing")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            cells.update(read_liberty(path))
        for path in args.lef:
            for name, view in read_lef(path).items():
                cells.setdefault(name, view)
        netlist = Netlist(args.netlist, args.top, cells)
        axi_gate, gap_gate, count, sampled, ports = check(netlist, args.clock, args.phase)
    except (CheckError, OSError) as error:
        print(f"axi gap check: ERROR: {error}")
        return 1

    held = sampled.pop("gap", set())
    print(f"{count} registers on the AXI clock (gate {axi_gate}), gap clock from {gap_gate}")
    print(f"ports sampled: {', '.join(sorted(ports))}")
    for name in sorted(held):
        print(f"held: {name}")
    failed = False
    for kind, names in sorted(sampled.items()):
        for name in sorted(names):
            print(f"FREE ({kind}): {name}")
            failed = True
    if not held:
        print("no core register is sampled on the AXI side, which the design must have")
        failed = True

    if args.write_table:
        write_table(args.write_table, args.netlist, held)
    elif args.table:
        try:
            listed = table_names(args.table)
        except (CheckError, OSError) as error:
            print(f"axi gap check: ERROR: {error}")
            return 1
        for name in sorted(held - listed):
            print(f"not in the specification's table: {name}")
            failed = True
        for name in sorted(listed - held):
            print(f"in the table but not sampled: {name}")
            failed = True

    print("axi gap check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
