#!/usr/bin/env python3
# ============================================================================
# fault_netlist.py : plant a lost reset term in a layout netlist
# ============================================================================

# Each --gate names a clock gate instance and the reset register whose term
# its enable must hold. In the enable's cone, every input pin that a chain of
# buffers and inverters joins to that register is tied to the level that the
# register gives when it is not in reset, so the gate no longer opens for
# the reset. Nothing else changes. The output is a test input for the
# four-state power-up check and is never a hand-off netlist.

import argparse
import re
import sys

from netlist import NetlistError, Design, kit_macros, read_verilog

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CHAIN = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def register_of(instance_name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", instance_name))


def chain_level(design, net, register):
    """Level of net while the register is not in reset, or None if no chain."""
    inversions = 0
    while True:
        driver = design.drivers.get(net)
        if driver is None or driver[0] in ("PORT", "ASSIGN"):
            return None
        name, pin = driver
        master = design.master_of(name)
        if FLOP.match(master):
            if register_of(name) != register:
                return None
            inversions += 1 if pin == "QN" else 0
            return inversions % 2
        if not CHAIN.match(master):
            return None
        inversions += 1 if INVERTING.match(master) else 0
        inputs = [pin_name for pin_name in design.instances[name].pins
                  if design.direction(master, pin_name) != "OUTPUT"]
        if len(inputs) != 1:
            return None
        net = design.net_of(name, inputs[0])


def plan_edits(design, gate, register):
    if gate not in design.instances:
        raise NetlistError("no instance %s" % gate)
    if not CLOCK_GATE.match(design.master_of(gate)):
        raise NetlistError("%s is a %s, not a clock gate" % (gate, design.master_of(gate)))
    edits = []
    seen = set()
    pending = [design.net_of(gate, "ENA")]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] in ("PORT", "ASSIGN"):
            continue
        name = driver[0]
        master = design.master_of(name)
        if FLOP.match(master) or CLOCK_GATE.match(master):
            continue
        for pin in design.instances[name].pins:
            if design.direction(master, pin) == "OUTPUT":
                continue
            input_net = design.net_of(name, pin)
            level = chain_level(design, input_net, register)
            if level is None:
                pending.append(input_net)
            else:
                edits.append((name, pin, input_net, level))
    if not edits:
        raise NetlistError("the enable of %s holds no term of %s" % (gate, register))
    return edits


def apply_edits(text, edits):
    for name, pin, net, level in edits:
        spelled = ("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else (name + " ")
        start = text.find(spelled)
        if start < 0 or text.find(spelled, start + 1) >= 0:
            raise NetlistError("instance %s is not found exactly once in the text" % name)
        end = text.index(");", start)
        statement = text[start:end]
        pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(pin), re.escape(net)))
        changed, count = pattern.subn(".%s(1'b%d)" % (pin, level), statement)
        if count != 1:
            raise NetlistError("pin %s of %s is not joined to %s in the text" % (pin, name, net))
        text = text[:start] + changed + text[end:]
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="top netlist")
parser.add_argument("--tile-netlist", required=True, help="netlist of the hardened tile")
parser.add_argument("--gate", action="append", required=True, metavar="INSTANCE:REGISTER")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    macros = kit_macros()
    tile_modules = read_verilog(args.tile_netlist)
    top_modules = read_verilog(args.netlist)
    if len(top_modules) != 1:
        raise NetlistError("%s holds %d modules, one expected" % (args.netlist, len(top_modules)))
    top = Design(next(iter(top_modules.values())), macros, tile_modules)
    edits = []
    for entry in args.gate:
        gate, separator, register = entry.partition(":")
        if not separator or not register:
            raise NetlistError("--gate %s is not INSTANCE:REGISTER" % entry)
        planned = plan_edits(top, gate, register)
        for name, pin, net, level in planned:
            print("%s: %s.%s tied to %d in place of %s" % (gate, name, pin, level, net))
        edits.extend(planned)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(apply_edits(text, edits))
except NetlistError as error:
    sys.exit("fault_netlist: %s" % error)
print("%d pins tied in %s" % (len(edits), args.out))
