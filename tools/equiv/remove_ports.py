#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy with output ports made wires
# ============================================================================
"""Copy a flat Verilog netlist and turn the named output ports of its top
module into plain wires, so that their drivers stay connected but the ports
are no longer compared.

Usage: remove_ports.py --top NAME --port NAME [--port NAME ...] IN OUT
"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"^\s*module\s+%s\s*\((.*?)\)\s*;" % re.escape(top),
                       text, re.M | re.S)
    if header is None:
        raise LookupError("module %s not found" % top)

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise LookupError("%s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in names if name not in ports]
    text = (text[:header.start(1)] + ",\n    ".join(kept)
            + text[header.end(1):])

    # Declarations inside the top module only
    body_start = text.find(";", header.start()) + 1
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;"
            % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            raise LookupError("%s is not declared as an output" % port)
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, args.top, args.port)
    except LookupError as error:
        sys.exit("remove_ports: %s" % error)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
