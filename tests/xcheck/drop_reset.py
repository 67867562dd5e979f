#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : RTL copy with one flop's reset assignment removed
# ============================================================================
"""Copy an RTL file without the first line that loads SIGNAL with a
constant, which is its reset value where the reset branch comes first.

Usage: drop_reset.py --signal NAME IN OUT
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signal", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*%s\s*<=\s*(\d*'[bhd][0-9a-fA-F_]+|'0|'1)\s*;[^\n]*\n"
                         % re.escape(args.signal), re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit("drop_reset: no constant load of %s in %s"
                 % (args.signal, args.source))
    print("drop_reset: %s line %d removed: %s"
          % (args.source, text.count("\n", 0, match.start()) + 1,
             match.group(0).strip()))
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + text[match.end():])


if __name__ == "__main__":
    main()
