#!/usr/bin/env python3
# ============================================================================
# swap_gate_pins.py : netlist copy with one gate's inputs swapped
# ============================================================================
"""Copy a flat Verilog netlist with the nets on two input pins of one cell
instance exchanged. The instance is the Nth of the named cell (counting from
0 in file order) whose two pins carry different nets, so the copy always
differs in function from the original unless the gate is redundant. With
--feeds, only gates whose output Y drives a pin of that name on another
instance (D of a flop, say) are counted, and with --register as well, only
those where that instance's name contains the given text.

Usage: swap_gate_pins.py --cell CELL --pins A,B [--feeds PIN [--register TEXT]]
                         [--index N] IN OUT
"""

import argparse
import re
import sys

INSTANCE = r"^\s*%s\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);"
PIN = r"\.%s\s*\(\s*([^()]*?)\s*\)"


def loads_of(text, pin):
    """Maps each net to the instances whose pin PIN it drives."""
    loads = {}
    for match in re.finditer(INSTANCE % r"\S+", text, re.M | re.S):
        net = re.search(PIN % pin, match.group(2))
        if net is not None:
            loads.setdefault(net.group(1), []).append(match.group(1).strip())
    return loads


def swap_pins(text, cell, pins, index, feeds=None, register=None):
    first, second = pins
    seen = 0
    loads = loads_of(text, feeds) if feeds else {}
    for match in re.finditer(INSTANCE % re.escape(cell), text, re.M | re.S):
        body = match.group(2)
        nets = [re.search(PIN % pin, body) for pin in pins]
        if None in nets or nets[0].group(1) == nets[1].group(1):
            continue
        if feeds:
            output = re.search(PIN % "Y", body)
            names = loads.get(output.group(1), []) if output else []
            if not any(register is None or register in name
                       for name in names):
                continue
        if seen < index:
            seen += 1
            continue

        # Exchange the two connections in place
        placeholder = "\0"
        body = re.sub(PIN % first, ".%s(%s)" % (first, placeholder), body,
                      count=1)
        body = re.sub(PIN % second, ".%s(%s)" % (second, nets[0].group(1)),
                      body, count=1)
        body = body.replace(placeholder, nets[1].group(1), 1)

        name = match.group(1).strip()
        print("swap_gate_pins: %s %s .%s(%s) .%s(%s) exchanged"
              % (cell, name, first, nets[0].group(1), second,
                 nets[1].group(1)))
        return text[:match.start(2)] + body + text[match.end(2):]
    raise LookupError("fewer than %d instances of %s with distinct %s nets"
                      % (index + 1, cell, "/".join(pins)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--feeds")
    parser.add_argument("--register")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    pins = args.pins.split(",")
    if len(pins) != 2:
        sys.exit("swap_gate_pins: --pins takes two pin names")
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = swap_pins(text, args.cell, pins, args.index, args.feeds,
                         args.register)
    except LookupError as error:
        sys.exit("swap_gate_pins: %s" % error)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
