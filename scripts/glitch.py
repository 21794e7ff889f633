#!/usr/bin/env python3
# ============================================================================
# glitch.py : timed against zero-delay activity and power
# ============================================================================

import argparse
import re
import sys

from power_ratio import PERIOD_PS, read_power, read_saif, saif_duration

TOGGLES = re.compile(r"\(TC\s+(\d+)\)")
UNKNOWN_TIME = re.compile(r"\(TX\s+(\d+)\)")
TILE_SCOPE = re.compile(r"/u_tile_\d+$")
LEVELS = ("top", "tiles", "total")
PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"GLITCH FAIL: {message}")
    return 1


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

def window(arguments):
    with open(arguments.windows) as source:
        rows = [line.split() for line in source if line.strip()]
    found = [row for row in rows if row[0] == arguments.run]
    if len(found) != 1 or len(found[0]) != 3:
        return fail(f"no single window of {arguments.run} in {arguments.windows}")
    begin, end = int(found[0][1]), int(found[0][2])
    if arguments.cycles:
        end = min(end, begin + arguments.cycles * PERIOD_PS)
    with open(arguments.out, "w") as out:
        out.write(f"{begin} {end}\n")
    print(f"glitch window {begin} to {end} ps ({(end - begin) // PERIOD_PS} cycles)")
    return 0


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

def read_summary(path):
    summary = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"unparsed line in {path}: {line.strip()[:60]}")
            summary[fields[0]] = int(fields[1]) if fields[1].isdigit() else fields[1]
    return summary


def annotation_misses(summary, unannotated_max, violations_max):
    needed = ("cells_in_file", "cells_matched", "cells_not_found", "cell_type_mismatches",
              "path_rows", "path_rows_applied", "wire_rows", "wire_rows_applied",
              "wire_rows_unresolved", "check_rows", "check_rows_applied", "skipped_constructs",
              "parse_errors", "rows_not_applied", "partial_instances",
              "unannotated_instances", "default_path_rows", "violations")
    missing = [name for name in needed if not isinstance(summary.get(name), int)]
    if missing:
        return [f"the annotation summary has no {', '.join(missing)}"]

    misses = []
    if summary["cells_matched"] == 0:
        misses.append("no cell of the design took a delay")
    for name in ("cells_not_found", "cell_type_mismatches", "wire_rows_unresolved",
                 "skipped_constructs", "parse_errors", "rows_not_applied"):
        if summary[name] != 0:
            misses.append(f"{name.replace('_', ' ')}: {summary[name]}")
    for rows in ("path_rows", "wire_rows", "check_rows"):
        if summary[f"{rows}_applied"] != summary[rows]:
            misses.append(f"{summary[f'{rows}_applied']} of {summary[rows]} "
                          f"{rows.replace('_', ' ')} applied")
    unannotated = summary["partial_instances"] + summary["unannotated_instances"]
    if unannotated > unannotated_max:
        misses.append(f"{unannotated} cells with a path at its default delay "
                      f"({summary['default_path_rows']} paths), at most {unannotated_max} allowed")
    if summary["violations"] > violations_max:
        misses.append(f"{summary['violations']} timing check violations, "
                      f"at most {violations_max} allowed")
    return misses


# ----------------------------------------------------------------------------
# Toggles
# ----------------------------------------------------------------------------

def net_counts(path):
    """Toggles and unknown ticks of every net, by scope, and the duration in ps."""
    header, scopes = read_saif(path)
    _, duration_ps = saif_duration(header)
    counts = {}
    for scope, nets in scopes.items():
        for net, record in nets.items():
            toggles = TOGGLES.search(record)
            unknown = UNKNOWN_TIME.search(record)
            if toggles is None or unknown is None:
                raise ValueError(f"{path}: no TC or TX field in the record of {scope}/{net}")
            counts[(scope, net)] = (int(toggles.group(1)), int(unknown.group(1)))
    return counts, duration_ps


def level(scope):
    return "tiles" if TILE_SCOPE.search(scope) else "top"


def toggles(arguments):
    summary = read_summary(arguments.annotation)
    print(f"SDF annotation: {summary.get('cells_matched')} cells, "
          f"{summary.get('path_rows_applied')} of {summary.get('path_rows')} cell paths, "
          f"{summary.get('wire_rows_applied')} of {summary.get('wire_rows')} wires, "
          f"{summary.get('check_rows_applied')} of {summary.get('check_rows')} timing checks; "
          f"{summary.get('violations')} violations")
    misses = annotation_misses(summary, arguments.unannotated_max, arguments.violations_max)

    zero, zero_ps = net_counts(arguments.zero)
    timed, timed_ps = net_counts(arguments.timed)
    window_ps = arguments.window[1] - arguments.window[0]
    for name, duration in (("zero-delay", zero_ps), ("timed", timed_ps)):
        if abs(duration - window_ps) > 0.5 * PERIOD_PS:
            misses.append(f"the {name} activity covers {duration:.0f} ps, the window {window_ps} ps")
    if zero.keys() != timed.keys():
        only = sorted(set(zero) ^ set(timed))
        misses.append(f"{len(only)} nets are recorded in one run alone, first {'/'.join(only[0])}")
    for miss in misses:
        print(f"GLITCH MISS: {miss}")
    if misses:
        return 1

    sums = {name: [0, 0, 0] for name in LEVELS}
    tiles = {}
    unknown = 0
    for key, (count, unknown_ticks) in zero.items():
        timed_count = timed[key][0]
        unknown += unknown_ticks + timed[key][1]
        for name in (level(key[0]), "total"):
            sums[name][0] += count
            sums[name][1] += timed_count
            sums[name][2] += timed_count > count
        if level(key[0]) == "tiles":
            tile = tiles.setdefault(key[0].rsplit("/", 1)[1], [0, 0])
            tile[0] += count
            tile[1] += timed_count
    fewer = sum(timed[key][0] < zero[key][0] for key in zero)
    if unknown:
        print(f"GLITCH MISS: nets are unknown for {unknown} ticks of the window")
        return 1
    if sums["total"][0] == 0:
        return fail("no net toggled in the zero-delay run")

    cycles = window_ps / PERIOD_PS
    print(f"{'level':6s} {'zero-delay':>12s} {'timed':>12s} {'ratio':>7s} {'glitchy nets':>13s}"
          f"  (toggles over {cycles:.0f} cycles)")
    for name in LEVELS:
        count, timed_count, glitchy = sums[name]
        print(f"{name:6s} {count:12d} {timed_count:12d} {timed_count / count:7.3f} {glitchy:13d}")
        print(f"FIGURE glitch_toggle_ratio_{name} {timed_count / count:.3f}")
    ratios = [timed_count / count for count, timed_count in tiles.values()]
    print(f"tile instances: {len(ratios)}, toggle ratio {min(ratios):.3f} to {max(ratios):.3f}")
    print(f"nets with fewer toggles in the timed run: {fewer}")

    # The nets that gain most in the first tile show where the glitches start.
    first = sorted(scope for scope in {key[0] for key in zero} if level(scope) == "tiles")[0]
    gains = sorted(((timed[key][0] - zero[key][0], key[1]) for key in zero if key[0] == first),
                   reverse=True)[:arguments.listed]
    with open(arguments.out, "w") as out:
        out.write(f"# {first}: nets with the most toggles added, per {cycles:.0f} cycles\n")
        for gain, net in gains:
            out.write(f"{net:24s} {zero[(first, net)][0]:8d} {timed[(first, net)][0]:8d} {gain:8d}\n")
    return 0


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def power(arguments):
    report = read_power(arguments.report)
    runs = ("zero", "timed")
    missing = [f"{run} {name}" for run in runs for name in LEVELS if (run, name) not in report]
    if missing:
        return fail(f"no power for {', '.join(missing)} in {arguments.report}")

    print(f"{'level':6s} {'activity':9s} " + " ".join(f"{part:>10s}" for part in PARTS) + "  (mW)")
    for name in LEVELS:
        for run in runs:
            print(f"{name:6s} {run:9s} " + " ".join(f"{value:10.3f}" for value in report[(run, name)]))
    for name in LEVELS:
        zero_total = report[("zero", name)][3]
        timed_total = report[("timed", name)][3]
        if zero_total <= 0.0:
            return fail(f"{name} power at zero delay is {zero_total} mW")
        rise = 100.0 * (timed_total - zero_total) / zero_total
        print(f"FIGURE glitch_power_{name}_zero_mw {zero_total:.3f}")
        print(f"FIGURE glitch_power_{name}_timed_mw {timed_total:.3f}")
        print(f"FIGURE glitch_power_{name}_rise_pct {rise:.1f}")
    print(f"FIGURE glitch_power_tile_zero_mw {report[('zero', 'tiles')][3] / arguments.tiles:.3f}")
    print(f"FIGURE glitch_power_tile_timed_mw {report[('timed', 'tiles')][3] / arguments.tiles:.3f}")
    print("GLITCH PASS")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window_command = commands.add_parser("window")
    window_command.add_argument("--windows", required=True)
    window_command.add_argument("--run", default="workload")
    window_command.add_argument("--cycles", type=int, default=0)
    window_command.add_argument("--out", required=True)

    toggles_command = commands.add_parser("toggles")
    toggles_command.add_argument("--zero", required=True)
    toggles_command.add_argument("--timed", required=True)
    toggles_command.add_argument("--annotation", required=True)
    toggles_command.add_argument("--window", type=int, nargs=2, required=True,
                                 metavar=("BEGIN_PS", "END_PS"))
    toggles_command.add_argument("--unannotated-max", type=int, required=True)
    toggles_command.add_argument("--violations-max", type=int, required=True)
    toggles_command.add_argument("--listed", type=int, default=40)
    toggles_command.add_argument("--out", required=True)

    power_command = commands.add_parser("power")
    power_command.add_argument("--report", required=True)
    power_command.add_argument("--tiles", type=int, default=16)

    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            return window(arguments)
        if arguments.command == "toggles":
            return toggles(arguments)
        return power(arguments)
    except (OSError, ValueError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
