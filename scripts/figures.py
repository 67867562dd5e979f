#!/usr/bin/env python3
# ============================================================================
# figures.py : layout figures that the sign-off command leaves out
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow"))
import check_floorplan as floorplan  # noqa: E402
import spare_share  # noqa: E402
import vt_share  # noqa: E402

PROJECT = floorplan.PROJECT
LEVELS = ("checker_tile", "shared_icache", "checker_array")
PARTITIONS = ("checker_tile", "shared_icache")
CORNERS = (("SS", "slow"), ("FF", "fast"))
FILL = re.compile(r"^(FILLER|DECAP)")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 35.0
SPARE_MIN_PCT = spare_share.MIN_SHARE_PCT

# The core edge gaps are shown but not judged. The 12 um limit is on the
# channels between partitions, and the strips along the core edge (40 um in
# the west, the region east of the cache) hold the top's own logic.
EDGE_LIMIT = "none"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

FIELDS = ["level", "figure", "scope", "value", "limit", "result", "note"]


class Table:
    def __init__(self):
        self.rows = []

    # PASSED is None for a figure without a limit.
    def add(self, level, figure, scope, value, limit, passed, note=""):
        result = "pass" if passed else "MISS"
        if passed is None:
            result = "-"
        self.rows.append({"level": level, "figure": figure, "scope": scope, "value": value,
                          "limit": limit, "result": result, "note": note})

    def error(self, level, figure, scope, reason):
        self.rows.append({"level": level, "figure": figure, "scope": scope, "value": None,
                          "limit": "", "result": "ERROR", "note": reason})

    def count(self, result):
        return sum(1 for row in self.rows if row["result"] == result)

    def show(self):
        header = ("level", "figure", "scope", "value", "limit", "result", "note")
        lines = [header]
        for row in self.rows:
            lines.append((row["level"], row["figure"], row["scope"], text(row["figure"], row["value"]),
                          row["limit"], row["result"], row["note"]))
        widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
        for line in lines:
            cells = [cell.ljust(width) for cell, width in zip(line, widths)]
            cells[3] = line[3].rjust(widths[3])
            print("  ".join(cells).rstrip())

    def write(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=FIELDS)
            writer.writeheader()
            for row in self.rows:
                writer.writerow(dict(row, value=text(row["figure"], row["value"])))


def text(figure, value):
    if value is None:
        return ""
    if isinstance(value, int):
        return str(value)
    if figure.endswith("_um"):
        return f"{value:.3f}"
    return f"{value:.2f}" if figure.endswith("_pct") else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def require(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    return path


def lef_files(build, level):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    if not os.path.isdir(platform):
        raise Unreadable(f"no platform LEF folder {platform}")
    files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.startswith("fakeram")]
    if level == "checker_array":
        files += [os.path.join(build, partition, "views", f"{partition}.lef") for partition in PARTITIONS]
    return [require(path) for path in files]


def read_masters(lefs):
    masters = {}
    layers = []
    for path in lefs:
        floorplan.read_lef(path, masters, layers)
    return masters


def read_layout(path, masters):
    """Geometry of a DEF, after a strict parse that fails on a section that
    is missing, cut short or holds fewer entries than it declares."""
    require(path)
    try:
        strict = spare_share.read_def(path)
    except (OSError, ValueError, IndexError, spare_share.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    try:
        design = floorplan.read_def(path)
    except SystemExit as error:
        raise Unreadable(f"{path}: {error}")
    if len(design["components"]) != len(strict["components"]) or not design["components"]:
        raise Unreadable(f"{path}: the components were not all read")
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise Unreadable(f"{path}: no LEF for {', '.join(unknown[:4])}")
    return design


def core_area(design):
    x1, y1, x2, y2 = design["core"]
    return (x2 - x1) * (y2 - y1) / design["units"] ** 2


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

class Collector:
    """Takes the figures that check_floorplan reports."""

    def __init__(self):
        self.figures = {}
        self.details = []

    def figure(self, name, value, target, passed):
        self.figures[name] = (value, target, passed)

    def detail(self, text):
        self.details.append(text)


# Starting utilization is the floorplan check's own figure: the netlist's
# cells with their scan flops, without repair buffers and spares, plus the
# macros, over the core.
def starting_utilization(table, level, build, masters):
    design = read_layout(os.path.join(build, level, f"{level}_placed.def"), masters)
    collector = Collector()
    floorplan.check_utilization(collector, level, design, masters)
    value, target, passed = collector.figures["utilization_pct"]
    if floorplan.TARGETS[level]["utilization_pct"] is None:
        passed = None
        target = "none"
    note = collector.details[0] if collector.details else ""
    table.add(level, "starting_utilization_pct", "placed", float(value), target, passed, note)


# Final utilization counts every placed cell but fill and decaps, taps
# included, as the sign-off command's utilisation figure does.
def final_utilization(table, level, design, masters):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        if FILL.match(component["master"]):
            continue
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    core = core_area(design)
    value = 100.0 * (cells + macros) / core
    note = f"cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2"
    table.add(level, "final_utilization_pct", "final", value, "none", None, note)


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

def partition_boxes(design, masters):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in PARTITIONS:
            continue
        if component["location"] is None:
            raise Unreadable(f"partition {name} is not placed")
        width, height = (size * units for size in masters[component["master"]]["size"])
        box = floorplan.orient_box(component["location"], width, height, component["orient"])
        boxes[name] = tuple(value / units for value in box)
    return boxes


def blocked(boxes, region, own):
    return any(floorplan.overlaps(box, region) for name, box in boxes.items() if name not in own)


def channels(boxes):
    """(first, second, gap) for every pair of partitions that face each
    other across a gap with no partition in it. Overlapping outlines give
    a negative gap."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if low_y < high_y and low_x < high_x:
                overlap = min(high_x - low_x, high_y - low_y)
                found.append((first, second, -overlap))
                continue
            if low_y < high_y:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                region = (left[2], low_y, right[0], high_y)
            elif low_x < high_x:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                region = (low_x, lower[3], high_x, upper[1])
            else:
                continue
            if not blocked(boxes, region, (first, second)):
                gap = region[2] - region[0] if low_y < high_y else region[3] - region[1]
                found.append((first, second, gap))
    return found


def edge_gaps(boxes, core):
    """(partition, side, gap) for each side that faces the core edge with
    no partition between."""
    found = []
    for name, box in sorted(boxes.items()):
        sides = {
            "west": ((core[0], box[1], box[0], box[3]), box[0] - core[0]),
            "east": ((box[2], box[1], core[2], box[3]), core[2] - box[2]),
            "south": ((box[0], core[1], box[2], box[1]), box[1] - core[1]),
            "north": ((box[0], box[3], box[2], core[3]), core[3] - box[3]),
        }
        for side, (region, gap) in sides.items():
            if not blocked(boxes, region, (name,)):
                found.append((name, side, gap))
    return found


def channel_figures(table, level, design, masters):
    boxes = partition_boxes(design, masters)
    if len(boxes) < 2:
        raise Unreadable(f"{len(boxes)} partitions found in the top's DEF")
    core = tuple(value / design["units"] for value in design["core"])
    between = channels(boxes)
    if not between:
        raise Unreadable("no two partitions face each other")
    for first, second, gap in between:
        print(f"channel  {first:10} {second:10} {gap:9.3f} um")
    edges = edge_gaps(boxes, core)
    for name, side, gap in edges:
        print(f"edge     {name:10} {side:10} {gap:9.3f} um")

    widest = max(between, key=lambda channel: channel[2])
    narrowest = min(between, key=lambda channel: channel[2])
    table.add(level, "channel_max_um", "between partitions", widest[2], f"at most {CHANNEL_LIMIT_UM:g}",
              widest[2] <= CHANNEL_LIMIT_UM, f"{widest[0]} to {widest[1]}, {len(between)} channels")
    table.add(level, "channel_min_um", "between partitions", narrowest[2], "above 0", narrowest[2] > 0,
              f"{narrowest[0]} to {narrowest[1]}")
    die = tuple(value / design["units"] for value in design["die"])
    outside = sorted(name for name, box in boxes.items()
                     if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3])
    table.add(level, "partitions_outside_die", "partition outlines", len(outside), "0", not outside,
              ", ".join(outside))
    if edges:
        widest = max(edges, key=lambda edge: edge[2])
        narrowest = min(edges, key=lambda edge: edge[2])
        table.add(level, "edge_gap_max_um", "partition to core edge", widest[2], EDGE_LIMIT, None,
                  f"{widest[0]} {widest[1]}")
        table.add(level, "edge_gap_min_um", "partition to core edge", narrowest[2], EDGE_LIMIT, None,
                  f"{narrowest[0]} {narrowest[1]}")


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def slvt_share(table, level, path):
    try:
        counts, total = vt_share.share(require(path))
    except (OSError, ValueError) as error:
        raise Unreadable(str(error))
    value = 100.0 * counts["SL"] / total
    table.add(level, "slvt_share_pct", "final", value, f"at most {SLVT_LIMIT_PCT:g}", value <= SLVT_LIMIT_PCT)


# The share is spare_share.py's own figure. Its other checks (spare flops
# on the tree and in chains, respin sites) run as a step of their own.
def spare_figure(table, level, build, path):
    lefs = []
    if level == "checker_array":
        lefs = [require(os.path.join(build, partition, "views", f"{partition}.lef")) for partition in PARTITIONS]
    command = [sys.executable, os.path.join(HERE, "spare_share.py")]
    for lef in lefs:
        command += ["--lef", lef]
    ran = subprocess.run(command + [require(path)], capture_output=True, text=True)
    match = re.search(r"^spare share\s+([0-9.]+) %", ran.stdout, re.M)
    if ran.returncode not in (0, 1) or match is None:
        reason = (ran.stderr.strip() or ran.stdout.strip()).splitlines()
        raise Unreadable(f"spare_share exit {ran.returncode}: {reason[-1] if reason else 'no output'}")
    value = float(match.group(1))
    table.add(level, "spare_share_pct", "final", value, f"at least {SPARE_MIN_PCT:g}", value >= SPARE_MIN_PCT)


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def sdc_clocks(level):
    path = require(os.path.join(PROJECT, "constraints", f"{level}_func.sdc"))
    names = re.findall(r"create_(?:generated_)?clock\s+-name\s+(\S+)", open(path).read())
    if not names:
        raise Unreadable(f"{path} creates no clock")
    return names


def clock_rows(path):
    """Register sinks of each clock in a clock report: count, min, max,
    mean and skew in ps."""
    rows = {}
    with open(require(path)) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].split()[:2] == ["clock", "sinks"]:
        raise Unreadable(f"{path}: no header line")
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 7 and words[1] == "registers":
            try:
                rows[words[0]] = [float(word) for word in words[2:7]]
            except ValueError:
                raise Unreadable(f"{path}: cannot read '{line.strip()}'")
    return rows


def clock_figures(table, level, build):
    clocks = sdc_clocks(level)
    for corner, name in CORNERS:
        path = os.path.join(build, level, "reports", "clocks", f"6_final_{name}.txt")
        try:
            rows = clock_rows(path)
        except Unreadable as error:
            for clock in clocks:
                table.error(level, "insertion_delay_ps", f"{clock} {corner}", str(error))
            continue
        for clock in clocks:
            scope = f"{clock} {corner}"
            if clock not in rows:
                table.error(level, "insertion_delay_ps", scope, f"{os.path.basename(path)} has no row for {clock}")
                continue
            count, low, high, mean, skew = rows[clock]
            if count < 1 or abs((high - low) - skew) > 0.11:
                table.error(level, "clock_skew_ps", scope, f"inconsistent row in {os.path.basename(path)}")
                continue
            table.add(level, "insertion_delay_ps", scope, mean, "none", None,
                      f"mean of {int(count)} registers, {low:.1f} to {high:.1f}")
            table.add(level, "clock_skew_ps", scope, skew, "none", None)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def measure(table, level, figure, work, *arguments):
    try:
        work(table, level, *arguments)
    except Unreadable as error:
        table.error(level, figure, "", str(error))


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--build DIR] [--csv FILE] [--levels LEVEL ...]\n"
              "exit status: 0 every figure read and within its limit, 1 a figure missed, 2 a figure could not be read",
        description="Utilization, channels, SLVT and spare share, clock skew and insertion delay of each "
                    "routed level.")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build"), help="build folder (default build)")
    parser.add_argument("--csv", default=os.path.join(PROJECT, "build", "signoff", "figures.csv"),
                        help="table as CSV (default build/signoff/figures.csv)")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    table = Table()
    for level in arguments.levels:
        final = os.path.join(build, level, f"{level}_final.def")
        try:
            masters = read_masters(lef_files(build, level))
        except Unreadable as error:
            table.error(level, "views", "", str(error))
            continue
        measure(table, level, "starting_utilization_pct", starting_utilization, build, masters)
        try:
            design = read_layout(final, masters)
            measure(table, level, "final_utilization_pct", final_utilization, design, masters)
            if level == "checker_array":
                measure(table, level, "channel_max_um", channel_figures, design, masters)
        except Unreadable as error:
            table.error(level, "final_utilization_pct", "final", str(error))
            if level == "checker_array":
                table.error(level, "channel_max_um", "between partitions", str(error))
        measure(table, level, "slvt_share_pct", slvt_share, final)
        measure(table, level, "spare_share_pct", spare_figure, build, final)
        measure(table, level, "clock_skew_ps", clock_figures, build)

    print()
    table.show()
    csv_path = os.path.abspath(arguments.csv)
    table.write(csv_path)
    misses = table.count("MISS")
    errors = table.count("ERROR")
    print(f"figures: {len(table.rows)} figures, {misses} missed, {errors} not read; table in {csv_path}")
    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
