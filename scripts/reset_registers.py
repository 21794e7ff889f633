#!/usr/bin/env python3
# ============================================================================
# reset_registers.py : register checks of the four-state power-up bench
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

from netlist import NetlistError, kit_macros, read_verilog

NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*(\[\d+\])*\.)*[A-Za-z_][A-Za-z0-9_]*$")
FLOP = re.compile(r"^(DFF|SDF)")
BIT_INDEX = re.compile(r"\[(\d+)\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


def read_list(path):
    """Register names in the order of the list, groups and comments dropped."""
    if not os.path.exists(path):
        raise NetlistError("no register list %s" % path)
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not NAME.match(text):
                raise NetlistError("%s:%d: '%s' is not a register name" % (path, number, text))
            if text in names:
                raise NetlistError("%s:%d: %s is listed twice" % (path, number, text))
            names.append(text)
    if not names:
        raise NetlistError("%s lists no register" % path)
    return names


def register_of(instance_name):
    """RTL register that an instance name holds a bit of: synthesis appends
    the bit index and a $ suffix naming the flop type, and the layout keeps
    that name."""
    return TRAILING_INDEX.sub("", instance_name.split("$", 1)[0])


def bit_key(instance_name, register):
    rest = instance_name[len(register):].split("$", 1)[0]
    return tuple(int(index) for index in BIT_INDEX.findall(rest))


def output_pin(macros, master):
    macro = macros.get(master)
    if macro is None:
        raise NetlistError("no LEF macro for flop cell %s" % master)
    outputs = [pin for pin, direction in macro.pins.items() if direction == "OUTPUT"]
    if len(outputs) != 1:
        raise NetlistError("flop cell %s has %d outputs" % (master, len(outputs)))
    return outputs[0]


def find_flops(netlist, top, names):
    """Flop instances and their output pins for each listed register."""
    modules = read_verilog(netlist)
    if top not in modules:
        raise NetlistError("%s holds no module %s" % (netlist, top))
    macros = kit_macros()
    listed = set(names)
    flops = {name: [] for name in names}
    for instance in modules[top].instances:
        register = register_of(instance.name)
        if register not in listed:
            continue
        if not FLOP.match(instance.master):
            raise NetlistError("%s of register %s is of cell %s, not a flop"
                               % (instance.name, register, instance.master))
        flops[register].append((instance.name, instance.master,
                                output_pin(macros, instance.master)))
    for name in names:
        flops[name].sort(key=lambda flop: bit_key(flop[0], name))
    return flops


# ----------------------------------------------------------------------------
# Bench lines
# ----------------------------------------------------------------------------

def rtl_lines(names):
    lines = []
    for name in names:
        lines.append('report_register("%s", $countbits(dut.%s, 1\'bx, 1\'bz), $bits(dut.%s));'
                     % (name, name, name))
    return lines


# Each flop is named as an escaped identifier, which ends at the space
# before its pin.
def netlist_lines(names, flops):
    lines = []
    for name in names:
        lines.append("unknown_bits = 0;")
        for instance, _, pin in flops[name]:
            lines.append("unknown_bits += $isunknown(dut.\\%s .%s);" % (instance, pin))
        lines.append('report_register("%s", unknown_bits, %d);' % (name, len(flops[name])))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="register names, one a line")
    parser.add_argument("--netlist", help="top netlist; without it the RTL names are checked")
    parser.add_argument("--top", default="rxd_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        names = read_list(args.list)
        if args.netlist:
            flops = find_flops(args.netlist, args.top, names)
        else:
            flops = None
    except (NetlistError, OSError) as error:
        print("ERROR: %s" % error)
        return 1

    # RTL view
    if flops is None:
        lines = rtl_lines(names)
        source = args.list
        print("%d registers checked by their RTL names" % len(names))

    # netlist view
    else:
        missing = [name for name in names if not flops[name]]
        print("%-28s %6s  %s" % ("register", "flops", "cells"))
        for name in names:
            cells = Counter(master for _, master, _ in flops[name])
            print("%-28s %6d  %s" % (name, len(flops[name]),
                                     " ".join("%s %d" % item for item in sorted(cells.items()))))
        total = sum(len(found) for found in flops.values())
        print("%-28s %6d" % ("total", total))
        print("FIGURE reset_register_flops %d" % total)
        for name in missing:
            print("ERROR: register %s matches no flop of %s in %s" % (name, args.top, args.netlist))
        if missing:
            return 1
        lines = netlist_lines(names, flops)
        source = "%s and %s" % (args.list, args.netlist)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// written by reset_registers.py from %s\n" % source)
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
