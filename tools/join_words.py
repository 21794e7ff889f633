#!/usr/bin/env python3
# ============================================================================
# join_words.py : one register of a reference from its array words
# ============================================================================

# The reference writer names the words of an unpacked array by element
# (r[1][3]), while a packed register of the same bits is named by one flat
# index (r[233]). The word flip-flops of the array are joined here into one
# flip-flop of the whole width, under the packed register's name, and each
# word wire becomes a slice of it, so that the equivalence check can pair
# the bits by name. Nothing else in the reference changes.

import argparse
import re
import sys

DFF = re.compile(
    r"  \\\$dff  #\(\n"
    r"    \.CLK_POLARITY\(1'h(?P<polarity>[01])\),\n"
    r"    \.WIDTH\(32'd(?P<width>\d+)\)\n"
    r"  \) (?P<cell>\S+) \(\n"
    r"    \.CLK\((?P<clock>[^\n]*)\),\n"
    r"    \.D\((?P<data>[^\n]*)\),\n"
    r"    \.Q\((?P<output>[^\n]*)\)\n"
    r"  \);\n")


def fail(message):
    print(f"join_words.py: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--register", required=True, help="hierarchical name, as u_slicer.point_e5")
    parser.add_argument("--shape", required=True, help="element counts of the unpacked dimensions, as 4x7")
    parser.add_argument("--first", choices=("low", "high"), required=True,
                        help="where element [0][0] lies in the packed register")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.reference) as source:
        text = source.read()
    shape = [int(count) for count in arguments.shape.split("x")]
    name = re.escape("\\" + arguments.register)
    word = re.compile(name + r"((?:\[\d+\])+) $")

    found = {}
    for match in DFF.finditer(text):
        output = word.match(match.group("output"))
        if output is None:
            continue
        index = tuple(int(value) for value in re.findall(r"\d+", output.group(1)))
        if len(index) != len(shape) or any(i >= n for i, n in zip(index, shape)):
            return fail(f"word {match.group('output')} does not fit the shape {arguments.shape}")
        found[index] = match

    expected = 1
    for count in shape:
        expected *= count
    if len(found) != expected:
        return fail(f"{len(found)} word registers of {arguments.register}, expected {expected}")
    clocks = {(match.group("clock"), match.group("polarity")) for match in found.values()}
    widths = {match.group("width") for match in found.values()}
    if len(clocks) != 1 or len(widths) != 1:
        return fail("the words differ in clock, edge or width")
    clock, polarity = clocks.pop()
    width = int(widths.pop())
    total = width * expected

    # Element order of the packed register, from its most significant word
    order = sorted(found)
    if arguments.first == "low":
        order.reverse()
    joined = "\\" + arguments.register + " "
    if re.search(r"wire \[\d+:0\] " + re.escape(joined) + ";", text):
        return fail(f"the reference already holds a wire {arguments.register}")

    first = min(found.values(), key=lambda match: match.start())
    text = text[:first.start()] + "@JOINED@" + text[first.end():]
    for match in found.values():
        if match is not first:
            text = text.replace(match.group(0), "", 1)
    slices = []
    for position, index in enumerate(order):
        low = (expected - 1 - position) * width
        slices.append(f"  assign {found[index].group('output')} = {joined}[{low + width - 1}:{low}];\n")
    cell = (f"  wire [{total - 1}:0] {joined};\n"
            f"  \\$dff  #(\n"
            f"    .CLK_POLARITY(1'h{polarity}),\n"
            f"    .WIDTH(32'd{total})\n"
            f"  ) joined_words (\n"
            f"    .CLK({clock}),\n"
            f"    .D({{ {', '.join(found[index].group('data') for index in order)} }}),\n"
            f"    .Q({joined})\n"
            f"  );\n")
    text = text.replace("@JOINED@", cell + "".join(slices), 1)

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"joined {expected} words of {width} bits into {arguments.register}[{total - 1}:0]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
