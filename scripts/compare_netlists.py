#!/usr/bin/env python3
"""Two structural netlists of one level compared instance by instance and net by net."""
import argparse
import re
import sys

TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))", re.S)
DECLARATIONS = ('input', 'output', 'inout', 'wire')


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.connections = []
        self.assigns = []


def tokenize(path):
    text = open(path).read()
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                sys.exit(f'{path}: cannot read the netlist at offset {position}')
            return tokens
        position = match.end()
        escaped, constant, word, number, mark = match.groups()
        if escaped:
            tokens.append(escaped[1:])
        elif constant:
            tokens.append(('const', constant))
        elif word or number or mark:
            tokens.append(word or number or mark)


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            sys.exit(f'{self.path}: the netlist ends early')
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            sys.exit(f'{self.path}: expected {expected!r}, found {token!r} (token {self.index})')
        return token

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def expression(self):
        """A connection as a list of bits, most significant first."""
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == '}':
                    return bits
        if isinstance(token, tuple):
            width, value = token[1].split("'")
            digits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))
            return [('const', digit) for digit in digits]
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [(token, bit) for bit in range(high, low + step, step)]
            self.take(']')
            return [(token, high)]
        return [(token, None)]


def expand(module, bit):
    """A whole vector as its bits, most significant first."""
    name, index = bit
    if name == 'const' or index is not None:
        return [bit]
    bounds = module.widths.get(name)
    if bounds is None:
        return [bit]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, position) for position in range(high, low + step, step)]


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        if reader.take() != 'module':
            continue
        module = Module(reader.take())
        modules[module.name] = module
        if reader.peek() == '(':
            reader.take('(')
            while reader.peek() != ')':
                token = reader.take()
                if token != ',':
                    module.ports.append(token)
            reader.take(')')
        reader.take(';')
        while True:
            token = reader.take()
            if token == 'endmodule':
                break
            if token in DECLARATIONS:
                bounds = reader.range()
                while True:
                    name = reader.take()
                    module.widths[name] = bounds
                    if token != 'wire':
                        module.directions[name] = token
                    if reader.take() == ';':
                        break
            elif token == 'assign':
                left = [part for bit in reader.expression() for part in expand(module, bit)]
                reader.take('=')
                right = [part for bit in reader.expression() for part in expand(module, bit)]
                reader.take(';')
                if len(left) != len(right):
                    sys.exit(f'{path}: an assign of {len(right)} bits to {len(left)}')
                module.assigns.append((left, right))
            elif isinstance(token, str):
                cell = token
                name = reader.take()
                reader.take('(')
                if name in module.instances:
                    sys.exit(f'{path}: instance {name} appears twice in {module.name}')
                module.instances[name] = cell
                while reader.peek() != ')':
                    mark = reader.take()
                    if mark == ',':
                        continue
                    if mark != '.':
                        sys.exit(f'{path}: instance {name} connects by position, which is not read')
                    pin = reader.take()
                    reader.take('(')
                    bits = [] if reader.peek() == ')' else reader.expression()
                    bits = [part for bit in bits for part in expand(module, bit)]
                    reader.take(')')
                    for position, bit in enumerate(reversed(bits)):
                        terminal = (name, pin, position if len(bits) > 1 else None)
                        module.connections.append((terminal, bit))
                reader.take(')')
                reader.take(';')
            else:
                sys.exit(f'{path}: unexpected {token!r} in module {module.name}')
    if not modules:
        sys.exit(f'{path}: no module')
    return modules


def net_groups(module):
    """For each terminal, the set of terminals and ports on its net."""
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.assigns:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)
    members = {}
    for terminal, bit in module.connections:
        members.setdefault(find(bit), set()).add(terminal)
    for port in module.ports:
        for part in expand(module, (port, None)):
            members.setdefault(find(part), set()).add(('port', port, part[1]))
    groups = {}
    for root, terminals in members.items():
        shared = frozenset(terminals | ({('const', root[1])} if root[0] == 'const' else set()))
        for terminal in terminals:
            groups[terminal] = shared
    return groups


def describe(terminal):
    name, pin, bit = terminal
    text = f'port {pin}' if name == 'port' else f'{name}/{pin}'
    return text if bit is None else f'{text}[{bit}]'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('handed_off', help='netlist of the hand-off')
    parser.add_argument('database', help='netlist written from the routed database')
    parser.add_argument('--top', required=True)
    args = parser.parse_args()

    first = read_netlist(args.handed_off)
    second = read_netlist(args.database)
    faults = []
    if sorted(first) != sorted(second):
        faults.append(f'modules {sorted(first)} against {sorted(second)}')
    if args.top not in first or args.top not in second:
        sys.exit(f'module {args.top} is missing from a netlist')

    counts = {}
    for name in sorted(set(first) & set(second)):
        a, b = first[name], second[name]
        if a.ports != b.ports or a.directions != b.directions or \
                {port: a.widths.get(port) for port in a.ports} != {port: b.widths.get(port) for port in b.ports}:
            faults.append(f'{name}: the ports differ')
        only_first = sorted(set(a.instances) - set(b.instances))
        only_second = sorted(set(b.instances) - set(a.instances))
        if only_first:
            faults.append(f'{name}: {len(only_first)} instances only in the hand-off, first {only_first[0]}')
        if only_second:
            faults.append(f'{name}: {len(only_second)} instances only in the database, first {only_second[0]}')
        retyped = [instance for instance in sorted(set(a.instances) & set(b.instances))
                   if a.instances[instance] != b.instances[instance]]
        if retyped:
            instance = retyped[0]
            faults.append(f'{name}: {len(retyped)} instances of another cell, first {instance} '
                          f'({a.instances[instance]} against {b.instances[instance]})')
        groups_a, groups_b = net_groups(a), net_groups(b)
        moved = sorted((terminal for terminal in set(groups_a) | set(groups_b)
                        if groups_a.get(terminal) != groups_b.get(terminal)), key=str)
        for terminal in moved[:10]:
            on_a = sorted(describe(other) for other in groups_a.get(terminal, ()) if other != terminal)[:4]
            on_b = sorted(describe(other) for other in groups_b.get(terminal, ()) if other != terminal)[:4]
            faults.append(f'{name}: {describe(terminal)} meets {", ".join(on_a) or "nothing"} in the hand-off '
                          f'and {", ".join(on_b) or "nothing"} in the database')
        if len(moved) > 10:
            faults.append(f'{name}: {len(moved) - 10} more terminals on other nets')
        counts[name] = (len(a.instances), len(groups_a), len({id(group) for group in groups_a.values()}))

    for name, (instances, terminals, nets) in sorted(counts.items()):
        print(f'{name}: {instances} instances, {terminals} connections on {nets} nets')
    for fault in faults:
        print(f'fault: {fault}')
    print(f'NETLIST {args.top} {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
