#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : activity windows and load power ratios
# ============================================================================

import argparse
import re
import sys

from netlist import NetlistError, read_verilog

# ----------------------------------------------------------------------------
# Vector layout
# ----------------------------------------------------------------------------

# Bit positions in a line of in.hex, whose 516 bits run from core_rst_n
# down to axi_rready.
CORE_RESET_BIT = 515
CFG_RESET_BIT = 514
ADC_VALID_BIT = 513
AXI_VALID_BITS = (52, 15, 1)        # axi_awvalid, axi_wvalid, axi_arvalid

# The bench applies line L at a falling edge, and the rising edge that
# samples it is at L + 1.5 periods. A window edge falls a quarter period
# ahead of a rising edge, where the zero-delay netlist holds still.
PERIOD_PS = 1000
FIRST_EDGE_PS = 1500
EDGE_LEAD_PS = 250

# A window starts this many cycles after the first valid word, once every
# stage of the 14-cycle pipeline carries traffic, and for idle this many
# cycles after the last one, once every stage and gate has emptied.
SETTLE_CYCLES = 32
PARTIAL_PERIOD = 200
PARTIAL_VALID = 83

# The window ends at least this many lines before the vectors do, so that
# the run is stopped at the window's end before the bench reaches its
# verdict.
TAIL_CYCLES = 2

# Share of cell pin time at an unknown value that the window may hold
UNKNOWN_MAX_PCT = 1.0

RUNS = ("workload", "partial", "idle")
LEVELS = ("top", "tiles", "total")


def fail(message):
    print(f"POWER FAIL: {message}")
    return 1


def read_lines(path):
    lines = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise ValueError(f"{path} line {number} is no hex vector: {text[:40]}")
            lines.append({
                "valid": (value >> ADC_VALID_BIT) & 1,
                "axi": any((value >> bit) & 1 for bit in AXI_VALID_BITS),
                "reset": not ((value >> CORE_RESET_BIT) & 1 and (value >> CFG_RESET_BIT) & 1),
            })
    return lines


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def window(run, lines):
    valid = [index for index, line in enumerate(lines) if line["valid"]]
    if not valid:
        raise ValueError(f"{run}: no valid word in the vectors")
    first, last = valid[0], valid[-1]
    if run == "workload":
        start, end = first + SETTLE_CYCLES, last + 1
    elif run == "partial":
        start = first + PARTIAL_PERIOD
        periods = (last + 1 - start) // PARTIAL_PERIOD
        end = start + periods * PARTIAL_PERIOD
    elif run == "idle":
        start, end = last + 1 + SETTLE_CYCLES, len(lines)
    else:
        raise ValueError(f"no window rule for run {run}")
    end = min(end, len(lines) - TAIL_CYCLES)
    if end - start < PARTIAL_PERIOD:
        raise ValueError(f"{run}: window of {end - start} cycles is too short")
    return start, end


def check_window(run, lines, start, end):
    part = lines[start:end]
    words = sum(line["valid"] for line in part)
    expected = {
        "workload": len(part),
        "partial": len(part) * PARTIAL_VALID // PARTIAL_PERIOD,
        "idle": 0,
    }[run]
    if words != expected:
        raise ValueError(f"{run}: {words} valid words in the window, expected {expected}")
    accesses = sum(line["axi"] for line in part)
    if accesses != 0:
        raise ValueError(f"{run}: {accesses} AXI4-Lite requests in the window")
    resets = sum(line["reset"] for line in part)
    if resets != 0:
        raise ValueError(f"{run}: a reset is asserted in {resets} cycles of the window")
    return words


def windows(arguments):
    with open(arguments.out, "w") as out:
        for run in arguments.runs:
            lines = read_lines(f"{arguments.cases}/{run}/in.hex")
            start, end = window(run, lines)
            words = check_window(run, lines, start, end)
            begin_ps = FIRST_EDGE_PS + start * PERIOD_PS - EDGE_LEAD_PS
            end_ps = FIRST_EDGE_PS + end * PERIOD_PS - EDGE_LEAD_PS
            out.write(f"{run} {begin_ps} {end_ps}\n")
            print(f"{run:9s} window cycles {start} to {end} ({end - start} cycles, "
                  f"{100.0 * words / (end - start):.1f}% valid), {begin_ps} to {end_ps} ps")
    return 0


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------

# The simulator records the activity of nets, while the power analysis
# takes it on cell pins, so each net's record is copied to every cell pin
# on it, scope by scope.
SAIF_NAME = re.compile(r"(?:\\.|[^\s()\\])+")
UNKNOWN_TIME = re.compile(r"\(TX\s+(\d+)\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header lines and, for each scope path, its nets' records."""
    header = []
    scopes = {}
    stack = []
    in_nets = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]))
                scopes.setdefault("/".join(stack), {})
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets:
                match = SAIF_NAME.match(text[1:])
                if not text.startswith("(") or match is None:
                    raise ValueError(f"{path} line {number}: unparsed net record {text[:60]}")
                name = match.group(0)
                scopes["/".join(stack)][plain(name)] = text[1 + len(name):].strip()[:-1].strip()
            elif not stack and text.startswith("(") and text.endswith(")"):
                header.append(text)
            elif text != "(SAIFILE":
                raise ValueError(f"{path} line {number}: unparsed line {text[:60]}")
    return header, scopes


def saif_duration(header):
    """The file's duration in its own ticks and in ps."""
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    fields = dict((line.strip("()").split(None, 1) + [""])[:2] for line in header)
    scale = fields.get("TIMESCALE", "").split()
    if len(scale) != 2 or scale[1] not in units or "DURATION" not in fields:
        raise ValueError("the activity file gives no timescale or duration")
    ticks = float(fields["DURATION"])
    return ticks, ticks * float(scale[0]) * units[scale[1]]


def pins(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(read_verilog(path))
    header, scopes = read_saif(arguments.saif)
    top_scope = arguments.scope.strip("/")
    if top_scope not in scopes:
        raise ValueError(f"{arguments.saif} has no scope {top_scope}")
    if arguments.top not in modules:
        raise ValueError(f"no module {arguments.top} in the netlists")

    ticks, duration_ps = saif_duration(header)
    begin_ps, end_ps = arguments.window
    if abs(duration_ps - (end_ps - begin_ps)) > 0.5 * PERIOD_PS:
        return fail(f"{arguments.saif} covers {duration_ps:.0f} ps, "
                    f"the window {end_ps - begin_ps} ps")

    pin_count = 0
    missing = []
    unknown_time = 0

    def write_scope(out, module_name, scope):
        nonlocal pin_count, unknown_time
        nets = scopes.get(scope)
        if nets is None:
            raise ValueError(f"{arguments.saif} has no scope {scope}")
        for instance in modules[module_name].instances:
            if instance.master in modules:
                out.write(f"(INSTANCE {escaped(instance.name)}\n")
                write_scope(out, instance.master, f"{scope}/{instance.name}")
                out.write(")\n")
                continue
            records = []
            for pin, bits in instance.pins.items():
                if len(bits) != 1 or bits[0].startswith("1'b"):
                    continue
                pin_count += 1
                record = nets.get(bits[0])
                if record is None:
                    missing.append(f"{scope}/{instance.name}/{pin}")
                    continue
                unknown = UNKNOWN_TIME.search(record)
                if unknown is None:
                    raise ValueError(f"no TX field in the record of {scope}/{bits[0]}")
                unknown_time += int(unknown.group(1))
                records.append(f"({pin} {record})")
            if records:
                out.write(f"(INSTANCE {escaped(instance.name)}\n(NET\n")
                out.write("\n".join(records))
                out.write("\n)\n)\n")

    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        parts = top_scope.split("/")
        for part in parts:
            out.write(f"(INSTANCE {escaped(part)}\n")
        out.write("(NET\n")
        for name, record in scopes[top_scope].items():
            out.write(f"({escaped(name)} {record})\n")
        out.write(")\n")
        write_scope(out, arguments.top, top_scope)
        out.write(")\n" * len(parts) + ")\n")

    unknown_pct = 100.0 * unknown_time / max(pin_count * ticks, 1.0)
    print(f"{arguments.saif}: {pin_count - len(missing)} of {pin_count} cell pins "
          f"have activity, {unknown_pct:.3f}% of their time unknown")
    if missing:
        return fail(f"{len(missing)} cell pins have no activity, first {missing[0]}")
    if unknown_pct > UNKNOWN_MAX_PCT:
        return fail(f"cell pins are unknown for {unknown_pct:.2f}% of the window, "
                    f"at most {UNKNOWN_MAX_PCT}% allowed")
    return 0


# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

POWER_LINE = re.compile(r"^POWER (\w+) (\w+)((?: [-+0-9.eE]+){4})$")


def read_power(path):
    """Power in mW of each run and level: internal, switching, leakage, total."""
    power = {}
    with open(path) as report:
        for line in report:
            text = line.strip()
            match = POWER_LINE.match(text)
            if match is None:
                raise ValueError(f"unparsed line in {path}: {text[:60]}")
            values = [float(value) * 1e3 for value in match.group(3).split()]
            power[(match.group(1), match.group(2))] = values
    return power


def ratios(arguments):
    power = read_power(arguments.report)
    missing = [f"{run} {level}" for run in RUNS for level in LEVELS if (run, level) not in power]
    if missing:
        return fail(f"no power for {', '.join(missing)} in {arguments.report}")

    # The timed activity gives the reported figures; the zero-delay
    # activity's carry a suffix and stand beside them as a cross-check.
    tag = "" if arguments.activity == "timed" else "_zero_delay"
    print(f"activity: {arguments.activity}")
    print(f"{'run':9s} {'level':6s} {'internal':>10s} {'switching':>10s} "
          f"{'leakage':>10s} {'total':>10s}  (mW)")
    for run in RUNS:
        for level in LEVELS:
            internal, switching, leakage, total = power[(run, level)]
            print(f"{run:9s} {level:6s} {internal:10.3f} {switching:10.3f} "
                  f"{leakage:10.3f} {total:10.3f}")

    full = power[("workload", "total")][3]
    partial = power[("partial", "total")][3]
    idle = power[("idle", "total")][3]
    if full <= 0.0:
        return fail(f"full-load power is {full} mW")
    idle_pct = 100.0 * idle / full
    partial_pct = 100.0 * partial / full
    for run, name in zip(RUNS, ("full", "partial", "idle")):
        for level in LEVELS:
            suffix = "" if level == "total" else f"_{level}"
            print(f"FIGURE power_{name}{suffix}{tag}_mw {power[(run, level)][3]:10.3f}")
    print(f"FIGURE idle_ratio{tag}_pct {idle_pct:10.1f}")
    print(f"FIGURE partial_ratio{tag}_pct {partial_pct:10.1f}")

    misses = []
    if idle_pct > arguments.idle_max:
        misses.append(f"idle at {idle_pct:.1f}% of full load, limit {arguments.idle_max}%")
    if partial_pct > arguments.partial_max:
        misses.append(f"partial load at {partial_pct:.1f}% of full load, "
                      f"limit {arguments.partial_max}%")
    if not idle < partial < full:
        misses.append("power does not rise from idle through partial to full load")
    for miss in misses:
        print(f"POWER MISS ({arguments.activity}): {miss}")
    print("POWER FAIL" if misses else "POWER PASS")
    return 1 if misses else 0


def compare(arguments):
    """Timed power beside zero-delay power, run by run and level by level."""
    zero = read_power(arguments.zero)
    timed = read_power(arguments.timed)
    missing = [f"{name} {run} {level}" for name, power in (("zero-delay", zero), ("timed", timed))
               for run in RUNS for level in LEVELS if (run, level) not in power]
    if missing:
        return fail(f"no power for {', '.join(missing)}")
    print(f"{'run':9s} {'level':6s} {'zero-delay':>11s} {'timed':>11s} {'rise':>7s}  (mW, %)")
    for run in RUNS:
        for level in LEVELS:
            before, after = zero[(run, level)][3], timed[(run, level)][3]
            if before <= 0.0:
                return fail(f"{run} {level}: zero-delay power is {before} mW")
            rise = 100.0 * (after - before) / before
            print(f"{run:9s} {level:6s} {before:11.3f} {after:11.3f} {rise:7.1f}")
            if level == "total":
                name = {"workload": "full"}.get(run, run)
                print(f"FIGURE power_{name}_timed_rise_pct {rise:.1f}")
    for name, power in (("zero-delay", zero), ("timed", timed)):
        full = power[("workload", "total")][3]
        print(f"{name}: idle {100.0 * power[('idle', 'total')][3] / full:.1f}%, "
              f"partial {100.0 * power[('partial', 'total')][3] / full:.1f}% of full load")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    windows_command = commands.add_parser("windows")
    windows_command.add_argument("--cases", default="tests/cases")
    windows_command.add_argument("--runs", nargs="+", default=list(RUNS))
    windows_command.add_argument("--out", required=True)

    pins_command = commands.add_parser("pins")
    pins_command.add_argument("--saif", required=True)
    pins_command.add_argument("--netlist", action="append", required=True)
    pins_command.add_argument("--top", default="rxd_top")
    pins_command.add_argument("--scope", required=True)
    pins_command.add_argument("--window", type=int, nargs=2, required=True,
                              metavar=("BEGIN_PS", "END_PS"))
    pins_command.add_argument("--out", required=True)

    ratios_command = commands.add_parser("ratios")
    ratios_command.add_argument("--report", required=True)
    ratios_command.add_argument("--idle-max", type=float, required=True)
    ratios_command.add_argument("--partial-max", type=float, required=True)
    ratios_command.add_argument("--activity", choices=("timed", "zero-delay"), required=True)

    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--zero", required=True)
    compare_command.add_argument("--timed", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "windows":
            return windows(arguments)
        if arguments.command == "pins":
            return pins(arguments)
        if arguments.command == "compare":
            return compare(arguments)
        return ratios(arguments)
    except (OSError, ValueError, NetlistError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
