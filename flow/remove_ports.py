#!/usr/bin/env python3
"""Copy of a netlist without some output ports of its top module, for the equivalence check."""
import re
import sys


def main():
    path, top, removed = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"remove_ports: module {top} not in {path}")
    end = text.index(";", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.rstrip(")").split(",")]
    kept = [name for name in names if name.split("[")[0].strip("\\ ") not in removed]
    body_end = text.index("endmodule", end)
    body = text[end + 1:body_end]
    lines = []
    for line in body.split(";"):
        match = re.match(r"\s*output\s+(\[[^\]]+\]\s*)?(\S+)\s*$", line)
        if match and match.group(2) in removed:
            # the port's net stays as a plain wire
            lines.append(re.sub(r"\boutput\b", "wire", line, count=1))
        else:
            lines.append(line)
    sys.stdout.write(text[:start.end()] + "\n    " + ",\n    ".join(kept) + ");" + ";".join(lines) + text[body_end:])


if __name__ == "__main__":
    main()
