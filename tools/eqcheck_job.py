#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck job file for one level
# ============================================================================

import argparse
import os
import sys


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # inputs written by synthesis, one level below the job
    folder = os.path.dirname(os.path.abspath(args.output))
    inputs = ["in/ref.v", "in/ref.v.boxes", "in/1_synth.v", "in/stages"]
    missing = [name for name in inputs if not os.path.exists(os.path.join(folder, name))]
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    missing += [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        sys.exit("eqcheck_job.py: missing " + " ".join(missing))

    clocks = args.clocks.split()
    constants = dict(item.split("=") for item in args.constants.split())

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/1_synth.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    if constants:
        pairs = ", ".join(f"{name}: {value}" for name, value in constants.items())
        lines.append(f"constants: {{{pairs}}}")

    # Glitches and crossings between clocks are left unchecked where the
    # level has more than one clock.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
