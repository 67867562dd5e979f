#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of a netlist's standard cells
# ============================================================================
"""Count the ASAP7 standard cells of a Verilog netlist or a DEF by threshold
flavour and fail when SLVT cells exceed the limit (35% by default).

Usage: vt_share.py [--limit PERCENT] FILE [FILE ...]
"""

import argparse
import re
import sys
from collections import Counter

# ASAP7 cell names end in _ASAP7_75t_<flavour>.
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")

VERILOG_INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            raise ValueError(f"{path}: no COMPONENTS section")
        return DEF_COMPONENT.findall(text[start:end])
    found = []
    for master, _ in VERILOG_INSTANCE.findall(text):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append(master)
    return found


def share(path):
    counts = Counter()
    for master in masters(path):
        match = CELL_NAME.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{path}: no ASAP7 standard cells found")
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            counts, total = share(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        slvt = 100.0 * counts["SL"] / total
        flavours = "  ".join(f"{name} {counts[name]}" for name in ("L", "R", "SL") if counts[name])
        verdict = "PASS" if slvt <= args.limit else "FAIL"
        print(f"{verdict} {path}: {total} cells  {flavours}  SLVT {slvt:.1f}% (limit {args.limit:g}%)")
        failed = failed or slvt > args.limit
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
