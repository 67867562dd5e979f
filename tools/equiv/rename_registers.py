#!/usr/bin/env python3
# ============================================================================
# rename_registers.py : netlist copy with renumbered vector bits
# ============================================================================
"""Copy a flat Verilog netlist and add an offset to the last bit index of
the vectors that a rules file names, in instance and net names alike. Only
names change, so the copy has the function of the original.

Each line of the rules file holds a regular expression for the vector's
hierarchical name and the offset to add, such as
``u_checker\\.(f1_pc|d_pc) 2``. Blank lines and lines from ``#`` on are
skipped. A rule that matches no name is an error.

Usage: rename_registers.py --rules FILE IN OUT
"""

import argparse
import re
import sys


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ValueError("%s:%d: expected a pattern and an offset"
                                 % (path, number))
            rules.append((fields[0], int(fields[1])))
    return rules


def rename(text, rules):
    counts = []
    for pattern, offset in rules:
        # Vector name, then any array indices, then the bit index
        expression = re.compile(r"(?P<name>(?:%s)(?:\[\d+\])*?)\[(?P<bit>\d+)\](?=[\s$]|$)"
                                % pattern)
        text, count = expression.subn(
            lambda match: "%s[%d]" % (match.group("name"), int(match.group("bit")) + offset), text)
        counts.append((pattern, offset, count))
    return text, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        rules = read_rules(args.rules)
    except ValueError as error:
        sys.exit("rename_registers: %s" % error)
    with open(args.netlist) as handle:
        text = handle.read()
    text, counts = rename(text, rules)

    unmatched = [pattern for pattern, _, count in counts if count == 0]
    for pattern, offset, count in counts:
        print("rename_registers: %-60s %+d  %d names" % (pattern, offset, count))
    if unmatched:
        sys.exit("rename_registers: no name matches %s" % ", ".join(unmatched))
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
