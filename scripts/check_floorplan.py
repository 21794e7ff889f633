#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
ROW_HEIGHT = 0.27
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

OUTPUTS = set()


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    OUTPUTS.add((macro, pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.special_stripes = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)",
                               text, re.M):
            x, y, orient, count, step = row.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              int(count) * float(step) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        self.parse_special(self.section(text, "SPECIALNETS"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def records(body):
        for record in body.split(";"):
            record = " ".join(record.split())
            if record.startswith("- "):
                yield record[2:]

    def parse_components(self, body):
        for record in self.records(body):
            words = record.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            status, x, y, orient = ("UNPLACED", 0, 0, "N")
            if place:
                status, x, y, orient = place.groups()
            self.components[words[0]] = {
                "master": words[1], "status": status, "orient": orient,
                "x": float(x) / self.units, "y": float(y) / self.units}

    def parse_pins(self, body):
        for record in self.records(body):
            name = record.split()[0]
            net = re.search(r"\+ NET (\S+)", record)
            direction = re.search(r"\+ DIRECTION (\S+)", record)
            use = re.search(r"\+ USE (\S+)", record)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                record)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
            pin = {"net": net.group(1) if net else name,
                   "direction": direction.group(1) if direction else "",
                   "use": use.group(1) if use else "SIGNAL", "layers": set(), "x": None,
                   "y": None}
            for layer, *_ in shapes:
                pin["layers"].add(layer)
            if place and shapes:
                px, py = (float(v) / self.units for v in place.groups()[:2])
                _, x1, y1, x2, y2 = shapes[0]
                pin["x"] = px + (float(x1) + float(x2)) / 2 / self.units
                pin["y"] = py + (float(y1) + float(y2)) / 2 / self.units
            self.pins[name] = pin

    def parse_nets(self, body):
        for record in self.records(body):
            name = record.split()[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", record)
            self.nets[name] = [(inst, pin) for inst, pin in connections]

    def parse_special(self, body):
        for record in self.records(body):
            name = record.split()[0]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                    r"\( (\*|-?\d+) (\*|-?\d+) \)", record):
                self.special_layers[name].add(layer)
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.special_stripes[layer].append(
                    (name, float(width) / self.units, float(x1) / self.units,
                     float(y1) / self.units, float(x2) / self.units, float(y2) / self.units))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        state = "PASS" if ok else "FAIL"
        print("%-5s %-10s %-28s %s" % (state, self.level, name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def component_box(layout, sizes, name):
    part = layout.components[name]
    width, height = sizes.get(part["master"], (0.0, 0.0))
    if part["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return part["x"], part["y"], part["x"] + width, part["y"] + height


def edge_of(layout, pin, tolerance=0.5):
    x1, y1, x2, y2 = layout.die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x1) < tolerance:
        return "west"
    if abs(pin["x"] - x2) < tolerance:
        return "east"
    if abs(pin["y"] - y1) < tolerance:
        return "south"
    if abs(pin["y"] - y2) < tolerance:
        return "north"
    return "inside"


def utilization(layout, sizes, classes):
    """Area of the standard cells, taps included, and of the rows."""
    row_area = sum(length * ROW_HEIGHT for _, _, length in layout.rows)
    area = 0.0
    for part in layout.components.values():
        if classes.get(part["master"], "").startswith("BLOCK"):
            continue
        width, height = sizes.get(part["master"], (0.0, 0.0))
        area += width * height
    return area, row_area


def check_inside_rows(report, layout, sizes, classes):
    """Every standard cell stands on a row of the core."""
    rows = defaultdict(list)
    for x, y, length in layout.rows:
        rows[round(y, 3)].append((x, x + length))
    outside = []
    for name, part in layout.components.items():
        if classes.get(part["master"], "").startswith("BLOCK") or part["status"] == "UNPLACED":
            continue
        x1, y1, x2, y2 = component_box(layout, sizes, name)
        spans = rows.get(round(y1, 3), [])
        if not any(low - 1e-3 <= x1 and x2 <= high + 1e-3 for low, high in spans):
            outside.append(name)
    report.item("cells on rows", not outside,
                "%d cells off the rows%s" % (len(outside), "" if not outside else ": " + outside[0]))


def check_taps(report, layout, sizes, classes, rule):
    taps = defaultdict(list)
    cells = []
    for name, part in layout.components.items():
        cls = classes.get(part["master"], "")
        if cls.startswith("BLOCK"):
            continue
        width, _ = sizes.get(part["master"], (0.0, 0.0))
        centre = part["x"] + width / 2
        key = round(part["y"], 3)
        if "WELLTAP" in cls or part["master"].startswith("TAPCELL"):
            taps[key].append(centre)
        else:
            cells.append((name, key, centre))
    worst = 0.0
    worst_name = ""
    for name, key, centre in cells:
        candidates = taps.get(key, [])
        distance = min((abs(centre - tap) for tap in candidates), default=math.inf)
        if distance > worst:
            worst, worst_name = distance, name
    report.item("taps", worst <= rule,
                "farthest cell %.1f um from a tap in its row (limit %.0f um)%s"
                % (worst, rule, "" if worst <= rule else ": " + worst_name))


def next_stop(layout, net, out_port, loads, drivers):
    """The scan input or the output port that a net reaches through repeaters."""
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current in seen:
            continue
        seen.add(current)
        if out_port in [pin for inst, pin in layout.nets.get(current, []) if inst == "PIN"]:
            return "port", None
        for inst, pin in loads.get(current, []):
            if pin == "SI" and SCAN_FLOP.match(layout.components.get(inst, {}).get("master", "")):
                return "flop", inst
        for inst, pin in loads.get(current, []):
            if pin == "A" and BUFFER.match(layout.components.get(inst, {}).get("master", "")):
                frontier.append(drivers.get((inst, "Y")))
    return None, None


def trace_chain(layout, start_net, out_port, loads, drivers):
    """Follows a chain from a net through scan flops and repeaters to a port."""
    chain = []
    net = start_net
    while len(chain) <= len(layout.components):
        kind, flop = next_stop(layout, net, out_port, loads, drivers)
        if kind == "port":
            return chain, True
        if kind is None or flop in chain:
            return chain, False
        chain.append(flop)
        net = drivers.get((flop, "QN"))
    return chain, False


def net_maps(layout):
    loads = defaultdict(list)
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = layout.components.get(inst, {}).get("master", "")
            if (master, pin) in OUTPUTS:
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    return loads, drivers


def check_scan(report, layout, settings, in_ports, out_ports, limit, keep_out):
    loads, drivers = net_maps(layout)
    chained = set()
    longest = 0
    broken = []
    for in_port, out_port in zip(in_ports, out_ports):
        start = layout.pins[in_port]["net"]
        chain, closed = trace_chain(layout, start, out_port, loads, drivers)
        if not closed:
            broken.append(in_port)
            continue
        longest = max(longest, len(chain))
        chained.update(chain)
        if chain and any(re.search(pattern, chain[-1]) for pattern in keep_out):
            broken.append(in_port + " ends on " + chain[-1])
    report.item("scan chains closed", not broken and len(in_ports) > 0,
                "%d chains from scan_in to scan_out%s"
                % (len(in_ports), "" if not broken else "; broken: " + ", ".join(broken[:4])))
    report.item("scan chain length", 0 < longest <= limit,
                "longest %d flops (limit %d)" % (longest, limit))
    scan_flops = {name for name, part in layout.components.items()
                  if SCAN_FLOP.match(part["master"])}
    plain = sorted(name for name, part in layout.components.items()
                   if FLOP.match(part["master"]) and not SCAN_FLOP.match(part["master"]))
    unexpected = [name for name in plain
                  if not any(re.search(pattern, name) for pattern in keep_out)]
    missing = scan_flops - chained
    report.item("scan flops stitched", not missing and not unexpected,
                "%d scan flops, %d in chains, %d plain flops kept out%s"
                % (len(scan_flops), len(chained & scan_flops), len(plain),
                   "" if not unexpected else "; plain: " + ", ".join(unexpected[:3])))

    enable = layout.pins[settings["scan_enable_port"]]["net"]
    fanout = int(settings["scan_enable_fanout"])
    reached = set()
    widest = 0
    frontier = [enable]
    while frontier:
        net = frontier.pop()
        sinks = loads.get(net, [])
        widest = max(widest, len(sinks))
        for inst, pin in sinks:
            master = layout.components.get(inst, {}).get("master", "")
            if BUFFER.match(master):
                frontier.append(drivers.get((inst, "Y")))
            else:
                reached.add((inst, pin))
    se_pins = {(name, "SE") for name in scan_flops}
    report.item("scan enable tree", se_pins <= reached and widest <= fanout,
                "%d of %d SE pins on the tree, widest net %d (limit %d)"
                % (len(se_pins & reached), len(se_pins), widest, fanout))


def check_layers(report, layout, settings, limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.item("routing layer setting", settings["max_route_layer"] == top_layer,
                "flow routes to %s, limit %s" % (settings["max_route_layer"], top_layer))
    high = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and any(layer_index(layer) > layer_index(top_layer) for layer in pin["layers"])]
    report.item("signal pin layers", not high,
                "no signal pin above %s%s" % (top_layer, "" if not high else ": " + high[0]))
    used = set()
    for layers in layout.special_layers.values():
        used |= layers
    over = [layer for layer in used if layer_index(layer) > layer_index(supply_layer)]
    report.item("supply layers", not over,
                "grid on %s (limit %s)" % (" ".join(sorted(used, key=layer_index)), supply_layer))


# ----------------------------------------------------------------------------
# rxd_tile
# ----------------------------------------------------------------------------

def check_tile(report, layout, floorplan, settings, sizes, classes):
    area, row_area = utilization(floorplan, sizes, classes)
    start = area / row_area
    target = settings["utilization"]
    report.item("starting utilization", abs(start - target) <= 0.02,
                "%.1f%% at the floorplan (target %.0f%%)" % (100 * start, 100 * target))
    area, row_area = utilization(layout, sizes, classes)
    report.item("placed utilization", area / row_area <= target + 0.15,
                "%.1f%% after placement (at most %.0f%%)" % (100 * area / row_area,
                                                            100 * (target + 0.15)))

    x1, y1, x2, y2 = layout.die
    wrong = [name for name, pin in layout.pins.items()
             if pin["use"] not in ("POWER", "GROUND") and
             (edge_of(layout, pin) != settings["pin_edge"] or
              pin["layers"] != {settings["pin_layer"]})]
    report.item("pin edge and layer", not wrong,
                "%d signal pins on the %s edge on %s%s"
                % (len([p for p in layout.pins.values() if p["use"] == "SIGNAL"]),
                   settings["pin_edge"], settings["pin_layer"],
                   "" if not wrong else "; wrong: " + ", ".join(wrong[:4])))
    clock = layout.pins.get("core_clk")
    middle = (y1 + y2) / 2
    report.item("clock pin at edge middle", clock is not None and clock["y"] is not None
                and abs(clock["y"] - middle) <= 0.05,
                "core_clk at y = %.3f um, middle %.3f um"
                % (clock["y"] if clock and clock["y"] is not None else -1, middle))
    outside = [name for name, part in layout.components.items()
               if part["status"] == "UNPLACED"]
    report.item("all cells placed", not outside, "%d unplaced" % len(outside))

    steps = ((x2 - x1) / settings["top_grid_x"], (y2 - y1) / settings["top_grid_y"])
    report.item("outline on the top's grid",
                all(abs(step - round(step)) < 1e-6 for step in steps),
                "%.3f by %.3f um, steps of %.3f and %.3f um"
                % (x2 - x1, y2 - y1, settings["top_grid_x"], settings["top_grid_y"]))
    check_inside_rows(report, layout, sizes, classes)
    check_taps(report, layout, sizes, classes, settings["tap_rule_um"])
    ins = sorted((n for n in layout.pins if n.startswith("scan_in")), key=bit_of)
    outs = sorted((n for n in layout.pins if n.startswith("scan_out")), key=bit_of)
    check_scan(report, layout, settings, ins, outs, int(settings["scan_chain_limit"]), [])
    check_layers(report, layout, settings, os.path.join(ROOT, "signoff/rxd_tile.limits.toml"))


def bit_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# ----------------------------------------------------------------------------
# rxd_top
# ----------------------------------------------------------------------------

def tile_index(name):
    numbers = [int(n) for n in re.findall(r"\d+", name.replace("\\", ""))]
    if len(numbers) == 1:
        return numbers[0]
    if len(numbers) == 2:
        return 2 * numbers[0] + numbers[1]
    return -1


def check_top(report, layout, settings, sizes, classes):
    x1, y1, x2, y2 = layout.die
    ratio = (y2 - y1) / (x2 - x1)
    report.item("outline ratio", abs(ratio - settings["top_height_ratio"]) <= 0.3,
                "%.1f by %.1f um, height %.2f times the width" % (x2 - x1, y2 - y1, ratio))

    tiles = {tile_index(name): name for name, part in layout.components.items()
             if part["master"] == "rxd_tile"}
    rows = int(settings["top_rows"])
    report.item("tile count", sorted(tiles) == list(range(2 * rows)),
                "%d tiles" % len(tiles))
    boxes = {index: component_box(layout, sizes, name) for index, name in tiles.items()}
    wrong = []
    for index, name in tiles.items():
        part = layout.components[name]
        west = index % 2 == 0
        expected = "N" if west else "FN"
        if part["orient"] != expected or part["status"] not in ("FIXED", "FIRM", "PLACED"):
            wrong.append("%s %s %s" % (name, part["orient"], part["status"]))
        box = boxes[index]
        if west and not box[2] < (x1 + x2) / 2 or not west and not box[0] > (x1 + x2) / 2:
            wrong.append(name + " in the wrong column")
    report.item("tile orientation", not wrong and tiles != {},
                "west column R0, east column MY%s" % ("" if not wrong else ": " + wrong[0]))

    channels = []
    for row in range(rows - 1):
        if 2 * row in boxes and 2 * row + 2 in boxes:
            channels.append(boxes[2 * row + 2][1] - boxes[2 * row][3])
    widest = max(channels, default=math.inf)
    report.item("channels", widest <= 12.0, "widest channel %.2f um (at most 12)" % widest)
    spine = (boxes[1][0] - boxes[0][2]) if 0 in boxes and 1 in boxes else 0.0
    needed = spine_needed(os.path.join(ROOT, "build/rxd_top/reports/spine_tracks.txt"))
    report.item("spine width", spine >= needed > 0,
                "%.2f um, track count needs %.2f um" % (spine, needed))

    halo = settings["tile_halo"]
    intruders = []
    for name, part in layout.components.items():
        if part["master"] == "rxd_tile" or part["status"] == "UNPLACED":
            continue
        cx1, cy1, cx2, cy2 = component_box(layout, sizes, name)
        for box in boxes.values():
            if cx1 < box[2] + halo - 1e-3 and cx2 > box[0] - halo + 1e-3 and \
               cy1 < box[3] + halo - 1e-3 and cy2 > box[1] - halo + 1e-3:
                intruders.append(name)
                break
    report.item("tile keep-out", not intruders,
                "no cell within %.2f um of a tile%s"
                % (halo, "" if not intruders else ": " + ", ".join(intruders[:3])))

    chains = sum(1 for n in layout.pins if n.startswith("scan_in"))
    tile_chains = (chains - own_chain_count(layout, tiles)) // max(1, len(tiles))
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(layout, pin)
        if name.startswith(("scan_in", "scan_out")):
            bit = bit_of(name)
            tile = bit // tile_chains if tile_chains else -1
            if tile in boxes:
                box = boxes[tile]
                want = "west" if tile % 2 == 0 else "east"
                if edge != want or not box[1] <= pin["y"] <= box[3]:
                    wrong.append(name)
            elif edge != "north":
                wrong.append(name)
            continue
        if name.startswith("adc_") or name in ("core_rst_n", "scan_en", "test_mode"):
            want = "south"
        elif name.startswith(("sym_", "axi_")) or name in ("cfg_rst_n", "cfg_phase"):
            want = "north"
        elif name == "core_clk":
            want = "west"
            if pin["y"] is None or abs(pin["y"] - (y1 + y2) / 2) > 0.5:
                wrong.append(name)
        else:
            want = "unknown"
        if edge != want:
            wrong.append(name)
    report.item("pin sides", not wrong,
                "%d signal pins by interface%s" % (len(layout.pins),
                                                   "" if not wrong else "; wrong: " +
                                                   ", ".join(wrong[:4])))

    m7 = [stripe for stripe in layout.special_stripes.get("M7", [])
          if abs(stripe[3] - stripe[5]) > abs(stripe[2] - stripe[4])]
    taken = sum(width for _, width, *_ in m7 if x1 <= m7[0][2] <= x2) if m7 else 0.0
    share = taken / (x2 - x1)
    report.item("M7 left free", share <= 0.30,
                "straps take %.1f%% of M7 across the die (at most 30%%)" % (100 * share))
    area, row_area = utilization(layout, sizes, classes)
    report.item("placed utilization", area / row_area <= settings["top_utilization_limit"],
                "top cells fill %.1f%% of the top's rows (at most %.0f%%)"
                % (100 * area / row_area, 100 * settings["top_utilization_limit"]))
    check_inside_rows(report, layout, sizes, classes)
    check_taps(report, layout, sizes, classes, settings["tap_rule_um"])

    ins = sorted((n for n in layout.pins if n.startswith("scan_in")), key=bit_of)
    own_in = [n for n in ins if bit_of(n) >= len(tiles) * tile_chains]
    own_out = ["scan_out[%d]" % bit_of(n) for n in own_in]
    keep_out = [pattern.replace(".", r"\.").replace("*", ".*").replace("$", r"\$")
                for pattern in settings["scan_keep_out"]]
    check_scan(report, layout, settings, own_in, own_out, int(settings["scan_chain_limit"]),
               keep_out)
    check_tile_chains(report, layout, tiles, tile_chains)
    check_layers(report, layout, settings, os.path.join(ROOT, "signoff/rxd_top.limits.toml"))


def own_chain_count(layout, tiles):
    pins = sorted((n for n in layout.pins if n.startswith("scan_in")), key=bit_of)
    for name in pins:
        if edge_of(layout, layout.pins[name]) == "north":
            return len(pins) - bit_of(name)
    return 0


def check_tile_chains(report, layout, tiles, tile_chains):
    loads, drivers = net_maps(layout)
    wrong = []
    for index, name in tiles.items():
        for chain in range(tile_chains):
            bit = index * tile_chains + chain
            net = layout.pins["scan_in[%d]" % bit]["net"]
            reach = follow_buffers(layout, net, loads, drivers)
            if (name, "scan_in[%d]" % chain) not in reach:
                wrong.append("scan_in[%d]" % bit)
            start = drivers.get((name, "scan_out[%d]" % chain))
            ports = [pin for inst, pin in layout.nets.get(start, []) if inst == "PIN"]
            for inst, pin in follow_buffers(layout, start, loads, drivers, ports=True):
                if inst == "PIN":
                    ports.append(pin)
            if "scan_out[%d]" % bit not in ports:
                wrong.append("scan_out[%d]" % bit)
    report.item("tile chains to ports", not wrong,
                "%d tile chains%s" % (len(tiles) * tile_chains,
                                      "" if not wrong else "; open: " + ", ".join(wrong[:4])))


def follow_buffers(layout, net, loads, drivers, ports=False):
    reached = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current is None:
            continue
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                if ports:
                    reached.add(("PIN", pin))
                continue
            master = layout.components.get(inst, {}).get("master", "")
            if BUFFER.match(master) and pin == "A":
                frontier.append(drivers.get((inst, "Y")))
            else:
                reached.add((inst, pin))
    return reached


def spine_needed(path):
    if not os.path.exists(path):
        return 0.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "spine_needed_um":
                return float(words[1])
    return 0.0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def mutate(layout, kind):
    """Plants one fault, to show that the check fails on it."""
    if kind == "pin-edge":
        name = next(n for n, p in layout.pins.items() if p["use"] == "SIGNAL" and
                    n != "core_clk")
        pin = layout.pins[name]
        x1, y1, x2, y2 = layout.die
        pin["x"] = x1 if abs(pin["x"] - x2) < 0.5 else x2
        print("planted: %s moved to the opposite edge" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rxd_tile", "rxd_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: 3_place.def)")
    parser.add_argument("--mutate", choices=["pin-edge"], help="plant a fault first")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build", args.level)
    placed = args.def_file or os.path.join(build, "3_place.def")
    settings = read_settings(os.path.join(ROOT, "flow", args.level, "setup.tcl"))
    settings.update(read_settings(os.path.join(ROOT, "flow/rxd_top/outline.tcl")))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    lefs = [os.path.join(platform, lef) for lef in KIT_LEFS]
    if args.level == "rxd_top":
        lefs.append(os.path.join(ROOT, "build/rxd_tile/views/rxd_tile.lef"))
    inputs = [placed] + lefs
    if args.level == "rxd_tile":
        inputs.append(os.path.join(build, "2_floorplan.def"))
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print("FAIL  %-10s %-28s %s" % (args.level, "inputs", "missing " + ", ".join(missing)))
        return 1

    sizes, classes = read_lef_sizes(lefs)
    layout = Layout(placed)
    if args.mutate:
        mutate(layout, args.mutate)
    report = Report(args.level)
    if args.level == "rxd_tile":
        check_tile(report, layout, Layout(os.path.join(build, "2_floorplan.def")), settings,
                   sizes, classes)
    else:
        check_top(report, layout, settings, sizes, classes)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed or report.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
