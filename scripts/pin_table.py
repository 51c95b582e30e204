#!/usr/bin/env python3
"""Fabric pin table of the top, from its routed DEF."""
import argparse
import collections
import csv
import pathlib
import re
import sys
import textwrap

EDGES = ["west", "south", "east", "north"]

# DEF orientation of a pin shape, as the map of its (x, y) about the pin's origin
TURN = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = r"\( (-?\d+) (-?\d+) \)"
TABLE_ROW = re.compile(r"^\s*(\d+)\s+``([^`\s]+)``\s+(M\d+)\s+(\d+\.\d{3})\s+(\d+\.\d{3})\s*$")


class PinError(Exception):
    pass


Pin = collections.namedtuple("Pin", "name edge layer offset width")


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise PinError(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path):
    """Die width and height in um, and the fabric pins of a DEF."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(rf"^DIEAREA {POINT} {POINT} ;", text, re.M)
    if not units or not die:
        raise PinError(f"{path} has no units or no rectangular die area")
    dbu = int(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    count, body = section(text, "PINS", path)

    statements = [item.strip() for item in body.split(";") if item.strip()]
    if len(statements) != count:
        raise PinError(f"{path} declares {count} pins and holds {len(statements)}")
    pins = []
    for statement in statements:
        head = re.match(r"- (\S+) \+ NET \S+", statement)
        if not head:
            raise PinError(f"cannot read the pin statement '{statement[:60]}'")
        name = head.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if re.search(r"\+ (POLYGON|VIA)\b", statement):
            raise PinError(f"pin {name} has a polygon or via shape, which the table cannot describe")
        shapes = re.findall(rf"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? {POINT} {POINT}",
                            statement)
        places = re.findall(rf"\+ (?:PLACED|FIXED|COVER) {POINT} (N|S|E|W|FN|FS|FE|FW)\b", statement)
        if not places:
            raise PinError(f"pin {name} has no placement")
        if len(shapes) != 1 or len(places) != 1 or statement.count("+ PORT") > 1:
            raise PinError(f"pin {name} has {len(shapes)} shapes and {len(places)} placements, not one of each")

        # shape on the die, turned about the pin's origin
        layer, *corners = shapes[0]
        origin_x, origin_y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
        ends = [TURN[orient](int(corners[0]), int(corners[1])), TURN[orient](int(corners[2]), int(corners[3]))]
        left, right = sorted(origin_x + end[0] for end in ends)
        bottom, top = sorted(origin_y + end[1] for end in ends)

        edges = [edge for edge, touches in zip(EDGES, (left == x1, bottom == y1, right == x2, top == y2)) if touches]
        if len(edges) != 1:
            where = "off every edge" if not edges else f"on the {' and '.join(edges)} edges"
            raise PinError(f"pin {name} at ({origin_x / dbu:.3f}, {origin_y / dbu:.3f}) lies {where}")
        edge = edges[0]
        if edge in ("west", "east"):
            offset, width = (bottom + top) / 2 - y1, top - bottom
        else:
            offset, width = (left + right) / 2 - x1, right - left
        pins.append(Pin(name, edge, layer, round(offset / dbu, 3), round(width / dbu, 3)))
    if not pins:
        raise PinError(f"{path} has no fabric pins")
    return (x2 - x1) / dbu, (y2 - y1) / dbu, pins


def along(pins, edge):
    return sorted((pin for pin in pins if pin.edge == edge), key=lambda pin: pin.offset)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(pins):
    """One row per bus and edge: layers, bits, span, bit order and the other pins within the span."""
    rows = []
    for edge in EDGES:
        placed = along(pins, edge)
        groups = collections.defaultdict(list)
        for index, pin in enumerate(placed):
            base, bit = bus_of(pin.name)
            if bit is not None:
                groups[base].append((index, bit, pin))
        for base, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
            bits = [bit for _, bit, _ in members]
            if bits == sorted(bits):
                order = "rising"
            elif bits == sorted(bits, reverse=True):
                order = "falling"
            else:
                order = "mixed"
            first, last = members[0][0], members[-1][0]
            rows.append({
                "bus": base, "edge": edge, "layers": sorted({pin.layer for _, _, pin in members}),
                "bits": len(members), "low": min(bits), "high": max(bits),
                "from": members[0][2].offset, "to": members[-1][2].offset, "order": order,
                "others": last - first + 1 - len(members),
            })
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border, ""]


def write_rst(path, source, width, height, pins):
    lines = [f".. Generated by scripts/pin_table.py from {source}. Do not edit.", ""]
    lines += textwrap.wrap(f"The die is {width:.3f} x {height:.3f} um. Offsets are to the centre of each pin, "
                           "in um from the south end of the west and east edges and from the west end of the "
                           "south and north edges. Widths are taken along the edge.", 78)
    lines.append("")

    summary = []
    for edge in EDGES:
        placed = along(pins, edge)
        if placed:
            layers = ", ".join(sorted({pin.layer for pin in placed}))
            summary.append([edge, layers, str(len(placed)), f"{placed[0].offset:.3f}", f"{placed[-1].offset:.3f}"])
        else:
            summary.append([edge, "", "0", "", ""])
    lines += table(["Edge", "Layers", "Pins", "First (um)", "Last (um)"], summary)

    rows = [[f"``{row['bus']}[{row['high']}:{row['low']}]``", row["edge"], ", ".join(row["layers"]),
             str(row["bits"]), f"{row['from']:.3f}", f"{row['to']:.3f}", row["order"], str(row["others"])]
            for row in buses(pins)]
    if rows:
        lines += ["Buses", "~~~~~", ""]
        lines += textwrap.wrap("Rising order means that bit numbers grow with the offset. Other pins counts "
                               "the pins of other ports that lie between a bus's first and last bit.", 78)
        lines.append("")
        lines += table(["Bus", "Edge", "Layers", "Bits", "From (um)", "To (um)", "Bit order", "Other pins"], rows)

    for edge in EDGES:
        placed = along(pins, edge)
        if not placed:
            continue
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        rows = [[str(index), f"``{pin.name}``", pin.layer, f"{pin.offset:.3f}", f"{pin.width:.3f}"]
                for index, pin in enumerate(placed, 1)]
        lines += table(["Order", "Pin", "Layer", "Offset (um)", "Width (um)"], rows)
    pathlib.Path(path).write_text("\n".join(lines))


def write_csv(path, pins):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "layer", "offset_um", "width_um"])
        for edge in EDGES:
            for index, pin in enumerate(along(pins, edge), 1):
                writer.writerow([edge, index, pin.name, pin.layer, f"{pin.offset:.3f}", f"{pin.width:.3f}"])


def read_rst(path):
    """The pins of a table written by write_rst, edge by edge in their order."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith(".. Generated by scripts/pin_table.py from "):
        raise PinError(f"{path} is not a pin table written by scripts/pin_table.py")
    pins = []
    edge = None
    borders = 0
    for number, line in enumerate(lines, 1):
        heading = re.fullmatch(r"(West|South|East|North) edge", line)
        if heading:
            edge, borders = heading.group(1).lower(), 0
            continue
        if edge is None:
            continue
        if re.fullmatch(r"[= ]+", line):
            borders += 1
            continue
        if borders == 2:
            row = TABLE_ROW.match(line)
            if not row:
                raise PinError(f"{path}:{number}: cannot read the row '{line}'")
            order, name, layer, offset, width = row.groups()
            if int(order) != sum(pin.edge == edge for pin in pins) + 1:
                raise PinError(f"{path}:{number}: row {order} of the {edge} edge is out of sequence")
            pins.append(Pin(name, edge, layer, float(offset), float(width)))
    if not pins:
        raise PinError(f"{path} has no pin rows")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/mcg_top_eco1/final.def", help="the signed-off top's DEF, the hold ECO's")
    parser.add_argument("--rst", default="doc/fabric_pins.rst")
    parser.add_argument("--csv")
    args = parser.parse_args()

    try:
        width, height, pins = read_def(args.def_file)
    except (OSError, PinError) as error:
        sys.exit(f"pin table: {error}")
    write_rst(args.rst, args.def_file, width, height, pins)
    if args.csv:
        write_csv(args.csv, pins)
    for edge in EDGES:
        print(f"pin table: {len(along(pins, edge))} pins on the {edge} edge")


if __name__ == "__main__":
    main()
