#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : bump feed points of the top level supply
# ============================================================================

import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class GridError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_area(config_path, name):
    pattern = re.compile(r"^\s*(?:export\s+)?" + name + r"\s*[:?]?=\s*(.*)$")
    with open(config_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values = match.group(1).split()
                if len(values) != 4:
                    raise GridError(f"{config_path}: {name} needs four numbers")
                try:
                    return [float(value) for value in values]
                except ValueError:
                    raise GridError(f"{config_path}: {name} is not numeric: {match.group(1).strip()}")
    raise GridError(f"{config_path}: no {name}")


def tcl_commands(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = re.findall(r"\{[^{}]*\}|\S+", line)
        yield number, [word.strip("{}") for word in words]


def options(words, path, number):
    found = {}
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise GridError(f"{path}:{number}: unexpected word '{word}'")
        if index + 1 < len(words) and not words[index + 1].startswith("-"):
            found[word[1:]] = words[index + 1]
            index += 2
        else:
            found[word[1:]] = None
            index += 1
    return found


def number_option(found, key, path, number):
    value = found.get(key)
    if value is None:
        raise GridError(f"{path}:{number}: add_pdn_stripe has no -{key}")
    try:
        return float(value)
    except ValueError:
        raise GridError(f"{path}:{number}: -{key} '{value}' is not a number")


def read_grid(pdn_path, grid):
    stripes = {}
    nets = None
    grid_start = "GROUND"
    for number, words in tcl_commands(pdn_path):
        if words[0] == "define_pdn_grid":
            found = options(words, pdn_path, number)
            if found.get("name") == grid and found.get("starts_with"):
                grid_start = found["starts_with"].upper()
        elif words[0] == "set_voltage_domain":
            found = options(words, pdn_path, number)
            if not found.get("power") or not found.get("ground"):
                raise GridError(f"{pdn_path}:{number}: set_voltage_domain without -power and -ground")
            nets = [found["power"], found["ground"]]
        elif words[0] == "add_pdn_stripe":
            found = options(words, pdn_path, number)
            if found.get("grid") != grid or "followpins" in found:
                continue
            layer = found.get("layer")
            if not layer:
                raise GridError(f"{pdn_path}:{number}: add_pdn_stripe has no -layer")
            stripes[layer] = {key: number_option(found, key, pdn_path, number)
                              for key in ("width", "spacing", "pitch", "offset")}
            stripes[layer]["starts_with"] = (found.get("starts_with") or "").upper()
    if nets is None:
        raise GridError(f"{pdn_path}: no set_voltage_domain")
    for layer, stripe in stripes.items():
        stripe["starts_with"] = stripe["starts_with"] or grid_start
        if stripe["starts_with"] not in ("POWER", "GROUND"):
            raise GridError(f"{pdn_path}: {layer} starts with '{stripe['starts_with']}'")
    if len(stripes) < 2:
        raise GridError(f"{pdn_path}: fewer than two strap layers in grid '{grid}'")
    return nets, stripes


def layer_directions(lef_path):
    directions = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return directions


# ----------------------------------------------------------------------------
# Strap and bump geometry
# ----------------------------------------------------------------------------

def strap_centres(low, high, stripe, net_index):
    # The grid's straps start at the core edge plus the offset, each net one
    # width and spacing after the last, and stop where a strap would leave
    # the core. The ground strap comes first unless the script says POWER.
    place = net_index if stripe["starts_with"] == "POWER" else 1 - net_index
    first = low + stripe["offset"] + place * (stripe["width"] + stripe["spacing"])
    centres = []
    centre = first
    while centre + stripe["width"] / 2 <= high + 1e-9:
        centres.append(round(centre, 4))
        centre += stripe["pitch"]
    return centres


def bump_lines(centres, first, bump_pitch, layer, net):
    # Bump rows or columns of one net, each of which must fall on one of
    # that net's straps.
    lines = []
    position = first
    while position <= centres[-1] + 1e-6:
        if not any(abs(position - centre) < 1e-3 for centre in centres):
            raise GridError(f"a {net} bump at {position:.3f} um falls on no {net} {layer} strap")
        lines.append(round(position, 4))
        position += bump_pitch
    return lines


def build_sources(core, nets, stripes, directions, bump_pitch, pad, step):
    layers = sorted(stripes, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    top = layers[-1]
    below = [name for name in layers[:-1] if directions.get(name) != directions.get(top)]
    if directions.get(top) not in ("VERTICAL", "HORIZONTAL") or not below:
        raise GridError(f"no strap layer crosses {top}")
    cross = below[-1]
    vertical = directions[top] == "VERTICAL"
    x_low, y_low, x_high, y_high = core
    along_low, along_high = (x_low, x_high) if vertical else (y_low, y_high)
    across_low, across_high = (y_low, y_high) if vertical else (x_low, x_high)

    half = pad / 2
    offsets = [k * step for k in range(-int(half / step + 1e-9), int(half / step + 1e-9) + 1)]

    columns = {}
    rows = {}
    for net_index, net in enumerate(nets):
        columns[net] = strap_centres(along_low, along_high, stripes[top], net_index)
        rows[net] = strap_centres(across_low, across_high, stripes[cross], net_index)
        if not columns[net] or not rows[net]:
            raise GridError(f"{net} has no {top} or {cross} strap inside the core")

    # The bump map starts at the crossing of the first straps on both
    # layers, and the other rail's bumps sit half a bump pitch away in both
    # directions, so that the two rails alternate on a diagonal.
    first_net = min(nets, key=lambda net: (columns[net][0], rows[net][0]))
    origin = (columns[first_net][0], rows[first_net][0])

    sources = {}
    bumps = {}
    for net in nets:
        shift = 0.0 if net == first_net else bump_pitch / 2
        bump_columns = bump_lines(columns[net], origin[0] + shift, bump_pitch, top, net)
        bump_rows = bump_lines(rows[net], origin[1] + shift, bump_pitch, cross, net)

        # Points stay between the net's first and last crossing strap, which
        # the top straps always reach.
        points = []
        bumps[net] = []
        for column in bump_columns:
            for row in bump_rows:
                bumps[net].append((column, row))
                for offset in offsets:
                    position = round(row + offset, 4)
                    if rows[net][0] <= position <= rows[net][-1]:
                        points.append((column, position) if vertical else (position, column))
        sources[net] = points
    return top, cross, bumps, sources


# ----------------------------------------------------------------------------
# Check against the routed layout
# ----------------------------------------------------------------------------

def def_wires(def_path, layer):
    wires = {}
    scale = 1000.0
    net = None
    inside = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                continue
            match = segment.search(stripped)
            if not match or match.group(1) != layer:
                continue
            width = int(match.group(2)) / scale
            x1, y1, x2, y2 = match.group(3, 4, 5, 6)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            # Special wires end flush with their end points.
            if x1 == x2:
                box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
            wires.setdefault(net, []).append(box)
    return wires


def check_layout(def_path, top, sources, model_columns, vertical):
    wires = def_wires(def_path, top)
    faults = []
    for net, points in sources.items():
        boxes = wires.get(net, [])
        if not boxes:
            faults.append(f"{net}: no {top} wire in {def_path}")
            continue
        others = [box for other, found in wires.items() if other != net for box in found]
        for x, y in points:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                faults.append(f"{net}: ({x}, {y}) lies on no {net} {top} wire")
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in others):
                faults.append(f"{net}: ({x}, {y}) lies on another net's {top} wire")
        centres = sorted({round((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2, 3) for b in boxes})
        expected = sorted(round(value, 3) for value in model_columns[net])
        if centres != expected:
            faults.append(f"{net}: {top} straps at {centres}, the grid script gives {expected}")
    return faults


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_toml(path, top, sources, arguments):
    name = os.path.basename(path)
    rule = "# " + "=" * 76
    lines = [rule, f"# {name} : bump feed points of the top level", rule, ""]
    lines.append("# Generated by scripts/bump_sources.py from the grid script and floorplan")
    lines.append(f"# of the top level. Each rail has a {arguments.pad:g} um bump every {arguments.bump_pitch:g} um, fed at")
    lines.append(f"# points {arguments.step:g} um apart along the {top} strap under it. Run the script")
    lines.append("# again after a grid change rather than editing this file.")
    lines.append("")
    lines.append("[power]")
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for x, y in points:
            lines.append(f'  ["{top}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bump feed points for the top level's IR-drop check.")
    parser.add_argument("--pdn", default=os.path.join(PROJECT, "flow/checker_array/pdn.tcl"))
    parser.add_argument("--config", default=os.path.join(PROJECT, "flow/checker_array/config.mk"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--grid", default="core")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--def", dest="def_path", help="routed DEF whose top straps must carry every point")
    parser.add_argument("-o", "--output", default=os.path.join(PROJECT, "signoff/checker_array.power.toml"))
    arguments = parser.parse_args()

    try:
        core = read_area(arguments.config, "CORE_AREA")
        nets, stripes = read_grid(arguments.pdn, arguments.grid)
        directions = layer_directions(arguments.lef)
        top, cross, bumps, sources = build_sources(core, nets, stripes, directions,
                                                   arguments.bump_pitch, arguments.pad, arguments.step)
    except (GridError, OSError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 2

    vertical = directions[top] == "VERTICAL"
    for net in nets:
        print(f"{net}: {len(bumps[net])} bumps, {len(sources[net])} points on {top}, "
              f"first bump at ({bumps[net][0][0]:.3f}, {bumps[net][0][1]:.3f}) over the {top} x {cross} crossing")

    if arguments.def_path:
        model_columns = {}
        for net_index, net in enumerate(nets):
            low, high = (core[0], core[2]) if vertical else (core[1], core[3])
            model_columns[net] = strap_centres(low, high, stripes[top], net_index)
        faults = check_layout(arguments.def_path, top, sources, model_columns, vertical)
        for fault in faults[:20]:
            print(f"bump_sources: {fault}", file=sys.stderr)
        if faults:
            print(f"bump_sources: {len(faults)} faults against {arguments.def_path}", file=sys.stderr)
            return 1
        total = sum(len(points) for points in sources.values())
        print(f"all {total} points lie on their own net's {top} wires in {arguments.def_path}")

    write_toml(arguments.output, top, sources, arguments)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
