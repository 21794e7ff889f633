#!/usr/bin/env python3
# ============================================================================
# annotation_summary.py : SDF annotation and timing checks of a poppy run
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# poppy's summary lines
# ----------------------------------------------------------------------------

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<value>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells_in_file>\d+) matched "
    r"\((?P<cells_not_found>\d+) not found, (?P<cell_type_mismatches>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<path_rows>\d+) \((?P<path_rows_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wire_rows>\d+) \((?P<wire_rows_applied>\d+) applied, "
    r"(?P<wire_rows_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<check_rows>\d+) \((?P<check_rows_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); "
    r"negative delays clamped (?P<clamped_delays>\d+); "
    r"skipped constructs (?P<skipped_constructs>\d+); "
    r"parse errors (?P<parse_errors>\d+); "
    r"NTC \(31\.9\) (?P<shifted_nets>\d+) delayed nets shifted on (?P<shifted_instances>\d+) "
    r"instances \(max (?P<shift_max_ticks>\d+) ticks\), (?P<check_offsets>\d+) check offsets "
    r"\(\d+ looser than their own limit from sharing\), (?P<infeasible_checks>\d+) infeasible"
    r"(?:; coverage: (?P<full_instances>\d+) of (?P<annotatable_instances>\d+) annotatable "
    r"instances fully annotated \((?P<partial_instances>\d+) partial, "
    r"(?P<unannotated_instances>\d+) not, (?P<default_path_rows>\d+) path rows at default\))?$")

CHECK_LINE = re.compile(
    r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit \S+\): "
    r"(?P<violations>\d+) violation\(s\) on (?P<violating_instances>\d+) instance\(s\)$")

NOT_APPLIED_LINE = re.compile(r"^poppy: warning: \S+: (\d+) entries were not applied$")

COUNTS = ("cells_in_file", "cells_matched", "cells_not_found", "cell_type_mismatches",
          "path_rows", "path_rows_applied", "wire_rows", "wire_rows_applied",
          "wire_rows_unresolved", "check_rows", "check_rows_applied", "empty_values",
          "clamped_delays", "skipped_constructs", "parse_errors", "shifted_nets",
          "shifted_instances", "shift_max_ticks", "infeasible_checks")


def fail(message):
    print(f"ANNOTATION FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    annotations = []
    checks = []
    not_applied = 0
    try:
        with open(arguments.log) as log:
            for line in log:
                text = line.rstrip("\n")
                if text.startswith("[sdf]"):
                    match = SDF_LINE.match(text)
                    if match is None:
                        return fail(f"unparsed SDF line in {arguments.log}: {text[:80]}")
                    annotations.append(match)
                elif text.startswith("[tchk]"):
                    match = CHECK_LINE.match(text)
                    if match is None:
                        return fail(f"unparsed timing check line in {arguments.log}: {text[:80]}")
                    checks.append(match)
                else:
                    match = NOT_APPLIED_LINE.match(text)
                    if match is not None:
                        not_applied += int(match.group(1))
    except OSError as error:
        return fail(str(error))

    if len(annotations) != 1:
        return fail(f"{len(annotations)} SDF summary lines in {arguments.log}, expected 1")
    if len(checks) != 1:
        return fail(f"{len(checks)} timing check summary lines in {arguments.log}, expected 1")
    annotation = annotations[0]
    check = checks[0]

    # The coverage clause is printed only when some instance with specify
    # paths lacks a value, so its absence means full coverage.
    summary = {name: int(annotation.group(name)) for name in COUNTS}
    for name in ("partial_instances", "unannotated_instances", "default_path_rows"):
        value = annotation.group(name)
        summary[name] = int(value) if value is not None else 0
    summary["rows_not_applied"] = not_applied
    summary["violations"] = int(check.group("violations"))
    summary["violating_instances"] = int(check.group("violating_instances"))

    with open(arguments.out, "w") as out:
        out.write(f"sdf_file {annotation.group('file')}\n")
        out.write(f"sdf_value {annotation.group('value').lower()}\n")
        out.write(f"sdf_scope {annotation.group('scope')}\n")
        for name, value in summary.items():
            out.write(f"{name} {value}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
