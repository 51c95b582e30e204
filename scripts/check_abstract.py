#!/usr/bin/env python3
"""Abstract LEF of a level against its routed DEF: outline, pins and blockages."""
import argparse
import re
import sys

# DEF orientations as maps of a point relative to the pin's placement
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = 'SIGNAL'
        self.shapes = []


def fail(path, number, text):
    sys.exit(f'{path}:{number}: {text}')


def read_lef(path, macro_name):
    """Size, pins and blockages of one macro, in microns from its lower left corner."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    blockages = {}
    pin = None
    section = None
    layer = None
    found = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split('#')[0].strip()
        if not line:
            continue
        words = line.rstrip(';').split()
        keyword = words[0]
        if keyword == 'MACRO':
            macro = words[1]
            found = found or macro == macro_name
            continue
        if macro != macro_name:
            continue
        if keyword == 'END' and len(words) > 1 and words[1] == macro_name:
            macro = None
        elif keyword == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif keyword == 'ORIGIN':
            origin = (float(words[1]), float(words[2]))
        elif keyword == 'PIN':
            pin = pins.setdefault(words[1], Pin(words[1]))
            section = 'pin'
        elif keyword == 'OBS':
            section = 'obs'
            layer = None
        elif keyword == 'END' and section == 'pin' and len(words) > 1 and pin and words[1] == pin.name:
            section = None
            pin = None
        elif keyword == 'END' and section == 'obs' and len(words) == 1:
            section = None
        elif keyword == 'DIRECTION' and section == 'pin':
            pin.direction = words[1]
        elif keyword == 'USE' and section == 'pin':
            pin.use = words[1]
        elif keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT':
            values = [float(value) for value in words[1:] if value != 'MASK']
            if len(values) != 4 or layer is None:
                fail(path, number, f'cannot read the rectangle {line!r}')
            box = tuple(round(value + offset, 4) for value, offset in zip(values, origin * 2))
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == 'pin':
                pin.shapes.append((layer, box))
            elif section == 'obs':
                blockages.setdefault(layer, []).append(box)
            else:
                fail(path, number, 'rectangle outside a pin or a blockage')
        elif keyword in ('POLYGON', 'VIA', 'PATH'):
            fail(path, number, f'{keyword} shapes are not read')
        elif section is None and keyword not in ('CLASS', 'FOREIGN', 'SYMMETRY', 'SITE', 'END', 'PROPERTY'):
            fail(path, number, f'unexpected statement {keyword} in macro {macro_name}')
    if not found or size is None:
        sys.exit(f'{path}: no macro {macro_name} with a size')
    return size, pins, blockages


def read_routing_layers(path):
    text = open(path).read()
    layers = re.findall(r'^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;', text, re.M)
    if not layers:
        sys.exit(f'{path}: no routing layers')
    return layers


def def_statements(path):
    """Statements of a DEF as lists of words, with the line each starts on."""
    words = []
    start = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split('#')[0]
        # END of a section or of the design takes no semicolon
        if not words and line.lstrip().startswith('END'):
            yield number, line.split()
            continue
        for word in line.split():
            if start is None:
                start = number
            if word == ';':
                yield start, words
                words = []
                start = None
            elif word.endswith(';') and not word.startswith('"'):
                words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)


def read_def(path):
    """Die, pins and the routing layers that carry wires or pins, in microns."""
    units = None
    die = None
    pins = {}
    wire_layers = set()
    section = None
    for number, words in def_statements(path):
        if not words:
            continue
        keyword = words[0]
        if keyword == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if keyword == 'UNITS':
                units = float(words[3])
            elif keyword == 'DIEAREA':
                points = [float(word) for word in words if re.fullmatch(r'-?\d+(\.\d+)?', word)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword in ('PINS', 'NETS', 'SPECIALNETS'):
                section = keyword
            continue
        if section == 'PINS' and keyword == '-':
            pins[words[1]] = read_def_pin(path, number, words)
        elif section in ('NETS', 'SPECIALNETS') and keyword == '-':
            for index, word in enumerate(words[:-1]):
                if word in ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NEW') and words[index - 1] in ('+', 'NEW') \
                        or word == 'NEW':
                    wire_layers.add(words[index + 1])
    if units is None or die is None:
        sys.exit(f'{path}: no UNITS or DIEAREA')
    if not pins:
        sys.exit(f'{path}: no PINS section')
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin.shapes = [(layer, tuple(round(value * scale - die[i % 2], 4) for i, value in enumerate(box)))
                      for layer, box in pin.shapes]
    wire_layers.discard('SHIELD')
    return (die[2] - die[0], die[3] - die[1]), pins, wire_layers


def read_def_pin(path, number, words):
    pin = Pin(words[1])
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != '+':
            index += 1
            continue
        key = words[index + 1]
        if key == 'DIRECTION':
            pin.direction = words[index + 2]
        elif key == 'USE':
            pin.use = words[index + 2]
        elif key == 'PORT':
            if shapes:
                ports.append((shapes, None))
            shapes = []
        elif key == 'LAYER':
            rest = words[index + 2:]
            layer = rest[0]
            values = [float(value) for value in rest if re.fullmatch(r'-?\d+', value)][:4]
            if len(values) != 4:
                fail(path, number, f'cannot read a shape of pin {pin.name}')
            shapes.append((layer, values))
        elif key in ('PLACED', 'FIXED', 'COVER'):
            x, y = float(words[index + 3]), float(words[index + 4])
            orientation = words[index + 6]
            if orientation not in ORIENTATIONS:
                fail(path, number, f'pin {pin.name} has orientation {orientation}')
            ports.append((shapes, (x, y, orientation)))
            shapes = []
        elif key in ('POLYGON', 'VIA'):
            fail(path, number, f'pin {pin.name} has a {key} shape, which is not read')
        index += 2
    if shapes:
        fail(path, number, f'pin {pin.name} has shapes without a placement')
    for port_shapes, placement in ports:
        if placement is None:
            fail(path, number, f'pin {pin.name} has a port without a placement')
        x, y, orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port_shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin.shapes.append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
    return pin


def covered(boxes, width, height, tolerance):
    """Whether the union of the boxes covers the whole outline."""
    xs = sorted({0.0, width, *[value for box in boxes for value in (box[0], box[2]) if 0 < value < width]})
    ys = sorted({0.0, height, *[value for box in boxes for value in (box[1], box[3]) if 0 < value < height]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            mx, my = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(box[0] - tolerance <= mx <= box[2] + tolerance and box[1] - tolerance <= my <= box[3] + tolerance
                       for box in boxes):
                return False
    return True


def same_box(a, b, tolerance):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--macro', help='default: the DEF design name')
    parser.add_argument('--tech', required=True, help='technology LEF, for its routing layers')
    parser.add_argument('--tolerance', type=float, default=0.001, help='microns, default one manufacturing grid')
    args = parser.parse_args()

    macro = args.macro
    if macro is None:
        for _, words in def_statements(args.def_file):
            if words and words[0] == 'DESIGN':
                macro = words[1]
                break
    if macro is None:
        sys.exit(f'{args.def_file}: no DESIGN')

    routing_layers = read_routing_layers(args.tech)
    lef_size, lef_pins, blockages = read_lef(args.lef, macro)
    def_size, def_pins, wire_layers = read_def(args.def_file)
    faults = []
    tolerance = args.tolerance

    if not all(abs(a - b) <= tolerance for a, b in zip(lef_size, def_size)):
        faults.append(f'size {lef_size[0]:g} x {lef_size[1]:g} um in the LEF, die {def_size[0]:g} x {def_size[1]:g} um')

    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f'pin {name} is in the DEF but not in the LEF')
            continue
        if name not in def_pins:
            faults.append(f'pin {name} is in the LEF but not in the DEF')
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin.direction != def_pin.direction:
            faults.append(f'pin {name} is {lef_pin.direction} in the LEF and {def_pin.direction} in the DEF')
        if lef_pin.use != def_pin.use:
            faults.append(f'pin {name} is used as {lef_pin.use} in the LEF and {def_pin.use} in the DEF')
        unmatched = list(def_pin.shapes)
        extra = []
        for layer, box in lef_pin.shapes:
            match = next((shape for shape in unmatched if shape[0] == layer and same_box(shape[1], box, tolerance)), None)
            if match is None:
                extra.append((layer, box))
            else:
                unmatched.remove(match)
        if extra or unmatched:
            where = extra[0] if extra else unmatched[0]
            faults.append(f'pin {name}: {len(extra)} LEF shapes and {len(unmatched)} DEF shapes have no match, '
                          f'first on {where[0]} at {" ".join(f"{value:g}" for value in where[1])}')

    # Every routing layer that the level wires or pins on is blocked over the
    # whole outline, and no other, so the placing level routes over the rest.
    used = wire_layers | {layer for pin in def_pins.values() for layer, _ in pin.shapes}
    unknown = used - set(routing_layers)
    if unknown:
        faults.append(f'the DEF wires on layers {sorted(unknown)} that are not routing layers of the kit')
    for layer in routing_layers:
        if layer in used:
            if layer not in blockages:
                faults.append(f'{layer} is used but not blocked')
            elif not covered(blockages[layer], *lef_size, tolerance):
                faults.append(f'{layer} is used but its blockage leaves part of the outline free')
        elif layer in blockages:
            faults.append(f'{layer} is blocked but the level does not use it')

    routing = [layer for layer in routing_layers if layer in used]
    print(f'{macro}: {lef_size[0]:g} x {lef_size[1]:g} um, {len(def_pins)} pins, '
          f'{sum(len(pin.shapes) for pin in def_pins.values())} pin shapes, '
          f'blocked {" ".join(layer for layer in routing_layers if layer in blockages)}, '
          f'routed on {" ".join(routing)}')
    for fault in faults[:40]:
        print(f'fault: {fault}')
    if len(faults) > 40:
        print(f'fault: {len(faults) - 40} more')
    print(f'ABSTRACT {macro} {"FAIL" if faults else "PASS"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
