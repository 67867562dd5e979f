#!/usr/bin/env python3
# ============================================================================
# spare_share.py : spare cell share and spread of one placed level
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The respin needs about 10 gates in the ready flop's input cone, and about
# 8 gates and one flop for the sticky timeout bit. Twice that must lie near
# the registers each change touches.
MIN_SHARE_PCT = 1.5
SITES = {
    "ready": {"unit": "u_dispatcher.",
              "anchors": ("u_dispatcher.log_ready", "u_dispatcher.free_count"),
              "gates": 20, "flops": 2},
    "held_cause": {"unit": "u_retire_unit.",
                   "anchors": ("u_retire_unit.last_cause",),
                   "gates": 20, "flops": 2},
}

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    master = None
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                master = {"class": "", "subclass": "", "size": None, "pins": {}}
                masters[name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
                master["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    master = None
                    name = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    section = None
    words = []
    ended = False
    with open(path) as layout:
        for line in layout:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "PINS", "NETS") and len(tokens) > 1:
                    section = tokens[0]
                    yield section + "_COUNT", tokens
                elif tokens[0] in ("SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS"):
                    section = tokens[0]
                elif tokens[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    yield tokens[0], tokens
                elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                    ended = True
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                yield "END", [section]
                section = None
                words = []
                continue
            words.extend(tokens)
            if words[-1] == ";":
                yield section, words
                words = []
    if section is not None:
        raise ParseError(f"the {section} section never ends")
    if not ended:
        raise ParseError("no END DESIGN")


def read_def(path):
    design = {"name": None, "units": None, "components": {}, "pins": {}, "nets": {}}
    declared = {}
    closed = set()
    for section, words in def_statements(path):
        if section == "DESIGN":
            design["name"] = words[1]
        elif section == "UNITS":
            design["units"] = float(words[3])
        elif section.endswith("_COUNT"):
            declared[words[0]] = int(words[1])
        elif section == "END":
            closed.add(words[0])
        elif section == "COMPONENTS":
            component = {"master": words[2], "location": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
            design["components"][words[1]] = component
        elif section == "PINS":
            direction = "INPUT"
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    direction = words[index + 1]
            design["pins"][words[1]] = direction
        elif section == "NETS":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
    if design["units"] is None:
        raise ParseError("no UNITS")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if section not in declared or section not in closed:
            raise ParseError(f"no complete {section} section")
        if declared[section] != len(design[key]):
            raise ParseError(f"{section} declares {declared[section]} entries and holds {len(design[key])}")
    return design


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def direction(self, owner, pin):
        if owner == "PIN":
            # A port that comes in drives its net.
            return "OUTPUT" if self.design["pins"].get(pin) == "INPUT" else "INPUT"
        master = self.design["components"][owner]["master"]
        return self.masters[master]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, ()):
            if self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None, None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, ())
                if self.direction(owner, pin) != "OUTPUT"]

    def on_clock(self, flop):
        """True where the flop's CLK pin reaches the clk port through the
        tree's buffers, inverters and clock gates."""
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return False
            owner, pin = self.driver(net)
            if owner is None:
                return False
            if owner == "PIN":
                return pin == "clk"
            master = self.design["components"][owner]["master"]
            if CLOCK_GATE.match(master):
                net = self.net_of.get((owner, "CLK"))
            elif CLOCK_REPEATER.match(master):
                inputs = [p for p, d in self.masters[master]["pins"].items()
                          if d == "INPUT" and (owner, p) in self.net_of]
                net = self.net_of.get((owner, inputs[0])) if len(inputs) == 1 else None
            else:
                return False
        return False

    def in_chain(self, flop):
        scan_in = self.net_of.get((flop, "SI"))
        scan_out = self.net_of.get((flop, "QN"))
        return (scan_in is not None and self.driver(scan_in)[0] is not None
                and scan_out is not None and bool(self.loads(scan_out)))


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def classify(name, master):
    if master["class"] != "CORE":
        return "macro or partition" if master["class"] == "BLOCK" else f"class {master['class']}"
    if master["subclass"] in PHYSICAL_CLASSES or PHYSICAL_NAME.match(name):
        return "tap, fill or decap"
    return "cell"


def spare_kind(master_name):
    if TIE.match(master_name):
        return "tie"
    if FLOP.match(master_name):
        return "flop"
    return "gate"


def rewired(netlist, name):
    """True where a spare no longer waits on its ties: a signal input is
    driven by something other than a tie cell, or a gate's output drives a
    load. A flop's scan output may pass hold buffers, so a flop is judged by
    its data input alone."""
    design = netlist.design
    master = design["components"][name]["master"]
    if TIE.match(master):
        return False
    flop = FLOP.match(master) is not None
    for pin, direction in netlist.masters[master]["pins"].items():
        net = netlist.net_of.get((name, pin))
        if direction == "INPUT":
            if net is None or (flop and pin in ("CLK", "SE", "SI")):
                continue
            owner, _ = netlist.driver(net)
            if owner is None or owner == "PIN" or not TIE.match(design["components"][owner]["master"]):
                return True
        elif direction == "OUTPUT" and net is not None and not flop:
            if netlist.loads(net):
                return True
    return False


def centre(design, masters, instance, units):
    component = design["components"][instance]
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    return x / units + width / 2, y / units + height / 2


def coverage(cells, spares, bucket):
    """Distance from each cell to its nearest spare gate, in um."""
    grid = defaultdict(list)
    for x, y in spares:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    distances = []
    for x, y in cells:
        column, line = int(x // bucket), int(y // bucket)
        best = math.inf
        ring = 0
        while ring < 64:
            for i in range(column - ring, column + ring + 1):
                for j in range(line - ring, line + ring + 1):
                    if max(abs(i - column), abs(j - line)) != ring:
                        continue
                    for sx, sy in grid.get((i, j), ()):
                        best = min(best, math.hypot(sx - x, sy - y))
            # Anything found is final once the ring is a bucket beyond it.
            if best <= ring * bucket:
                break
            ring += 1
        distances.append(best)
    distances.sort()
    return distances


def main():
    parser = argparse.ArgumentParser(description="Spare cell share of one placed level.")
    parser.add_argument("def_file", help="the level's placed or final DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="another LEF, such as a partition's view at the top")
    parser.add_argument("--radius", type=float, default=20.0,
                        help="radius around each respin site, in um (20)")
    parser.add_argument("--rewired-used", action="store_true",
                        help="count a spare that an ECO has rewired as logic, not as a spare")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not platform:
        print(f"spare_share: no LEF under {flow_home}/platforms/asap7/lef", file=sys.stderr)
        return 2
    masters = {}
    for path in platform + args.lef:
        if not os.path.exists(path):
            print(f"spare_share: no LEF {path}", file=sys.stderr)
            return 2
        read_lef(path, masters)

    try:
        design = read_def(args.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"spare_share: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 2
    missing = sorted({c["master"] for c in design["components"].values()
                      if c["master"] not in masters or masters[c["master"]]["size"] is None})
    if missing:
        print(f"spare_share: no LEF master for {', '.join(missing[:8])}"
              f"{' and more' if len(missing) > 8 else ''}", file=sys.stderr)
        return 2
    units = design["units"]
    netlist = Netlist(design, masters)
    in_use = set()
    if args.rewired_used:
        in_use = {name for name in design["components"]
                  if name.startswith("spare_") and rewired(netlist, name)}

    # Own standard cells and spares
    excluded = defaultdict(int)
    cell_area = 0.0
    cell_points = []
    spare_area = 0.0
    spares_by_master = defaultdict(int)
    spares_by_kind = defaultdict(list)
    unplaced = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        kind = classify(component["master"], master)
        if kind != "cell":
            excluded[kind] += 1
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if component["location"] is None:
            unplaced.append(name)
            continue
        if name.startswith("spare_") and name not in in_use:
            spare_area += area
            spares_by_master[component["master"]] += 1
            spares_by_kind[spare_kind(component["master"])].append(name)
        else:
            cell_points.append(centre(design, masters, name, units))

    cells = sum(1 for c in design["components"].values() if classify(c["master"], masters[c["master"]]) == "cell")
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    failures = []

    print(f"level          {design['name']}")
    print(f"counted        {cells} standard cells of the level's own; left out: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())))
    print(f"cell area      {cell_area:10.1f} um2")
    print(f"spare area     {spare_area:10.1f} um2")
    if args.rewired_used:
        print(f"rewired        {len(in_use)} spare_ cells drive logic and are counted as cells")
    print(f"spare share    {share:10.2f} %   (at least {MIN_SHARE_PCT})")
    if share < MIN_SHARE_PCT:
        failures.append(f"spare share {share:.2f}% is below {MIN_SHARE_PCT}%")
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")

    print()
    print("spares by master")
    for name in sorted(spares_by_master):
        print(f"  {name:24} {spares_by_master[name]:6}")
    print(f"  {'gates':24} {len(spares_by_kind['gate']):6}")
    print(f"  {'ties':24} {len(spares_by_kind['tie']):6}")
    print(f"  {'flops':24} {len(spares_by_kind['flop']):6}")

    flops = spares_by_kind["flop"]
    clocked = [flop for flop in flops if netlist.on_clock(flop)]
    chained = [flop for flop in flops if netlist.in_chain(flop)]
    print()
    print(f"spare flops    {len(flops)}, on the clk tree {len(clocked)}, in scan chains {len(chained)}")
    if not flops:
        failures.append("no spare flops")
    if len(clocked) < len(flops):
        failures.append(f"{len(flops) - len(clocked)} spare flops are not on the clk tree, "
                        f"first {sorted(set(flops) - set(clocked))[0]}")
    if len(chained) < len(flops):
        failures.append(f"{len(flops) - len(chained)} spare flops are in no scan chain, "
                        f"first {sorted(set(flops) - set(chained))[0]}")

    gate_points = [centre(design, masters, name, units) for name in spares_by_kind["gate"]]
    if gate_points and cell_points:
        distances = coverage(cell_points, gate_points, 10.0)
        print(f"nearest spare  gate from a cell: median {distances[len(distances) // 2]:.1f} um, "
              f"95% {distances[int(len(distances) * 0.95)]:.1f} um, "
              f"worst {distances[-1]:.1f} um")

    # Respin sites, at the top only
    for site, target in SITES.items():
        members = [name for name in design["components"]
                   if name.startswith(target["unit"]) and design["components"][name]["location"]]
        if not members:
            continue
        anchors = [name for name in members if name.startswith(target["anchors"])]
        if not anchors:
            failures.append(f"site {site}: no cell named {' or '.join(target['anchors'])}")
            continue
        print()
        for label, group in (("unit", members), ("anchors", anchors)):
            points = [centre(design, masters, name, units) for name in group]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            near = {}
            for kind in ("gate", "flop", "tie"):
                near[kind] = sum(1 for name in spares_by_kind[kind]
                                 if math.dist(centre(design, masters, name, units), (x, y)) <= args.radius)
            print(f"site {site:10} {label:8} centroid ({x:6.1f}, {y:6.1f}) um of {len(group):4} cells: "
                  f"within {args.radius:.0f} um {near['gate']} gates, {near['flop']} flops, {near['tie']} ties")
            if label == "anchors" and (near["gate"] < target["gates"] or near["flop"] < target["flops"]):
                failures.append(f"site {site}: {near['gate']} gates and {near['flop']} flops within "
                                f"{args.radius:.0f} um, needs {target['gates']} and {target['flops']}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("spare_share: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
