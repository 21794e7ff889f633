#!/usr/bin/env python3
# ============================================================================
# eqcheck_placed.py : eqcheck job for a placed netlist
# ============================================================================

import argparse
import os
import re
import sys


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def without_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_placed.py: no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("eqcheck_placed.py: the netlist has no port " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # The removed outputs stay as wires, so that their drivers remain.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_placed.py: no output declaration of {port}")
    return text


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove-port", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.output))
    inputs = ["in/ref.v", "in/ref.v.boxes"]
    missing = [name for name in inputs if not os.path.exists(os.path.join(folder, name))]
    missing += [args.netlist] if not os.path.isfile(args.netlist) else []
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    missing += [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        sys.exit("eqcheck_placed.py: missing " + " ".join(missing))

    stem = os.path.splitext(os.path.basename(args.netlist))[0]
    candidate = f"in/{stem}_compared.v"
    with open(args.netlist) as source:
        text = without_ports(source.read(), args.top, args.remove_port.split())
    with open(os.path.join(folder, candidate), "w") as copy:
        copy.write(text)

    clocks = args.clocks.split()
    constants = dict(item.split("=") for item in args.constants.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['{candidate}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    if os.path.isdir(os.path.join(folder, "in/stages")):
        lines.append("hints: ['in/stages']")
    if constants:
        pairs = ", ".join(f"{name}: {value}" for name, value in constants.items())
        lines.append(f"constants: {{{pairs}}}")
    if len(clocks) > 1:
        lines.append("control_rule: off")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
