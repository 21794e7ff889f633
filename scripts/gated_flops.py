#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops behind a clock gate that can close
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, Design, is_constant, kit_macros, read_verilog

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")


class ClockTrace:
    """Walks clock pins back through repeaters and clock gates."""

    def __init__(self, design):
        self.design = design
        self.paths = {}

    def constant_source(self, net):
        """True where a net is a constant, a tie cell or repeaters of one."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if is_constant(net):
                return True
            driver = self.design.drivers.get(net)
            if driver is None:
                return False
            instance_name, pin = driver
            if instance_name in ("PORT", "ASSIGN"):
                if instance_name == "ASSIGN":
                    net = pin
                    continue
                return False
            master = self.design.master_of(instance_name)
            if TIE.match(master):
                return True
            if not REPEATER.match(master):
                return False
            net = self.design.net_of(instance_name, "A")
        return False

    def gate_can_close(self, gate):
        enable = self.design.net_of(gate, "ENA")
        test = self.design.net_of(gate, "SE")
        return not self.constant_source(enable) and not self.constant_source(test)

    def path(self, net):
        """Clock gates between a net and its root, nearest first, and the root."""
        if net in self.paths:
            return self.paths[net]
        gates = []
        root = None
        current = net
        visited = []
        while True:
            if current in self.paths:
                tail_gates, root = self.paths[current]
                gates.extend(tail_gates)
                break
            visited.append((current, len(gates)))
            if current is None or is_constant(current):
                root = "open"
                break
            driver = self.design.drivers.get(current)
            if driver is None:
                root = "undriven %s" % current
                break
            instance_name, pin = driver
            if instance_name == "PORT":
                root = pin
                break
            if instance_name == "ASSIGN":
                current = pin
                continue
            master = self.design.master_of(instance_name)
            if CLOCK_GATE.match(master) and pin == "GCLK":
                gates.append(instance_name)
                current = self.design.net_of(instance_name, "CLK")
            elif REPEATER.match(master):
                current = self.design.net_of(instance_name, "A")
            else:
                root = "logic %s" % instance_name
                break
        for visited_net, depth in visited:
            self.paths[visited_net] = (gates[depth:], root)
        return self.paths[net]


def count_level(design, tracer):
    """Flops of one level by whether a gate that can close clocks them."""
    closing = {}
    gated = 0
    flops = 0
    ungated = Counter()
    by_gate = Counter()
    odd_roots = Counter()
    for name, instance in design.instances.items():
        if not FLOP.match(instance.master):
            continue
        flops += 1
        gates, root = tracer.path(design.net_of(name, "CLK"))
        if root is None or not root.startswith("core_clk"):
            odd_roots[str(root)] += 1
        first = None
        for gate in gates:
            if gate not in closing:
                closing[gate] = tracer.gate_can_close(gate)
            if closing[gate]:
                first = gate
                break
        if first is None:
            ungated[gates[0] if gates else root] += 1
        else:
            gated += 1
            by_gate[first] += 1
    return flops, gated, ungated, by_gate, odd_roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--min", type=float, required=True, help="least share in percent")
    args = parser.parse_args()

    try:
        macros = kit_macros()
        tile_modules = read_verilog(args.tile_netlist)
        top_modules = read_verilog(args.top_netlist)
        tile_name = next(iter(tile_modules))
        top_name = next(iter(top_modules))
        tile = Design(tile_modules[tile_name], macros)
        top = Design(top_modules[top_name], macros, tile_modules)
    except (NetlistError, OSError) as error:
        print("ERROR: %s" % error)
        print("FIGURE gated_flop_share_pct -1")
        return 1

    problems = []
    tile_flops, tile_gated, tile_ungated, tile_by_gate, tile_roots = count_level(
        tile, ClockTrace(tile))
    top_tracer = ClockTrace(top)
    top_flops, top_gated, top_ungated, top_by_gate, top_roots = count_level(top, top_tracer)

    # A tile whose clock pin sits behind a gate that can close counts whole.
    tiles = [name for name, instance in top.instances.items() if instance.master == tile_name]
    tiles_behind_gate = 0
    for name in tiles:
        gates, root = top_tracer.path(top.net_of(name, "core_clk"))
        if any(top_tracer.gate_can_close(gate) for gate in gates):
            tiles_behind_gate += 1
        if root != "core_clk":
            problems.append("tile %s is clocked from %s" % (name, root))
    for roots in (tile_roots, top_roots):
        for root, count in roots.items():
            problems.append("%d flops clocked from %s" % (count, root))
    if not tiles:
        problems.append("no %s instance in %s" % (tile_name, top_name))
    if tile_flops == 0 or top_flops == 0:
        problems.append("a level has no flops")

    flops = top_flops + len(tiles) * tile_flops
    gated = top_gated + tiles_behind_gate * tile_flops + \
        (len(tiles) - tiles_behind_gate) * tile_gated
    share = 100.0 * gated / flops if flops else 0.0

    print("%-10s %8s %8s %8s" % ("level", "flops", "gated", "share"))
    for level, count, behind in ((tile_name, tile_flops, tile_gated),
                                 (top_name, top_flops, top_gated)):
        print("%-10s %8d %8d %7.2f%%" % (level, count, behind,
                                          100.0 * behind / count if count else 0.0))
    print("%-10s %8d %8d %7.2f%%  (%d tiles counted)" % ("both", flops, gated, share, len(tiles)))
    for level, ungated in ((tile_name, tile_ungated), (top_name, top_ungated)):
        for source, count in ungated.most_common(6):
            print("  %s: %d flops ungated, behind %s" % (level, count, source))
    for level, by_gate in ((tile_name, tile_by_gate), (top_name, top_by_gate)):
        for gate, count in by_gate.most_common(3):
            print("  %s: %d flops first closed by %s" % (level, count, gate))
    for problem in problems:
        print("ERROR: %s" % problem)
    print("FIGURE gated_flop_share_pct %.2f" % share)
    if share < args.min:
        print("ERROR: %.2f%% of flops are gated, at least %.1f%% required" % (share, args.min))
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
