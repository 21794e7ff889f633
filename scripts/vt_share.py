#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold flavour shares over both levels
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_verilog

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_cells(module, tile_name):
    """Logic cells of one module by flavour. Taps, fillers and decaps have
    no function and are left out, and so are the tile instances."""
    counts = Counter()
    tiles = 0
    unknown = []
    for instance in module.instances:
        if instance.master == tile_name:
            tiles += 1
            continue
        if PHYSICAL.match(instance.master):
            continue
        flavour = FLAVOUR.search(instance.master)
        if flavour is None:
            unknown.append(instance.master)
            continue
        counts[NAMES[flavour.group(1)]] += 1
    return counts, tiles, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        tile_modules = read_verilog(args.tile_netlist)
        top_modules = read_verilog(args.top_netlist)
    except (NetlistError, OSError) as error:
        print("ERROR: %s" % error)
        print("FIGURE slvt_share_pct -1")
        return 1
    tile_name = next(iter(tile_modules))
    top_name = next(iter(top_modules))
    tile_counts, _, tile_unknown = count_cells(tile_modules[tile_name], tile_name)
    top_counts, tiles, top_unknown = count_cells(top_modules[top_name], tile_name)

    total = Counter()
    for flavour in NAMES.values():
        total[flavour] = top_counts[flavour] + tiles * tile_counts[flavour]
    cells = sum(total.values())

    print("%-10s %8s %8s %8s %8s" % ("level", "cells", "RVT", "LVT", "SLVT"))
    for level, counts in ((tile_name, tile_counts), (top_name, top_counts), ("both", total)):
        print("%-10s %8d %8d %8d %8d" % (level, sum(counts.values()), counts["RVT"],
                                         counts["LVT"], counts["SLVT"]))
    print("%d tiles counted" % tiles)

    problems = []
    for unknown in (tile_unknown, top_unknown):
        if unknown:
            problems.append("%d cells of no known flavour, such as %s" % (len(unknown), unknown[0]))
    if tiles == 0 or cells == 0:
        problems.append("no %s instance or no cell in %s" % (tile_name, top_name))
    share = 100.0 * total["SLVT"] / cells if cells else 0.0
    for problem in problems:
        print("ERROR: %s" % problem)
    print("FIGURE slvt_share_pct %.2f" % share)
    if share > args.max:
        print("ERROR: SLVT is %.2f%% of all cells, at most %.1f%% allowed" % (share, args.max))
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
