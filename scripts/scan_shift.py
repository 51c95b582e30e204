#!/usr/bin/env python3
"""Scan chain trace and shift simulation of stitched netlists."""
import argparse
import gzip
import hashlib
import os
import random
import re
import resource
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"
RUN_IN = "0011" * 16


class ScanError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.clock_gate = {}
        self.gating_type = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        group_depth = 0
        depth = 0
        with open_text(path) as text:
            for line in text:
                opened = line.count("{")
                closed = line.count("}")
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        group = None
                    elif cell is not None and depth == 2:
                        group = (kind, name)
                        group_depth = depth + 1
                        if kind == "ff":
                            cell.flop = {"names": [part.strip() for part in name.split(",")]}
                        elif kind == "latch":
                            cell.latch = {"names": [part.strip() for part in name.split(",")]}
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if depth == 2 and key == "clock_gating_integrated_cell":
                            cell.gating_type = value
                        elif group and depth == group_depth:
                            kind, name = group
                            if kind == "pin":
                                if key == "direction":
                                    cell.pins[name] = value
                                elif key == "function" or key == "state_function":
                                    cell.functions[name] = value
                                elif key.startswith("clock_gate_") and value == "true":
                                    cell.clock_gate[key] = name
                            elif kind == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                                cell.flop[key] = value
                            elif kind == "latch" and key in ("enable", "data_in", "clear", "preset"):
                                cell.latch[key] = value
                depth += opened - closed
                if group and depth < group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


def liberty_expression(text):
    """A Liberty function in Verilog syntax."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\S", text)
    out = []
    previous = None
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"\w", token)
        if starts_operand and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        if token in ("'", "^"):
            raise ScanError(f"operator {token} in Liberty function '{text}' has no translation")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def python_expression(text, values):
    expression = liberty_expression(text).replace("1'b0", "0").replace("1'b1", "1")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), expression)
    return eval(expression, {}) & 1


def cell_model(cell):
    """Verilog model of one cell from its Liberty description."""
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.outputs():
        lines.append(f"  output {pin};")
    for pin in cell.inputs():
        lines.append(f"  input {pin};")

    if cell.gating_type:
        if cell.gating_type != "latch_posedge_precontrol":
            raise ScanError(f"{cell.name}: clock gate type {cell.gating_type} has no model")
        clock = cell.clock_gate["clock_gate_clock_pin"]
        enable = cell.clock_gate["clock_gate_enable_pin"]
        test = cell.clock_gate.get("clock_gate_test_pin")
        latch_input = f"{enable} | {test}" if test else enable
        output = cell.clock_gate["clock_gate_out_pin"]
        lines += [
            "  reg IQ;",
            f"  always @(*) if (!{clock}) IQ = {latch_input};",
            f"  assign {output} = {clock} & IQ;",
        ]
    elif cell.flop:
        state, inverse = (cell.flop["names"] + [None])[:2]
        if "clear" in cell.flop or "preset" in cell.flop:
            raise ScanError(f"{cell.name}: flops with clear or preset have no model")
        clock = cell.flop["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip("() ")
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock}) {state} <= {liberty_expression(cell.flop['next_state'])};")
    elif cell.latch:
        state, inverse = (cell.latch["names"] + [None])[:2]
        if "clear" in cell.latch or "preset" in cell.latch:
            raise ScanError(f"{cell.name}: latches with clear or preset have no model")
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        enable = liberty_expression(cell.latch["enable"])
        lines.append(f"  always @(*) if ({enable}) {state} = {liberty_expression(cell.latch['data_in'])};")

    for pin in cell.outputs():
        if pin in cell.functions and not cell.gating_type:
            lines.append(f"  assign {pin} = {liberty_expression(cell.functions[pin])};")
        elif not cell.gating_type:
            raise ScanError(f"{cell.name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def transfer(cell):
    """How a cell passes a chain: ('buffer'|'inverter', input) or ('flop', inverts)."""
    outputs = cell.outputs()
    if cell.flop and "SI" in cell.pins and "SE" in cell.pins and len(outputs) == 1:
        state = cell.flop["names"][0]
        inverse = (cell.flop["names"] + [None])[1]
        output = cell.functions.get(outputs[0], "").strip("() ")
        results = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {pin: 0 for pin in cell.inputs()}
                values.update({"D": data, "SE": 1, "SI": scan_in})
                results.add((scan_in, python_expression(cell.flop["next_state"], values)))
        if results == {(0, 0), (1, 1)}:
            inverts = 0
        elif results == {(0, 1), (1, 0)}:
            inverts = 1
        else:
            raise ScanError(f"{cell.name}: SI does not decide the next state with SE high")
        if output == inverse:
            inverts ^= 1
        elif output != state:
            raise ScanError(f"{cell.name}: output {outputs[0]} is not the flop state")
        return ("flop", inverts)
    if cell.flop or cell.latch or cell.gating_type or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace("(", "").replace(")", "").strip()
    inputs = cell.inputs()
    if function in inputs:
        return ("buffer", function)
    if function.startswith("!") and function[1:].strip() in inputs:
        return ("inverter", function[1:].strip())
    return None


# structural Verilog

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(character if character in "xXzZ" * 4 else format(int(character, 16), "04b")
                       for character in digits)
    else:
        text = format(int(digits, {"d": 10, "o": 8}[base]), "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + character.lower() for character in text]


def read_verilog(path):
    try:
        return parse_verilog(path)
    except (IndexError, ValueError) as error:
        raise ScanError(f"{path} cannot be read as a structural netlist ({error})")


def parse_verilog(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    tokens = [token.rstrip() for token in tokens]
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ScanError(f"{path}: expected '{token}' and read '{tokens[position]}' near token {position}")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            position += 3
            return [f"{token}[{msb}]"]
        return module.bits(token)

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports.append(name)
                        module.directions[name] = keyword
                    position += 1
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise ScanError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, connections))
        position += 1
    return modules


def module_ports(path):
    """Port directions and widths of an ANSI-style model, such as an SRAM's."""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
        pins = {}
        for port in re.finditer(r"(input|output)\s+(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", match.group(2)):
            direction, msb, lsb, pin = port.groups()
            pins[pin] = (direction, (int(msb), int(lsb)) if msb else None)
        found[match.group(1)] = pins
    return found


# chain trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.inversions = 0
        self.buffers = 0
        self.start = None

    def parity(self):
        return self.inversions % 2


class Design:
    def __init__(self, netlists, liberty, models):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_verilog(path))
        self.cells = read_liberty(liberty)
        self.macros = {}
        self.model_files = {}
        for path in models:
            for name, pins in module_ports(path).items():
                if name not in self.cells:
                    self.macros[name] = pins
                    self.model_files[name] = path
        self.physical = set()
        unconnected = {}
        for module in self.modules.values():
            for cell, instance, connections in module.instances:
                if cell not in self.cells and cell not in self.modules and cell not in self.macros:
                    unconnected[cell] = unconnected.get(cell, True) and not connections
        for cell, empty in unconnected.items():
            if not empty:
                raise ScanError(f"cell {cell} is in no Liberty file, netlist or model")
            self.physical.add(cell)
        self.transfers = {}
        self.traced = {}

    def pin_directions(self, cell):
        if cell in self.cells:
            return self.cells[cell].pins
        if cell in self.modules:
            return self.modules[cell].directions
        if cell in self.macros:
            return {pin: direction for pin, (direction, span) in self.macros[cell].items()}
        if cell in self.physical:
            return {}
        raise ScanError(f"cell {cell} is in no Liberty file, netlist or model")

    def pin_bits(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if cell in self.macros and self.macros[cell].get(pin, (None, None))[1]:
            msb, lsb = self.macros[cell][pin][1]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        return [pin]

    def transfer(self, cell):
        if cell not in self.transfers:
            self.transfers[cell] = transfer(self.cells[cell]) if cell in self.cells else None
        return self.transfers[cell]

    def used_cells(self, top):
        used = set()
        pending = [top]
        while pending:
            module = self.modules[pending.pop()]
            for cell, name, connections in module.instances:
                if cell in self.modules and cell not in used:
                    pending.append(cell)
                used.add(cell)
        return used

    def trace(self, name):
        """Chains of one module, and the failures found in it and below it."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        failures = []
        for cell in {cell for cell, instance, connections in module.instances if cell in self.modules}:
            below = self.trace(cell)[1]
            failures += [f"{cell}: {failure}" for failure in below]

        drivers = {}
        for number, (cell, instance, connections) in enumerate(module.instances):
            directions = self.pin_directions(cell)
            for pin, bits in connections.items():
                if directions.get(pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(cell, pin), bits):
                    drivers[net] = (number, pin_bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)

        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            failures.append("no scan_in and scan_out buses")
            self.traced[name] = ({}, failures)
            return self.traced[name]
        outputs = module.bits("scan_out")
        if len(outputs) != len(module.bits("scan_in")):
            failures.append("scan_in and scan_out differ in width")

        chains = {}
        owner = {}
        segments = {}
        for output in outputs:
            index = int(output[len("scan_out["):-1])
            chain = Chain(index)
            chains[index] = chain
            failure = self.walk(module, drivers, output, chain, owner, segments)
            if failure:
                failures.append(f"chain {index}: {failure}")
            elif chain.start != f"scan_in[{index}]":
                failures.append(f"chain {index}: starts at {chain.start}, not scan_in[{index}]")
            elif chain.flops == 0:
                failures.append(f"chain {index}: holds no flop")
            chain.elements.reverse()

        twice = {flop: indices for flop, indices in owner.items() if len(indices) > 1}
        for flop, indices in sorted(twice.items())[:10]:
            failures.append(f"flop {flop} is on chains {', '.join(map(str, indices))}")
        if len(twice) > 10:
            failures.append(f"{len(twice) - 10} more flops on two chains")
        unchained = []
        for cell, instance, connections in module.instances:
            if cell in self.cells and (self.cells[cell].flop or self.cells[cell].latch) and instance not in owner:
                unchained.append(instance)
            if cell in self.modules:
                for output in self.modules[cell].bits("scan_out"):
                    uses = segments.get((instance, output), [])
                    if len(uses) != 1:
                        failures.append(f"{instance} {output} is on {len(uses)} chains")
        if unchained:
            failures.append(f"{len(unchained)} flops on no chain, for example {', '.join(unchained[:5])}")
        self.traced[name] = (chains, failures)
        return self.traced[name]

    def walk(self, module, drivers, net, chain, owner, segments):
        seen = set()
        while True:
            if net in seen:
                return f"loops at net {net}"
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return f"net {net} has no driver" if not net.startswith("1'b") else f"tied to {net}"
            if driver[0] == "port":
                chain.start = net
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            number, pin = driver
            cell, instance, connections = module.instances[number]
            if cell in self.modules:
                part_chains = self.traced[cell][0]
                if not pin.startswith("scan_out[") or int(pin[9:-1]) not in part_chains:
                    return f"reaches {instance} pin {pin}"
                part_index = int(pin[9:-1])
                if part_index != chain.index:
                    return f"passes {instance} on its chain {part_index}"
                segment = part_chains[part_index]
                segments.setdefault((instance, pin), []).append(chain.index)
                chain.elements.append(("partition", instance, segment))
                chain.flops += segment.flops
                chain.inversions += segment.inversions
                chain.buffers += segment.buffers
                entry = segment.start
                if entry is None or entry not in self.modules[cell].bits("scan_in"):
                    return f"{instance} chain {part_index} has no start"
                bits = connections.get("scan_in", [])
                position = self.modules[cell].bits("scan_in").index(entry)
                if position >= len(bits):
                    return f"{instance} has {entry} open"
                net = bits[position]
                continue
            kind = self.transfer(cell)
            if kind is None:
                return f"reaches {instance} ({cell}) pin {pin}, which is no buffer, inverter or scan flop"
            if kind[0] == "flop":
                owner.setdefault(instance, []).append(chain.index)
                chain.elements.append(("flop", instance, kind[1]))
                chain.flops += 1
                chain.inversions += kind[1]
                source = "SI"
            else:
                chain.buffers += 1
                chain.inversions += kind[0] == "inverter"
                source = kind[1]
            bits = connections.get(source)
            if not bits:
                return f"{instance} ({cell}) has pin {source} open"
            net = bits[0]


# shift simulation

def pattern(chain, length):
    """The 0011 run, then pseudo-random bits seeded by the chain number."""
    generator = random.Random(1000 + chain)
    bits = [int(bit) for bit in RUN_IN[:length]]
    return bits + [generator.getrandbits(1) for _ in range(length - len(bits))]


def input_value(port):
    if port == "scan_en" or port.endswith("rst_n"):
        return 1
    return 0


def testbench(module, cycles):
    width = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.directions[port] == "input":
            bits = len(module.bits(port))
            connections.append(f".{port}({bits}'b{str(input_value(port)) * bits})")
        else:
            connections.append(f".{port}()")
    connections = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer log;

  always #5 clk = ~clk;

  {module.name} dut (
    {connections}
  );

  // sample before the next bit goes in, 4 ns ahead of the rising edge
  initial begin
    $readmemb("stimulus.txt", stimulus);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1;
      $fwrite(log, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      #9;
    end
    $fclose(log);
    $display("scan shift: %0d cycles", cycle);
    $finish;
  end
endmodule
"""


def run_simulator(command, folder, timeout):
    """Run the simulator in its folder; returns exit status, wall seconds and peak memory in MB."""
    log = open(folder / "simulator.log", "w")
    start = time.time()
    try:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise ScanError(f"the simulator does not start: {error}")
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.close()
        return None, time.time() - start, 0
    log.close()
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    return process.returncode, time.time() - start, peak


def write_models(design, top, path):
    used = design.used_cells(top)
    text = [cell_model(design.cells[cell]) for cell in sorted(used) if cell in design.cells]
    text += [f"module {cell} ();\nendmodule\n" for cell in sorted(used & design.physical)]
    Path(path).write_text("\n".join(text))
    return sorted({design.model_files[cell] for cell in used if cell in design.macros})


def simulate(design, top, netlists, chains, folder, simulator, timeout):
    """Shift every chain at once; returns failures and a line on the run."""
    folder.mkdir(parents=True, exist_ok=True)
    longest = max(chain.flops for chain in chains.values())
    cycles = 2 * longest + 64
    width = len(chains)
    patterns = {index: pattern(index, cycles) for index in chains}
    with open(folder / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(patterns[index][cycle]) for index in range(width - 1, -1, -1)) + "\n")

    macro_models = write_models(design, top, folder / "cells.v")
    (folder / "scan_shift_tb.sv").write_text(testbench(design.modules[top], cycles))
    files = [folder / "cells.v"] + [Path(path).resolve() for path in macro_models]
    files += [Path(path).resolve() for path in netlists] + [folder / "scan_shift_tb.sv"]
    (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
    (folder / "scan_out.txt").unlink(missing_ok=True)

    command = [word.format(top="scan_shift_tb", files=folder / "files.f") for word in shlex.split(simulator)]
    status, wall, peak = run_simulator(command, folder, timeout)
    summary = f"{cycles} cycles in {wall:.0f} s, simulator peak {peak:.0f} MB"
    if status is None:
        return [f"the simulator ran past {timeout} s"], summary
    if status != 0:
        tail = (folder / "simulator.log").read_text().splitlines()[-15:]
        return [f"the simulator exited with {status}:"] + tail, summary

    lines = (folder / "scan_out.txt").read_text().split() if (folder / "scan_out.txt").exists() else []
    if len(lines) != cycles or any(len(line) != width for line in lines):
        return [f"scan_out.txt holds {len(lines)} samples of {cycles}"], summary

    failures = []
    for index, chain in sorted(chains.items()):
        column = [line[width - 1 - index] for line in lines]
        expected = [str(bit ^ chain.parity()) for bit in patterns[index][:cycles - chain.flops]]
        observed = column[chain.flops:]
        wrong = [cycle for cycle, (got, want) in enumerate(zip(observed, expected)) if got != want]
        if wrong:
            unknown = sum(1 for cycle in wrong if observed[cycle] not in "01")
            cycle = wrong[0] + chain.flops
            failures.append(f"chain {index}: {len(wrong)} of {len(expected)} bits wrong, {unknown} of them unknown, "
                            f"the first at cycle {cycle} (pattern bit {wrong[0]}, expected {expected[wrong[0]]}, "
                            f"read {column[cycle]})" + stream_reading(column, patterns[index], cycles))
    return failures, summary


def stream_reading(column, bits, cycles):
    """What delay and polarity, if any, the read stream does follow."""
    for delay in range(cycles // 2 + 1):
        for parity in (0, 1):
            if all(column[cycle] == str(bits[cycle - delay] ^ parity) for cycle in range(delay, cycles)):
                polarity = "inverted" if parity else "true"
                return f"; the stream reads as a {polarity} chain of {delay} flops"
    return ""


# check and report

def check(design, top, netlists, folder, simulator, timeout, chain_count=None, order=None):
    """Trace, then shift; returns failures and report lines."""
    chains, failures = design.trace(top)
    if chain_count is not None and len(chains) != chain_count:
        failures.append(f"{len(chains)} chains, not {chain_count}")
    for index, chain in sorted(chains.items()):
        passed = [element[1] for element in chain.elements if element[0] == "partition"]
        if order is not None and passed and passed != order:
            failures.append(f"chain {index}: passes {' '.join(passed)}, not {' '.join(order)}")

    report = [f"scan shift of {top}"]
    for path in netlists:
        digest = hashlib.sha1(Path(path).read_bytes()).hexdigest()[:12]
        report.append(f"netlist {path} (sha1 {digest})")
    report.append("")
    report.append(f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  {'buffers':>7}  {'parity':>8}  route")
    for index, chain in sorted(chains.items()):
        route = " ".join(f"{element[1]}({element[2].flops})" for element in chain.elements
                         if element[0] == "partition")
        own = sum(1 for element in chain.elements if element[0] == "flop")
        route = f"{route} {top}({own})" if route else ""
        parity = "inverted" if chain.parity() else "true"
        report.append(f"{index:>5}  {chain.flops:>6}  {chain.inversions:>10}  {chain.buffers:>7}  {parity:>8}  {route}")
    report.append("")

    if failures:
        report.append("shift not simulated, because the trace failed")
    else:
        shift_failures, summary = simulate(design, top, netlists, chains, folder, simulator, timeout)
        report.append(f"shift: {summary}")
        failures += shift_failures
    report += [f"FAIL {failure}" for failure in failures]
    report.append(f"scan shift: {'FAIL' if failures else 'PASS'}")
    return failures, report


def kit_liberty():
    if "FLOW_HOME" not in os.environ:
        raise ScanError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = sorted(path for vt in ("LVT", "SLVT") for path in folder.glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
    if not files:
        raise ScanError(f"no Liberty files in {folder}")
    return files


# self-test

HAND_CASES = [
    ("open_chain.v", 2),
    ("crossed_chain.v", 1),
    ("gated_clock.v", 3),
]


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def instance_span(text, cell, name):
    match = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise ScanError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def rewire(text, cell, name, net):
    start, end = instance_span(text, cell, name)
    block = text[start:end]
    pin = block.index(".SI(")
    close = block.index(")", pin + 4)
    return text[:start] + block[:pin + 4] + net_text(net) + block[close:] + text[end:]


def broken_netlists(design, top, chains, path):
    """The netlist with chain 1 re-wired into chain 2, and with chain 3 inverted."""
    module = design.modules[top]
    instances = {name: (cell, connections) for cell, name, connections in module.instances}
    text = Path(path).read_text()

    def middle_flop(index):
        flops = [element[1] for element in chains[index].elements if element[0] == "flop"]
        if len(flops) < 3:
            raise ScanError(f"chain {index} has too few own flops to break")
        return flops[len(flops) // 2]

    victim = middle_flop(1)
    donor = instances[middle_flop(2)][1]["QN"][0]
    crossed = rewire(text, instances[victim][0], victim, donor)

    victim = middle_flop(3)
    source = instances[victim][1]["SI"][0]
    inverted = rewire(text, instances[victim][0], victim, "scan_self_test_net")
    begin = re.search(r"module\s+" + re.escape(top) + r"\b", inverted).start()
    finish = inverted.index("endmodule", begin)
    last_wire = [match.end() for match in re.finditer(r"\n\s*wire [^;]*;", inverted[begin:finish])]
    if not last_wire:
        raise ScanError(f"{top} declares no wire")
    cut = begin + last_wire[-1]
    inverted = (inverted[:cut] + "\n wire scan_self_test_net;\n INVx1_ASAP7_75t_L scan_self_test_inverter (.A("
                + net_text(source) + "),\n    .Y(scan_self_test_net));" + inverted[cut:])
    return crossed, inverted


def self_test(args, liberty, folder):
    """Every hand-written case and each break of the real netlist must fail, naming its chain."""
    missed = []
    for name, chain in HAND_CASES:
        design = Design([CASES / name], liberty, args.models)
        failures, report = check(design, "scan_case", [CASES / name], folder / Path(name).stem,
                                 args.simulator, args.timeout)
        named = any(failure.startswith(f"chain {chain}:") for failure in failures)
        print(f"{name}: {'caught' if named else 'NOT caught'}, {failures[0] if failures else 'no failure'}")
        if not named:
            missed.append(name)

    top = args.top
    design = Design(args.netlist, liberty, args.models)
    chains, failures = design.trace(top)
    if failures:
        raise ScanError(f"the netlist to be broken fails already: {failures[0]}")
    crossed, inverted = broken_netlists(design, top, chains, args.netlist[0])

    for kind, text, chain in (("crossed", crossed, 1), ("inverted", inverted, 3)):
        run = folder / kind
        run.mkdir(parents=True, exist_ok=True)
        netlists = [run / "netlist.v"] + list(args.netlist[1:])
        (run / "netlist.v").write_text(text)
        broken = Design(netlists, liberty, args.models)
        traced, trace_failures = broken.trace(top)
        if kind == "inverted":
            counted = traced[chain].inversions == chains[chain].inversions + 1
            print(f"{kind}: the trace {'counts' if counted else 'does NOT count'} the added inverter on chain {chain}")
            if not counted or trace_failures:
                missed.append(f"{kind} trace")
        else:
            named = any(failure.startswith(f"chain {chain}:") for failure in trace_failures)
            print(f"{kind}: trace {'caught' if named else 'NOT caught'}, "
                  f"{trace_failures[0] if trace_failures else 'no failure'}")
            if not named:
                missed.append(f"{kind} trace")
        shift_failures, summary = simulate(broken, top, netlists, chains, run, args.simulator, args.timeout)
        named = any(failure.startswith(f"chain {chain}:") for failure in shift_failures)
        print(f"{kind}: shift {'caught' if named else 'NOT caught'}, "
              f"{shift_failures[0] if shift_failures else 'no failure'}")
        if not named:
            missed.append(f"{kind} shift")

    if missed:
        print(f"scan shift self-test: FAIL, not caught: {', '.join(missed)}")
        return 1
    print("scan shift self-test: PASS, every broken chain was caught")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then its partitions'")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in it")
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in (ROOT / "models").glob("*.sv")))
    parser.add_argument("--liberty", nargs="*")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--order", nargs="*")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise ScanError(f"netlist {path} does not exist")
        liberty = args.liberty or kit_liberty()
        if args.self_test:
            return self_test(args, liberty, folder)
        start = time.time()
        design = Design(args.netlist, liberty, args.models)
        failures, report = check(design, args.top, args.netlist, folder, args.simulator, args.timeout,
                                 args.chains, args.order)
        report.insert(-1, f"whole run {time.time() - start:.0f} s, "
                          f"peak {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f} MB in the script")
    except ScanError as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
