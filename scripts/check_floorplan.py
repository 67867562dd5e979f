#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Pin groups are matched in order, the first match wins. Macros inside a
# partition must stand upright (N or FN) so that their M4 supply stripes run
# across their width under the vertical M5 straps. A vertical flip (FS, S)
# would keep the stripes horizontal too, but moves every pin row against
# the bands, so it is refused as well. At the top a mirrored tile (FS) is
# part of the floorplan, and only a quarter turn is refused.
TARGETS = {
    "checker_tile": {
        "utilization_pct": 62.0,
        "partition": True,
        "top_layer": "M5",
        "orientations": {"N", "FN"},
        "pins": [("*", "south")],
        "chain_ports": None,
    },
    "shared_icache": {
        "utilization_pct": 60.0,
        "partition": True,
        "top_layer": "M5",
        "orientations": {"N", "FN"},
        "pins": [("axi_*", "north"), ("*", "west")],
        "chain_ports": None,
    },
    "checker_array": {
        "utilization_pct": None,
        "partition": False,
        "top_layer": "M7",
        "orientations": {"N", "FN", "FS", "S"},
        "pins": [
            ("log_*", "west"),
            ("retire_*", "west"),
            ("clk", "west"),
            ("lite_phase", "west"),
            ("rst_n", "west"),
            ("axi_*", "north"),
            ("lite_*", "south"),
            ("scan_*", "south"),
        ],
        "pin_pairs": [("clk", "lite_phase", 6.0)],
        # Top-level chain ports of each partition instance.
        "chain_ports": {
            "u_tile0": (0, 1),
            "u_tile1": (2, 3),
            "u_tile2": (4, 5),
            "u_tile3": (6, 7),
            "u_icache": (8, 9),
        },
    },
}

UTILIZATION_TOLERANCE_PCT = 2.0
BALANCE_TOLERANCE = 1
EDGE_TOLERANCE_UM = 0.1

SETTINGS = [
    "DESIGN_NAME",
    "CORE_AREA",
    "DIE_AREA",
    "MIN_ROUTING_LAYER",
    "MAX_ROUTING_LAYER",
    "IO_PLACER_H",
    "IO_PLACER_V",
    "MACRO_ROWS_HALO_X",
    "MACRO_ROWS_HALO_Y",
    "ADDITIONAL_LEFS",
    "SDC_FILE",
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
STAGE = re.compile(r"^(.+)\.stage([12])(?![0-9A-Za-z_])")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.misses = 0

    # A miss that signoff/pending lists as LEVEL_NAME is printed, not counted
    def figure(self, name, value, target, passed):
        state = "pass"
        if not passed and f"{self.level}_{name}" in self.pending:
            state = "LIST"
        elif not passed:
            state = "MISS"
            self.misses += 1
        print(f"{state:4}  {name:28} {value:>14}   target {target}")

    def detail(self, text):
        print(f"      {text}")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(config, platform_dir):
    printer = "include {}\n$(foreach v,{},$(info $(v)=$($(v))))\nall: ;@:\n".format(
        config, " ".join(SETTINGS))
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "-", "PLATFORM_DIR=" + platform_dir,
         "PROJECT_DIR=" + PROJECT],
        input=printer, capture_output=True, text=True, cwd=PROJECT)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters, layers):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and master is None and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] in masters:
                    master = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    """Yields (section, words) for every statement inside a section."""
    section = None
    words = []
    with open(path) as layout:
        for line in layout:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = tokens[0]
                elif tokens[0] == "DIEAREA":
                    yield "DIEAREA", tokens
                elif tokens[0] in ("UNITS", "ROW"):
                    yield tokens[0], tokens
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            words.extend(tokens)
            if words[-1] == ";":
                yield section, words
                words = []


def read_def(path):
    design = {
        "units": 1000.0,
        "die": None,
        "core": None,
        "components": {},
        "pins": {},
        "nets": {},
        "rows": [],
        "wire_layers": defaultdict(int),
        "special_layers": defaultdict(int),
    }
    for section, words in def_statements(path):
        if section == "UNITS":
            design["units"] = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                             max(numbers[0::2]), max(numbers[1::2]))
        elif section == "ROW":
            design["rows"].append(words)
        elif section == "COMPONENTS":
            component = {"master": words[2], "source": "NETLIST", "status": None,
                         "location": None, "orient": None}
            for index, word in enumerate(words):
                if word == "SOURCE":
                    component["source"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "layers": [], "shapes": [],
                   "location": None}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [float(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                    pin["shapes"].append(tuple(numbers[:4]))
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                index += 1
            design["pins"][words[1]] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["wire_layers"][words[index + 1]] += 1
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"][words[index + 1]] += 1
    design["core"] = row_extent(design)
    return design


def row_extent(design):
    """Core outline: the extent of the placement rows."""
    if len(design["rows"]) < 2:
        sys.exit("check_floorplan: the DEF has too few rows")
    heights = sorted({float(words[4]) for words in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    boxes = []
    for words in design["rows"]:
        x, y = float(words[3]), float(words[4])
        count_x, step_x = int(words[7]), float(words[11])
        boxes.append((x, y, x + count_x * step_x, y + row_height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def orient_box(box, width, height, orient):
    """Outline of a placed master, from its location and orientation."""
    x, y = box
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def pin_box(pin):
    x, y, orient = pin["location"]
    boxes = []
    for x1, y1, x2, y2 in pin["shapes"]:
        corners = {
            "N": [(x1, y1), (x2, y2)],
            "S": [(-x1, -y1), (-x2, -y2)],
            "E": [(y1, -x1), (y2, -x2)],
            "W": [(-y1, x1), (-y2, x2)],
            "FN": [(-x1, y1), (-x2, y2)],
            "FS": [(x1, -y1), (x2, -y2)],
            "FE": [(y1, x1), (y2, x2)],
            "FW": [(-y1, -x1), (-y2, -x2)],
        }[orient]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(owner, pin)] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin, {}).get("direction", "UNKNOWN")

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                if owner == "PIN" or self.direction(owner, pin) != "OUTPUT"]

    def signal_pins(self, instance, direction):
        pins = self.masters[self.master(instance)]["pins"]
        return [name for name, pin in pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def source(self, net, input_ports):
        """Driver of NET past repeaters: (owner, pin, inversions)."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                       if (owner == "PIN" and pin in input_ports)
                       or (owner != "PIN" and self.direction(owner, pin) == "OUTPUT")]
            if len(drivers) != 1:
                return None, None, inversions
            owner, pin = drivers[0]
            if owner == "PIN" or not REPEATER.match(self.master(owner)):
                return owner, pin, inversions
            inversions += bool(INVERTER.match(self.master(owner)))
            inputs = self.signal_pins(owner, "INPUT")
            net = self.net_of.get((owner, inputs[0]))
        return None, None, inversions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Utilization is taken as at the floorplan: the netlist's cells at their
# placed size, scan flops included, and the macros, over the core. Buffers
# that placement added (SOURCE TIMING) and taps are left out.
def check_utilization(report, level, design, masters):
    target = TARGETS[level]["utilization_pct"]
    x1, y1, x2, y2 = design["core"]
    core = (x2 - x1) * (y2 - y1) / design["units"] ** 2
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif component["source"] == "NETLIST" and not PHYSICAL.match(component["master"]):
            cells += area
    measured = 100.0 * (cells + macros) / core
    report.detail(f"netlist cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    if target is None:
        report.figure("utilization_pct", f"{measured:.1f}", "none at this level", True)
        return
    report.figure("utilization_pct", f"{measured:.1f}",
                  f"{target:.1f} +- {UTILIZATION_TOLERANCE_PCT:.1f}",
                  abs(measured - target) <= UTILIZATION_TOLERANCE_PCT)


def check_macros(report, level, design, masters, settings):
    allowed = TARGETS[level]["orientations"]
    units = design["units"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0) * units
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0) * units

    macros = []
    cells = []
    for name, component in design["components"].items():
        if component["location"] is None:
            continue
        master = masters[component["master"]]
        width, height = (size * units for size in master["size"])
        box = orient_box(component["location"], width, height, component["orient"])
        if master["class"] == "BLOCK":
            macros.append((name, component["orient"], box))
        else:
            cells.append((name, box))

    turned = [(name, orient) for name, orient, _ in macros if orient not in allowed]
    report.figure("macros_not_upright", len(turned), f"0 of {len(macros)} ({', '.join(sorted(allowed))})",
                  not turned)
    for name, orient in turned[:10]:
        report.detail(f"{name} {orient}")

    intruders = []
    for name, _, box in macros:
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell, cell_box in cells:
            if overlaps(cell_box, keep_out):
                intruders.append((cell, name))
    report.figure("cells_in_keep_out", len(intruders),
                  f"0 (halo {halo_x / units:g} x {halo_y / units:g} um)", not intruders)
    for cell, macro in intruders[:10]:
        report.detail(f"{cell} inside the keep-out of {macro}")


def check_pins(report, level, design):
    rules = TARGETS[level]["pins"]
    x1, y1, x2, y2 = design["die"]
    tolerance = EDGE_TOLERANCE_UM * design["units"]
    misplaced = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            misplaced.append((name, "no edge", "a pin of no group"))
            continue
        if pin["location"] is None or not pin["shapes"]:
            misplaced.append((name, expected, "unplaced"))
            continue
        box = pin_box(pin)
        edges = []
        if box[1] - y1 <= tolerance:
            edges.append("south")
        if y2 - box[3] <= tolerance:
            edges.append("north")
        if box[0] - x1 <= tolerance:
            edges.append("west")
        if x2 - box[2] <= tolerance:
            edges.append("east")
        if expected not in edges:
            misplaced.append((name, expected, "/".join(edges) or "inside"))
    report.figure("pins_off_their_edge", len(misplaced), f"0 of {count}", not misplaced)
    for name, expected, found in misplaced[:10]:
        report.detail(f"{name} on {found}, expected {expected}")

    # Pins that must stand side by side, such as the lite clock phase
    # beside clk
    for first, second, limit_um in TARGETS[level].get("pin_pairs", []):
        boxes = [pin_box(design["pins"][name]) if name in design["pins"] and design["pins"][name]["shapes"]
                 and design["pins"][name]["location"] is not None else None for name in (first, second)]
        if None in boxes:
            report.figure(f"{second}_from_{first}_um", "unplaced", f"at most {limit_um:g}", False)
            continue
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
        distance = (abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])) / design["units"]
        report.figure(f"{second}_from_{first}_um", round(distance, 2), f"at most {limit_um:g}", distance <= limit_um)


def check_layers(report, level, design, settings, layers):
    top = TARGETS[level]["top_layer"]
    limit = layers.index(top)
    report.figure("max_routing_layer", settings.get("MAX_ROUTING_LAYER", "unset"), top,
                  settings.get("MAX_ROUTING_LAYER") == top)
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layer = settings.get(name, "")
        report.figure(name.lower(), layer or "unset", f"at most {top}",
                      layer in layers and layers.index(layer) <= limit)

    # A partition keeps its supply below the top layer too.
    partition = TARGETS[level]["partition"]
    used = set(design["wire_layers"])
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND") or partition:
            used.update(pin["layers"])
    if partition:
        used.update(design["special_layers"])
    above = {layer for layer in used if layer in layers and layers.index(layer) > limit}
    report.figure("layers_above_top", len(above), f"0 above {top}", not above)
    if above:
        report.detail("found " + ", ".join(sorted(above, key=layers.index)))


def synchronizer_stages(netlist, flops):
    scopes = defaultdict(dict)
    for flop in flops:
        match = STAGE.match(flop)
        if match:
            scopes[match.group(1)][match.group(2)] = flop
    stages = set()
    faults = []
    for scope, pair in scopes.items():
        if set(pair) != {"1", "2"}:
            faults.append(f"{scope} has a lone synchronizer stage")
            continue
        owner, _, _ = netlist.source(netlist.net_of.get((pair["2"], "D")), set())
        if owner != pair["1"]:
            faults.append(f"{scope} stage1 does not feed stage2")
            continue
        stages.update(pair.values())
    return stages, faults


def check_scan(report, level, design, masters, chain_file, sdc_file):
    netlist = Netlist(design, masters)
    ports_in = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}

    flops = {name for name, component in design["components"].items()
             if SEQUENTIAL.match(component["master"])}
    stages, faults = synchronizer_stages(netlist, flops)
    for fault in faults:
        report.detail(fault)
    scan_stages = [flop for flop in stages if SCAN_FLOP.match(netlist.master(flop))]
    plain = [flop for flop in flops - stages if not SCAN_FLOP.match(netlist.master(flop))]
    report.figure("synchronizer_flops", len(stages), "plain flops, in no chain",
                  not faults and not scan_stages)
    report.figure("flops_without_scan", len(plain), f"0 of {len(flops - stages)}", not plain)
    for flop in plain[:10]:
        report.detail(f"{flop} ({netlist.master(flop)})")

    # Scan enable of every scan flop, through the flow's repeaters
    wrong_enable = []
    for flop in flops - stages:
        if not SCAN_FLOP.match(netlist.master(flop)):
            continue
        owner, pin, inversions = netlist.source(netlist.net_of.get((flop, "SE")), ports_in)
        if owner != "PIN" or pin != "scan_en" or inversions % 2:
            wrong_enable.append(flop)
    report.figure("scan_enable_faults", len(wrong_enable), "0 (every SE from scan_en)", not wrong_enable)
    for flop in wrong_enable[:10]:
        report.detail(f"{flop} SE not driven by scan_en")

    # Chains, traced from each scan_out back to its scan_in
    ports = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), name)
                   for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name))
    blocks = TARGETS[level]["chain_ports"] or {}
    block_chains = {port: (block, slot) for block, pair in blocks.items() for slot, port in enumerate(pair)}
    chained = defaultdict(int)
    traced = {}
    broken = []
    for number, port in ports:
        members, owner, pin, _ = trace_chain(netlist, port, ports_in)
        for member in set(members):
            chained[member] += 1
        if number in block_chains:
            block, slot = block_chains[number]
            end_ok = not members and owner == block and pin == f"scan_out[{slot}]"
            start_owner = _forward_block_pin(netlist, f"scan_in[{number}]")
            if not end_ok or start_owner != (block, f"scan_in[{slot}]"):
                broken.append(f"chain {number} does not pass through {block} chain {slot}")
            continue
        if owner != "PIN" or pin != f"scan_in[{number}]":
            where = f"{owner} {pin}" if owner else "nothing"
            broken.append(f"chain {number} reaches {where} after {len(members)} flops, not scan_in[{number}]")
        traced[number] = members
        length = len(members)
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        report.detail(f"chain {number:2}  {length:6} flops  {first} .. {last}")

    report.figure("broken_chains", len(broken), f"0 of {len(ports)}", not broken)
    for text in broken[:12]:
        report.detail(text)

    scan_flops = {flop for flop in flops - stages if SCAN_FLOP.match(netlist.master(flop))}
    missing = sorted(scan_flops - set(chained))
    repeated = sorted(flop for flop, count in chained.items() if count > 1)
    in_chain_stages = sorted(stages & set(chained))
    report.figure("flops_in_no_chain", len(missing), f"0 of {len(scan_flops)}", not missing)
    for flop in missing[:10]:
        report.detail(flop)
    report.figure("flops_in_two_chains", len(repeated) + len(in_chain_stages), "0",
                  not repeated and not in_chain_stages)

    lengths = [len(members) for members in traced.values()]
    spread = max(lengths) - min(lengths) if lengths else 0
    filled = sum(1 for length in lengths if length)
    report.figure("own_chains", filled, f"{len(ports) - len(block_chains)} with flops",
                  bool(lengths) and filled == len(ports) - len(block_chains))
    report.figure("chain_length_spread", spread, f"at most {BALANCE_TOLERANCE}",
                  bool(lengths) and spread <= BALANCE_TOLERANCE)

    # Flops on a generated clock (the lite clock) only at the end of a chain
    generated = generated_clock_pins(sdc_file)
    disordered = []
    for number, members in traced.items():
        ranks = [clock_rank(netlist, flop, generated, ports_in) for flop in members]
        if any(early < late for late, early in zip(ranks, ranks[1:])):
            disordered.append(number)
        report.detail(f"chain {number:2}  {sum(ranks):6} flops on a generated clock")
    report.figure("chains_out_of_clock_order", len(disordered),
                  f"0 ({len(generated)} generated clock pins)", not disordered)

    if chain_file:
        check_chain_file(report, chain_file, traced)


def generated_clock_pins(sdc_file):
    """Pins that carry a generated clock in the level's SDC."""
    if not sdc_file or not os.path.exists(sdc_file):
        sys.exit(f"check_floorplan: cannot read the SDC {sdc_file}")
    text = open(sdc_file).read().replace("\\\n", " ")
    pins = set()
    for line in text.splitlines():
        if line.strip().startswith("create_generated_clock"):
            for match in re.finditer(r"\[get_pins\s+\{?([^\]\}]+)\}?\]", line):
                pins.update(match.group(1).split())
    return pins


def clock_rank(netlist, flop, generated, ports_in):
    """1 where the clock of FLOP passes a generated clock pin, else 0."""
    net = netlist.net_of.get((flop, "CLK"))
    for _ in range(256):
        owner, pin, _ = netlist.source(net, ports_in)
        if owner in (None, "PIN"):
            return 0
        if f"{owner}/{pin}".replace("\\", "") in generated:
            return 1
        if not netlist.master(owner).startswith("ICG"):
            return 0
        net = netlist.net_of.get((owner, "CLK"))
    return 0


def trace_chain(netlist, port, ports_in):
    """Scan flops from PORT's scan_in to PORT, the element that starts the
    chain, and the inversions of the repeaters on the way."""
    members = []
    inversions = 0
    owner, pin, flipped = netlist.source(netlist.port_net.get(port), ports_in)
    while owner not in (None, "PIN") and SCAN_FLOP.match(netlist.master(owner)) and pin == "QN":
        inversions += flipped
        if owner in members:
            break
        members.append(owner)
        owner, pin, flipped = netlist.source(netlist.net_of.get((owner, "SI")), ports_in)
    inversions += flipped
    members.reverse()
    return members, owner, pin, inversions


def _forward_block_pin(netlist, port):
    """Block pin that PORT reaches past the flow's buffers."""
    net = netlist.port_net.get(port)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        loads = [(owner, pin) for owner, pin in netlist.loads(net) if owner != "PIN"]
        if len(loads) != 1:
            return None
        owner, pin = loads[0]
        master = netlist.masters[netlist.master(owner)]
        if master["class"] == "BLOCK":
            return owner, pin
        if not REPEATER.match(netlist.master(owner)) or INVERTER.match(netlist.master(owner)):
            return None
        net = netlist.net_of.get((owner, netlist.signal_pins(owner, "OUTPUT")[0]))
    return None


def check_chain_file(report, path, traced):
    if not os.path.exists(path):
        report.figure("chain_list", "missing", path, False)
        return
    differences = []
    listed = {}
    with open(path) as listing:
        for row in csv.DictReader(listing, delimiter="\t"):
            listed[int(row["chain"])] = row
    for number, members in traced.items():
        row = listed.get(number)
        if row is None:
            differences.append(f"chain {number} not listed")
        elif (int(row["length"]) != len(members) or row["first"] != members[0]
              or row["last"] != members[-1]):
            differences.append(f"chain {number} listed as {row['length']} flops "
                               f"{row['first']} .. {row['last']}")
    for number in set(listed) - set(traced):
        differences.append(f"chain {number} listed but not traced")
    report.figure("chain_list_differences", len(differences), "0", not differences)
    for text in differences[:10]:
        report.detail(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--chains", help="chain list from the stitcher (default build/LEVEL/scan_chains.tsv)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's view")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    config = arguments.config or os.path.join(PROJECT, "flow", arguments.level, "config.mk")
    chains = arguments.chains or os.path.join(PROJECT, "build", arguments.level, "scan_chains.tsv")

    settings = read_settings(config, platform)
    if settings.get("DESIGN_NAME") != arguments.level:
        sys.exit(f"check_floorplan: {config} is for {settings.get('DESIGN_NAME')}, not {arguments.level}")

    masters = {}
    layers = []
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += settings.get("ADDITIONAL_LEFS", "").split() + arguments.lef
    for lef in lefs:
        read_lef(lef, masters, layers)

    design = read_def(arguments.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    pending = set()
    pending_file = os.path.join(PROJECT, "signoff", "pending")
    if os.path.exists(pending_file):
        with open(pending_file) as rows:
            for row in rows:
                words = row.split()
                if words and not words[0].startswith("#"):
                    pending.add(words[0])

    report = Report(arguments.level, pending)
    print(f"{arguments.level}: {arguments.def_file}")
    check_utilization(report, arguments.level, design, masters)
    check_macros(report, arguments.level, design, masters, settings)
    check_pins(report, arguments.level, design)
    check_layers(report, arguments.level, design, settings, layers)
    check_scan(report, arguments.level, design, masters, chains, settings.get("SDC_FILE"))

    print(f"{arguments.level}: {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
