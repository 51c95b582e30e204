#!/usr/bin/env python3
"""RTL files that one level's top reaches; a black box brings its own file alone."""
import pathlib
import re
import sys

KEYWORDS = {"module", "if", "else", "for", "case", "begin", "end", "assign", "always", "always_ff",
            "always_comb", "logic", "wire", "reg", "input", "output", "inout", "localparam", "parameter",
            "function", "task", "return", "assert", "generate", "endgenerate", "typedef", "struct"}


def main():
    top = sys.argv[1]
    folder = pathlib.Path(sys.argv[2])
    boxes = set(sys.argv[3:])
    defines = {}
    uses = {}
    for path in sorted(folder.glob("*.sv")):
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", path.read_text()), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
            defines[match.group(1)] = path
        names = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S))
        uses[path] = names - KEYWORDS
    packages = [path for path in sorted(folder.glob("*_pkg.sv"))]
    found = []
    todo = [top]
    while todo:
        name = todo.pop()
        path = defines.get(name)
        if path is None or path in found:
            continue
        found.append(path)
        if name not in boxes:
            todo.extend(uses[path])
    if top not in defines:
        sys.exit(f"rtl_files: no module {top} in {folder}")
    print(" ".join(str(path) for path in packages + sorted(set(found) - set(packages))))


if __name__ == "__main__":
    main()
