#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : full-load power by register class, unit and clock part
# ============================================================================
#
# Reads the power of every leaf cell at full load (power.tcl with
# POWER_CELL_REPORT set), once with the zero-delay activity and once with
# the timed activity, the final netlists of both levels and the timed
# net activity, and writes the breakdown that runs/power_recovery_01.rst
# quotes:
#
#   - flip-flops by register class in each level, with the share of cycles
#     in which each class's clock runs and in which its value changes;
#   - combinational power by unit, found by tracing each cell forward to the
#     registers that it feeds, with the timed-over-zero-delay rise;
#   - the clock network by part.
#
# A cell that the netlists name but the power files lack, a register name
# that no class matches, or an unparsed line stops the script with an error.

import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP_PREFIXES = ("SDFH", "SDFL", "DFFH", "DFFL", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE_PREFIX = "ICG"

# Register classes by name, in order; the first match wins.
TILE_CLASSES = [
    (r"^ffe_tap_e2$|^dfe_tap_e2$|^u_slicer\.dfe_tap_e3$", "taps"),
    (r"^u_slicer\.offset_e4$|^u_slicer\.point_e5$", "tap-derived copies (offsets, points)"),
    (r"^lookahead_q$|^threshold_(low|mid|high)_q$|^data_level_q$|^cfg_write_q$",
     "configuration"),
    (r"^ffe_half_correlation_q$|^dfe_half_correlation_q$|^sample_sign_e\d+$", "LMS"),
    (r"^word_valid$|^gate_en_q$|^entry_en_q$|^reset_q$|^nrz_e\d+$|^copies_loaded_q$|^hold_pointer_q$"
     r"|^offset_stale_q$|^point_stale_q$", "control and valid"),
    (r"^sample_e2$|^tail_state_e2$|^prefix_map_e10$", "data pipeline: tile input"),
    (r"^g_position\.u_ffe\.(product_e3|sum_e4|tail_product_e3|tail_e4|equalized)$",
     "data pipeline: FFE and tail"),
    (r"^hold_e\d+$|^g_hold_slot\.slot_q$|^entry_state_e10$|^sym_out$|^decision_half_sum_q$",
     "data pipeline: maps, resolution, symbols"),
]

TOP_CLASSES = [
    (r"^u_capture\.", "ADC capture"),
    (r"^u_row_\d+\.(ffe_taps_q|dfe_taps_q)$", "spine rows: taps"),
    (r"^u_row_\d+\.(samples_q|mode_q|tail_state_q)$", "spine rows: samples, mode, IIR copy"),
    (r"^u_row_\d+\.(west_prefix_q|east_prefix_q|entry_state_q)$", "spine rows: prefix maps"),
    (r"^u_row_\d+\.(select_q|data_q)$", "spine rows: configuration bus"),
    (r"^u_row_\d+\.", "spine rows: control"),
    (r"^u_symbols\.", "symbol output and spine"),
    (r"^u_prefix\.", "prefix resolution"),
    (r"^u_iir\.", "IIR state and queue"),
    (r"^u_lms\.", "LMS"),
    (r"^u_tags\.", "word tags"),
    (r"^u_regfile\.", "configuration: register file"),
    (r"^u_config\.", "configuration: bus"),
    (r"^u_clock_reset\.|^u_sync|reset|^u_cfg", "clock and reset"),
]

# Units of the combinational logic, by the class of the registers it feeds
TILE_UNITS = [
    (r"^g_position\.u_ffe\.product_e3$", "FFE products"),
    (r"^g_position\.u_ffe\.sum_e4$", "FFE sums"),
    (r"^g_position\.u_ffe\.(tail_product_e3|tail_e4|equalized)$",
     "IIR tail, round and saturate"),
    (r"^u_slicer\.|^hold_e6$", "slicers and maps"),
    (r"^entry_state_e10$|^sym_out$|^decision_half_sum_q$", "resolution and symbol map"),
    (r"^ffe_half_correlation_q$|^dfe_half_correlation_q$|^sample_sign_e\d+$",
     "LMS correlations"),
    (r"^lookahead_q$|^threshold_(low|mid|high)_q$|^data_level_q$|^cfg_write_q$",
     "configuration"),
    (r".", "tile input, control and pipeline"),
]

TOP_UNITS = [
    (r"^u_capture\.", "ADC capture"),
    (r"^u_row_\d+\.", "spine rows"),
    (r"^u_symbols\.", "symbol output"),
    (r"^u_prefix\.", "prefix resolution"),
    (r"^u_iir\.", "IIR state update"),
    (r"^u_lms\.", "LMS accumulators"),
    (r"^u_tags\.", "word tags"),
    (r"^u_regfile\.|^u_config\.", "configuration"),
    (r".", "clock, reset and control"),
]


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    """Register name of a flop instance, without bit indices or cell suffixes."""
    name = plain(instance)
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.u_icg$", "", name)
    return name


def classify(name, table, what):
    for pattern, label in table:
        if re.search(pattern, name):
            return label
    fail(f"no {what} matches {name}")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_module(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {module} in {path}")
    body = match.group(1)
    cells = {}
    for master, name, pins in INSTANCE_RE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN_RE.findall(pins)})
    if not cells:
        fail(f"no cells in module {module} of {path}")
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
    return cells, ports


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def is_clock_gate(master):
    return master.startswith(CLOCK_GATE_PREFIX)


def analyse(cells, clock_port, flop_classes, unit_table):
    """Gives each cell a group (sequential, clock, combinational) and a label."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: from the clock port through buffers, inverters and gates
    clock_cells = set()
    clock_nets = set()
    front = [clock_port]
    while front:
        net = front.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_flop(master) or master == "rxd_tile":
                continue
            if is_clock_gate(master) and pin != "CLK":
                continue
            if name not in clock_cells:
                clock_cells.add(name)
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS:
                        front.append(out_net)

    # Combinational cells: the units of the registers that each one feeds
    memo = {}

    def endpoints(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        master, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(net, []):
                load_master, _ = cells[load]
                if load_master == "rxd_tile":
                    found.add("buffers to the tiles")
                elif is_flop(load_master):
                    if load_pin in ("SI", "SE"):
                        found.add("scan")
                    else:
                        found.add(classify(register_name(load), unit_table, "unit"))
                elif is_clock_gate(load_master):
                    found.add("clock gate enables")
                elif load in clock_cells:
                    found.add("clock gate enables")
                else:
                    found |= endpoints(load)
        memo[name] = frozenset(found)
        return memo[name]

    labels = {}
    sys.setrecursionlimit(100000)
    for name, (master, pins) in cells.items():
        if master == "rxd_tile":
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            labels[name] = ("none", "fill and taps")
        elif is_flop(master):
            labels[name] = ("sequential", classify(register_name(name), flop_classes, "register class"))
        elif name in clock_cells:
            if is_clock_gate(master):
                labels[name] = ("clock", "clock gates")
            else:
                labels[name] = ("clock", "clock buffers and wire")
        elif master.startswith("TIE"):
            labels[name] = ("combinational", "ties")
        else:
            units = endpoints(name)
            if not units:
                labels[name] = ("combinational", "outputs and unloaded")
            elif len(units) == 1:
                labels[name] = ("combinational", next(iter(units)))
            else:
                labels[name] = ("combinational", "shared: " + " + ".join(sorted(units)))
    return labels, drivers, clock_nets


# ----------------------------------------------------------------------------
# Power and activity
# ----------------------------------------------------------------------------

def read_cells(path):
    power = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        for line in source:
            fields = line.split()
            if len(fields) != 8 or fields[0] != "CELL":
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[2]] = tuple(float(value) for value in fields[4:8])
    if not power:
        fail(f"no cells in {path}")
    return power


def read_saif_toggles(path):
    """Toggle counts by scope ('' for the top, else the tile instance) and net."""
    toggles = collections.defaultdict(dict)
    duration = None
    stack = []
    net_re = re.compile(r"^\((\\?\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$")
    header = ("(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME", "(DIVIDER", "(TIMESCALE")
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line == "":
                continue
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith(header):
                continue
            elif line == "(SAIFILE":
                stack.append(("file", ""))
            elif line.startswith("(INSTANCE "):
                stack.append(("instance", line.split()[1]))
            elif line == "(NET":
                stack.append(("net", ""))
            elif line == ")":
                if not stack:
                    fail(f"unbalanced parenthesis in {path}")
                stack.pop()
            else:
                match = net_re.match(line)
                if not match or not stack or stack[-1][0] != "net":
                    fail(f"unparsed line in {path}: {line}")
                scopes = [name for kind, name in stack if kind == "instance"]
                where = "/".join(scopes[2:])
                toggles[where][plain(match.group(1))] = int(match.group(2))
    if duration is None:
        fail(f"no DURATION in {path}")
    if stack:
        fail(f"{path} ends inside an open scope")
    return toggles, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells-zero", required=True)
    parser.add_argument("--cells-timed", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--saif", required=True, help="net activity of the timed full-load run")
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tile_cells, _ = read_module(arguments.tile_netlist, "rxd_tile")
    top_cells, _ = read_module(arguments.top_netlist, "rxd_top")
    tiles = sorted(name for name, (master, _) in top_cells.items() if master == "rxd_tile")
    if len(tiles) != 16:
        fail(f"{len(tiles)} tile instances in the top netlist, expected 16")
    top_leaves = {name: value for name, value in top_cells.items() if value[0] != "rxd_tile"}

    tile_labels, tile_drivers, _ = analyse(tile_cells, "core_clk", TILE_CLASSES, TILE_UNITS)
    top_labels, top_drivers, _ = analyse(top_cells, "core_clk", TOP_CLASSES, TOP_UNITS)

    zero = read_cells(arguments.cells_zero)
    timed = read_cells(arguments.cells_timed)
    toggles, duration = read_saif_toggles(arguments.saif)
    cycles = duration / arguments.period_ps

    # Sums: (level, group, label) -> [internal, switching, leakage, total] for
    # the timed and the zero-delay activity
    sums = collections.defaultdict(lambda: [0.0] * 8)
    counts = collections.Counter()
    activity = collections.defaultdict(lambda: [0, 0.0, 0.0])

    def add(level, group, label, key):
        if key not in timed or key not in zero:
            fail(f"no power for cell {key}")
        entry = sums[(level, group, label)]
        for index in range(4):
            entry[index] += timed[key][index]
            entry[4 + index] += zero[key][index]

    for name, (group, label) in top_labels.items():
        add("rxd_top", group, label, name)
        counts[("rxd_top", group, label)] += 1
    for tile in tiles:
        for name, (group, label) in tile_labels.items():
            add("rxd_tile", group, label, f"{tile}/{name}")
            counts[("rxd_tile", group, label)] += 1

    # Register activity: the clock net's toggles give the cycles in which the
    # clock runs, and the output net's toggles the cycles in which it changes.
    def flop_activity(level, cells, labels, scope):
        nets = toggles.get(scope)
        if nets is None:
            fail(f"no activity of scope '{scope}' in {arguments.saif}")
        for name, (master, pins) in cells.items():
            group, label = labels[name]
            if group != "sequential":
                continue
            clock = pins.get("CLK")
            output = pins.get("QN", pins.get("Q"))
            if clock not in nets or output not in nets:
                fail(f"no activity of {scope}/{name} ({clock}, {output})")
            entry = activity[(level, label)]
            entry[0] += 1
            entry[1] += nets[clock] / 2.0 / cycles
            entry[2] += nets[output] / cycles

    flop_activity("rxd_top", top_leaves, top_labels, "")
    for tile in tiles:
        flop_activity("rxd_tile", tile_cells, tile_labels, tile)

    total_timed = sum(value[3] for value in timed.values())
    listed_timed = sum(entry[3] for entry in sums.values())
    if abs(total_timed - listed_timed) > 1e-6 * max(total_timed, 1e-12):
        fail(f"the classes sum to {listed_timed} W, the cells to {total_timed} W")

    with open(arguments.out, "w") as out:
        out.write(f"# power_breakdown.py: {cycles:.0f} cycles of full load, TT, power in mW\n")
        out.write("# columns: level group label cells internal switching leakage total "
                  "zero_delay_total rise_pct\n")
        for key in sorted(sums, key=lambda k: (k[0], k[1], -sums[k][3])):
            level, group, label = key
            entry = sums[key]
            if entry[3] == 0.0 and entry[7] == 0.0:
                continue
            rise = 100.0 * (entry[3] - entry[7]) / entry[7] if entry[7] > 0 else 0.0
            out.write("ROW\t{}\t{}\t{}\t{}\t{:.3f}\t{:.3f}\t{:.4f}\t{:.3f}\t{:.3f}\t{:.1f}\n".format(
                level, group, label, counts[key], entry[0] * 1e3, entry[1] * 1e3,
                entry[2] * 1e3, entry[3] * 1e3, entry[7] * 1e3, rise))
        out.write("# columns: level class flops clock_runs_pct value_changes_pct\n")
        for key in sorted(activity):
            level, label = key
            flops, runs, changes = activity[key]
            out.write("FLOPS\t{}\t{}\t{}\t{:.1f}\t{:.1f}\n".format(
                level, label, flops, 100.0 * runs / flops, 100.0 * changes / flops))
        out.write("TOTAL\t{:.3f}\t{:.3f}\n".format(
            total_timed * 1e3, sum(value[3] for value in zero.values()) * 1e3))
    return 0


if __name__ == "__main__":
    sys.exit(main())
