#!/usr/bin/env python3
"""Port timing of a level's Liberty views against its own timing session, per corner."""
import argparse
import bisect
import json
import re
import sys

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)

CHECKS = {'setup': 'setup_rising', 'hold': 'hold_rising'}
TABLES = {'rise': ('rise_constraint', 'cell_rise'), 'fall': ('fall_constraint', 'cell_fall')}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                sys.exit(f'{path}: cannot read the Liberty at offset {position}')
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)

    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            sys.exit(f'{path}: the Liberty ends inside {token}')
        follower = tokens[index + 1]
        if follower == ':':
            end = tokens.index(';', index)
            stack[-1].attrs[token] = ' '.join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif follower == '(':
            end = tokens.index(')', index)
            args = [item for item in tokens[index + 2:end] if item != ',']
            index = end + 1
            if index < len(tokens) and tokens[index] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
                if index < len(tokens) and tokens[index] == ';':
                    index += 1
        else:
            sys.exit(f'{path}: unexpected {follower!r} after {token!r}')
    if len(stack) != 1:
        sys.exit(f'{path}: the Liberty ends with {len(stack) - 1} groups open')
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.strip('"').split(',') if value.strip()]


def lookup(table, templates, point):
    """Value of a table at a point given by variable name, linear between index points."""
    template = templates.get(table.name())
    variables = []
    for order in ('1', '2'):
        variable = table.attrs.get(f'variable_{order}') or (template.attrs.get(f'variable_{order}') if template else None)
        if variable is None:
            break
        index = table.complex.get(f'index_{order}') or (template.complex.get(f'index_{order}') if template else None)
        if index is None:
            raise ValueError(f'table {table.kind} has no index_{order}')
        variables.append((variable, numbers(index[0])))
    rows = [numbers([row]) for row in table.complex['values'][0]]
    if not variables:
        return rows[0][0]

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
        return [(lower, 1.0 - fraction), (upper, fraction)]

    first = weights(variables[0][1], point[variables[0][0]])
    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(values[i] * w for i, w in first)
    second = weights(variables[1][1], point[variables[1][0]])
    return sum(rows[i][j] * wi * wj for i, wi in first for j, wj in second)


def view_arcs(path, load):
    """Every arc of the view as {(port, edge, kind): (table, templates, point function)}."""
    root = read_liberty(path)
    libraries = root.children('library')
    if len(libraries) != 1:
        sys.exit(f'{path}: expected one library, found {len(libraries)}')
    library = libraries[0]
    templates = {group.name(): group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        sys.exit(f'{path}: expected one cell, found {len(cells)}')
    pins = list(cells[0].children('pin'))
    for bus in cells[0].children('bus'):
        pins.extend(bus.children('pin'))

    # The placing level's timer adds an output pin's own capacitance to the load
    # that it drives, and the view's load axis starts there.
    pin_caps = {}
    arcs = {}
    for pin in pins:
        port = pin.name()
        if pin.attrs.get('direction') == 'output':
            for edge in ('rise', 'fall'):
                value = pin.attrs.get(f'{edge}_capacitance', pin.attrs.get('capacitance', '0'))
                try:
                    pin_caps[(port, edge)] = float(value)
                except ValueError:
                    sys.exit(f'{path}: pin {port} has the capacitance {value!r}')
        for timing in pin.children('timing'):
            kind = timing.attrs.get('timing_type', '')
            if kind in ('setup_rising', 'hold_rising'):
                check = 'setup' if kind == 'setup_rising' else 'hold'
                for edge in ('rise', 'fall'):
                    tables = timing.children(TABLES[edge][0])
                    if tables:
                        arcs[(port, edge, check)] = tables[0]
            elif kind == 'rising_edge':
                arc = 'early' if 'sdf_cond' in timing.attrs else 'late'
                for edge in ('rise', 'fall'):
                    tables = timing.children(TABLES[edge][1])
                    if tables:
                        arcs[(port, edge, arc)] = tables[0]
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                tables = timing.children('cell_rise')
                if tables:
                    arcs[(port, 'rise', 'tree_' + kind[:3])] = tables[0]

    def value(key, slew):
        point = {'related_pin_transition': slew, 'constrained_pin_transition': slew,
                 'input_net_transition': slew, 'total_output_net_capacitance': load + pin_caps.get(key[:2], 0.0)}
        return lookup(arcs[key], templates, point)

    return arcs, value


def read_measured(path):
    measured = {}
    level = corner = load = None
    tree = True
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if line.startswith('#'):
            fields = line.split()
            if len(fields) == 7 and fields[1:6:2] == ['level', 'corner', 'load']:
                level, corner, load = fields[2], fields[4], float(fields[6])
            elif line.startswith('# clock tree not measured'):
                tree = False
            continue
        fields = line.split('\t')
        if len(fields) != 6:
            sys.exit(f'{path}:{number}: cannot read the line {line!r}')
        port, edge, kind, slew, value, where = fields
        try:
            measured[(port, edge, kind, float(slew))] = (float(value), where)
        except ValueError:
            sys.exit(f'{path}:{number}: cannot read the line {line!r}')
    if level is None:
        sys.exit(f'{path}: no line with the level, corner and load')
    if not measured:
        sys.exit(f'{path}: no arc was measured')
    return level, corner, load, tree, measured


def port_group(port):
    match = re.match(r's_axi|[a-z]+', port)
    return match.group(0) if match else port


def compare(name, lib, tsv):
    level, corner, load, tree, measured = read_measured(tsv)
    arcs, value = view_arcs(lib, load)
    if corner != name:
        sys.exit(f'{tsv}: measured at {corner}, not at {name}')
    if not tree:
        print(f'{level} {name}: clock tree not compared, since the level places partitions')
        arcs = {key: table for key, table in arcs.items() if not key[2].startswith('tree_')}
    slews = sorted({key[3] for key in measured})
    faults = []
    rows = []
    for key in sorted(arcs):
        for slew in slews:
            if (*key, slew) not in measured:
                faults.append(f'{name}: {key[0]} {key[2]} {key[1]} is in the view but the level has no such path')
                break
    for (port, edge, kind, slew), (level_value, where) in sorted(measured.items()):
        if (port, edge, kind) not in arcs:
            faults.append(f'{name}: {port} {kind} {edge} has a path in the level but no arc in the view')
            continue
        view_value = value((port, edge, kind), slew)
        rows.append({'port': port, 'edge': edge, 'kind': kind, 'slew_ps': slew, 'view_ps': round(view_value, 3),
                     'level_ps': level_value, 'difference_ps': round(view_value - level_value, 3), 'path': where})
    return level, rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner', nargs=3, action='append', metavar=('NAME', 'LIB', 'MEASURED'), required=True)
    parser.add_argument('--tolerance', type=float, default=5.0, help='largest difference, ps')
    parser.add_argument('--json')
    args = parser.parse_args()

    faults = []
    summary = {}
    level = None
    for name, lib, tsv in args.corner:
        level, rows, corner_faults = compare(name, lib, tsv)
        faults.extend(corner_faults)
        groups = {}
        for row in rows:
            key = (port_group(row['port']), row['kind'])
            if key not in groups or abs(row['difference_ps']) > abs(groups[key]['difference_ps']):
                groups[key] = row
        print(f'{level} {name}: {len(rows)} arcs at slews {sorted({row["slew_ps"] for row in rows})} ps')
        print(f'  {"group":8} {"arc":9} {"worst":>8}  port, edge, slew, view / level ps, path')
        for (group, kind), row in sorted(groups.items()):
            print(f'  {group:8} {kind:9} {row["difference_ps"]:+8.2f}  {row["port"]} {row["edge"]} {row["slew_ps"]:g}, '
                  f'{row["view_ps"]:.2f} / {row["level_ps"]:.2f}, {row["path"]}')
        worst = max(rows, key=lambda row: abs(row['difference_ps']), default=None)
        if worst is None:
            faults.append(f'{name}: no arc to compare')
            continue
        print(f'  worst {worst["difference_ps"]:+.2f} ps: {worst["port"]} {worst["kind"]} {worst["edge"]} '
              f'at {worst["slew_ps"]:g} ps')
        over = [row for row in rows if abs(row['difference_ps']) > args.tolerance]
        if over:
            faults.append(f'{name}: {len(over)} arcs differ by more than {args.tolerance:g} ps, worst '
                          f'{worst["port"]} {worst["kind"]} {worst["edge"]} by {worst["difference_ps"]:+.2f} ps')
        summary[name] = {'arcs': len(rows), 'over_tolerance': len(over), 'worst': worst,
                         'groups': {f'{group}/{kind}': row for (group, kind), row in sorted(groups.items())}}

    verdict = 'FAIL' if faults else 'PASS'
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'level': level, 'tolerance_ps': args.tolerance, 'verdict': verdict, 'faults': faults,
                       'corners': summary}, handle, indent=1)
    for fault in faults[:40]:
        print(f'fault: {fault}')
    print(f'VIEW TIMING {level} {verdict}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
