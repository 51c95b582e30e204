"""Sizes and pins of LEF macros, for the flow's own scripts."""
import os
import pathlib
import re


def platform_dir():
    return pathlib.Path(os.environ.get("PLATFORM_DIR", pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))


def read_sizes(paths):
    """Map of macro name to (width, height, class) in microns."""
    sizes = {}
    name = None
    kind = None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                kind = None
            elif name and words[0] == "CLASS" and kind is None:
                kind = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if name in sizes:
                    sizes[name] = (sizes[name][0], sizes[name][1], kind)
                name = None
    return sizes


def pin_sides(path, macro):
    """Edges (left, right, bottom, top) on which a macro's signal pins lie, in its R0 frame."""
    text = pathlib.Path(path).read_text()
    width, height, _ = read_sizes([path])[macro]
    sides = set()
    for block in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", block.group(2)):
            continue
        for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if x1 <= 0.05:
                sides.add("left")
            elif x2 >= width - 0.05:
                sides.add("right")
            elif y1 <= 0.05:
                sides.add("bottom")
            elif y2 >= height - 0.05:
                sides.add("top")
    return sides


def standard_lefs():
    lef = platform_dir() / "lef"
    return [lef / "asap7sc7p5t_28_L_1x_220121a.lef", lef / "asap7sc7p5t_28_SL_1x_220121a.lef"]
