#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths and polarities for the shift bench
# ============================================================================

import argparse
import re
import sys

from netlist import NetlistError, Design, kit_macros, read_verilog

REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.problem = None


def read_report(path):
    """Chain lengths by scan input port, as the stitching step wrote them."""
    lengths = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:4] != ["scan_in", "scan_out", "clock", "length"]:
        raise NetlistError("%s has no chain table" % path)
    for words in lines[1:]:
        if len(words) < 4 or not words[3].isdigit():
            raise NetlistError("%s: unreadable line '%s'" % (path, " ".join(words)))
        lengths[words[0]] = (words[1], int(words[3]))
    return lengths


def next_stops(design, net, tile_chains):
    """Scan inputs, tile scan pins and output ports that a net reaches
    through buffers and inverters, each with the inversions on the way."""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance_name, pin in design.loads.get(current, []):
            if instance_name == "PORT":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin, inverted))
                continue
            if instance_name == "ASSIGN":
                frontier.append((pin, inverted))
                continue
            master = design.master_of(instance_name)
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance_name, inverted))
            elif master in tile_chains and pin.startswith("scan_in["):
                stops.append(("tile", (instance_name, pin), inverted))
            elif REPEATER.match(master) and pin == "A":
                frontier.append((design.net_of(instance_name, "Y"), inverted))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((design.net_of(instance_name, "Y"), inverted ^ 1))
    return stops


def trace(design, index, tile_chains):
    chain = Chain(index)
    in_port = "scan_in[%d]" % index
    end_port = "scan_out[%d]" % index
    net = in_port
    visited = set()
    while True:
        stops = next_stops(design, net, tile_chains)
        if len(stops) != 1:
            where = "scan_in" if not chain.flops else chain.flops[-1]
            if not stops:
                chain.problem = "open after %s (%d flops)" % (where, chain.length)
            else:
                chain.problem = "branches after %s to %s" % (
                    where, ", ".join(str(stop[1]) for stop in stops[:3]))
            return chain
        kind, target, inverted = stops[0]
        chain.inversions += inverted
        if kind == "port":
            if target != end_port:
                chain.problem = "ends at %s" % target
            return chain
        if kind == "flop":
            if target in visited:
                chain.problem = "loops at %s" % target
                return chain
            visited.add(target)
            chain.flops.append(target)
            chain.length += 1
            chain.inversions += 1
            net = design.net_of(target, "QN")
        else:
            instance_name, pin = target
            tile_chain = tile_chains[design.master_of(instance_name)][int(pin[8:-1])]
            if tile_chain.problem:
                chain.problem = "tile %s chain %s %s" % (instance_name, pin, tile_chain.problem)
                return chain
            chain.flops.append(instance_name)
            chain.length += tile_chain.length
            chain.inversions += tile_chain.inversions
            net = design.net_of(instance_name, pin.replace("scan_in", "scan_out"))


def trace_level(design, tile_chains):
    count = len(design.module.port_bits("scan_in"))
    if count == 0 or count != len(design.module.port_bits("scan_out")):
        raise NetlistError("%s has no matching scan ports" % design.module.name)
    return [trace(design, index, tile_chains) for index in range(count)]


def unchained_flops(design, chains):
    chained = set()
    for chain in chains:
        chained.update(chain.flops)
    return sorted(name for name, instance in design.instances.items()
                  if SCAN_FLOP.match(instance.master) and name not in chained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain table of the stitching step")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-report")
    parser.add_argument("--out", required=True, help="expected chains for the bench ($readmemh)")
    args = parser.parse_args()

    problems = []
    try:
        macros = kit_macros()
        modules = read_verilog(args.netlist)
        tile_chains = {}
        expected = {}
        if args.tile_netlist:
            tile_modules = read_verilog(args.tile_netlist)
            tile_name = next(iter(tile_modules))
            tile = Design(tile_modules[tile_name], macros)
            tile_chains[tile_name] = trace_level(tile, {})
            tile_lengths = read_report(args.tile_report)
            modules.update(tile_modules)
        top_name = [name for name in modules if name not in tile_chains][0]
        design = Design(modules[top_name], macros, modules)
        chains = trace_level(design, tile_chains)
        lengths = read_report(args.report)
    except (NetlistError, OSError, StopIteration, IndexError) as error:
        print("ERROR: %s" % error)
        print("FIGURE scan_chains_traced -1")
        return 1

    # expected length of each chain from the stitching reports
    for chain in chains:
        port = "scan_in[%d]" % chain.index
        if port in lengths:
            expected[chain.index] = lengths[port][1]
        elif tile_chains:
            tile_chain = chain.index % len(next(iter(tile_chains.values())))
            expected[chain.index] = tile_lengths.get("scan_in[%d]" % tile_chain, (0, 0))[1]
        if expected.get(chain.index, 0) == 0:
            problems.append("scan_in[%d] has no length in the reports" % chain.index)

    for chain in chains:
        if chain.problem:
            problems.append("scan_in[%d]: %s" % (chain.index, chain.problem))
        elif chain.length != expected.get(chain.index):
            problems.append("scan_in[%d]: %d flops traced, %d in the report"
                            % (chain.index, chain.length, expected.get(chain.index, 0)))
    loose = unchained_flops(design, chains)
    if loose:
        problems.append("%d scan flops in no chain, such as %s" % (len(loose), loose[0]))

    # An untraced chain is expected with one inversion a flop, so that the
    # bench still runs on it and shows the break.
    with open(args.out, "w") as out:
        out.write("// bit 16: scan_out inverted against scan_in, bits 15:0: length\n")
        for chain in chains:
            length = expected.get(chain.index, 0)
            inversions = length if chain.problem else chain.inversions
            out.write("%05x  // scan_in[%d] %d flops%s\n"
                      % ((inversions % 2) << 16 | length, chain.index, length,
                         ", inverting" if inversions % 2 else ""))

    traced = sum(1 for chain in chains if not chain.problem)
    inverting = sum(1 for chain in chains if not chain.problem and chain.inversions % 2)
    print("%s: %d chains, %d traced, %d inverting, %d to %d flops"
          % (top_name, len(chains), traced, inverting,
             min(expected.values(), default=0), max(expected.values(), default=0)))
    for problem in problems[:20]:
        print("ERROR: %s" % problem)
    print("FIGURE scan_chains_traced_%s %d" % (top_name, traced))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
