#!/usr/bin/env python3
# ============================================================================
# utilization.py : cells, taps and macros over the core of a layout
# ============================================================================

import argparse
import re
import sys

from netlist import NetlistError, kit_macros, read_lef

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
COMPONENTS = re.compile(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", re.M | re.S)
COMPONENT = re.compile(r"^- (\S+) (\S+)")


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+%s\s+(\S+)\s*$" % name, line)
            if match:
                return float(match.group(1))
    raise NetlistError("%s sets no %s" % (path, name))


def utilization(path, macros):
    """Area of cells, taps and macros over the core, the bounding box of the
    rows. Fillers and decaps only take up what is left, so they do not count."""
    with open(path) as handle:
        text = handle.read()
    units = UNITS.search(text)
    section = COMPONENTS.search(text)
    if units is None or section is None:
        raise NetlistError("%s has no units or no components" % path)
    scale = float(units.group(1))

    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    rows = 0
    for site, x, y, orient, count_x, count_y, step_x, step_y in ROW.findall(text):
        if site not in macros or macros[site].cls != "SITE":
            raise NetlistError("%s: no LEF for site %s" % (path, site))
        x, y = float(x) / scale, float(y) / scale
        width = int(count_x) * float(step_x) / scale
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + width)
        y_high = max(y_high, y + macros[site].height)
        rows += 1
    if rows == 0:
        raise NetlistError("%s has no rows" % path)
    core = (x_high - x_low) * (y_high - y_low)

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    records = [" ".join(record.split()) for record in section.group(2).split(";")]
    records = [record for record in records if record]
    if len(records) != int(section.group(1)):
        raise NetlistError("%s: %d components read, %s declared"
                           % (path, len(records), section.group(1)))
    for record in records:
        match = COMPONENT.match(record)
        if not match:
            raise NetlistError("%s: unread component '%s'" % (path, record[:60]))
        master = macros.get(match.group(2))
        if master is None:
            raise NetlistError("%s: no LEF for %s" % (path, match.group(2)))
        if master.cls.startswith("BLOCK"):
            kind = "macros"
        elif "SPACER" in master.cls:
            continue
        elif "WELLTAP" in master.cls or master.name.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "cells"
        area[kind] += master.width * master.height
        counts[kind] += 1
    return area, counts, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--max", type=float, required=True, help="largest placed utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--floorplan", help="floorplan layout, for the starting utilization")
    parser.add_argument("--start-setting", help="flow settings that give the starting target")
    parser.add_argument("--start-tolerance", type=float, default=0.02)
    args = parser.parse_args()

    problems = []
    try:
        macros = kit_macros()
        macros.update(read_lef(args.lef))
        results = [("", args.placed)]
        if args.floorplan:
            results.append(("start_", args.floorplan))
        figures = {}
        for prefix, path in results:
            area, counts, core = utilization(path, macros)
            share = sum(area.values()) / core
            figures[prefix] = share
            print("%-8s %s: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, "
                  "core %.1f um2" % (prefix.rstrip("_") or "layout", path, counts["cells"],
                                     area["cells"], counts["taps"], area["taps"],
                                     counts["macros"], area["macros"], core))
            print("FIGURE utilization_%s%s_pct %.2f" % (prefix, args.level, 100.0 * share))
        if args.floorplan:
            target = read_setting(args.start_setting, "utilization")
            if abs(figures["start_"] - target) > args.start_tolerance:
                problems.append("starting utilization %.1f%%, target %.0f%% within %.0f points"
                                % (100 * figures["start_"], 100 * target,
                                   100 * args.start_tolerance))
    except (NetlistError, OSError, TypeError) as error:
        print("ERROR: %s" % error)
        print("FIGURE utilization_%s_pct -1" % args.level)
        return 1

    if figures[""] > args.max:
        problems.append("placed utilization %.1f%%, at most %.0f%%"
                        % (100 * figures[""], 100 * args.max))
    for problem in problems:
        print("ERROR: %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
