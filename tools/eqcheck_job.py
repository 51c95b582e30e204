#!/usr/bin/env python3
"""Job file for eqcheck: the placed netlist (in/net.v) against the RTL reference (in/ref.v)."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", help="name=level of the reset that starts both designs")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--ignored", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    if args.reset:
        name, level = args.reset.split("=")
        lines.append(f"reset: {{{name}: {level}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.ignored:
        lines.append(f"ignored_cells: [{', '.join(args.ignored)}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
