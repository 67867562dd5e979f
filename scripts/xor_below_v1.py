#!/usr/bin/env python3
# ============================================================================
# xor_below_v1.py : XOR of every layer below V1 between two GDS
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_stack(properties):
    """Layers of the kit's layer properties in stack order, as (layer,
    datatype, name)."""
    if not os.path.isfile(properties):
        raise ReadError("no layer properties file %s" % properties)
    stack = []
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = " ".join((entry.findtext("name") or "").split())
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
        stack.append((int(match.group(1)), int(match.group(2)), name))
    if not stack:
        raise ReadError("no layers in %s" % properties)
    return stack


def read_map(technology):
    """Names of the technology's LEF/DEF layer map, as (layer, datatype)
    to name."""
    if not os.path.isfile(technology):
        raise ReadError("no technology file %s" % technology)
    names = {}
    with open(technology) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def split_at_v1(stack, names):
    """Layer numbers below V1 and from V1 up. The map names the routing
    stack M1, V1, M2 and so on; V1 and every via and metal above it are
    from V1 up, and every other named layer (devices, contacts, V0, M1,
    implants and markers) is below."""
    named = {}
    for layer, _, name in stack:
        if name:
            named.setdefault(layer, name.split()[0])
    for (layer, _), name in names.items():
        named.setdefault(layer, name.split(".")[0])
    if "V1" not in named.values():
        raise ReadError("the layer map names no V1")
    below = []
    above = []
    for layer, name in sorted(named.items()):
        match = re.match(r"^(M|V)(\d+)$", name, re.IGNORECASE)
        level = int(match.group(2)) if match else None
        if match and ((match.group(1).upper() == "V" and level >= 1) or level >= 2):
            above.append(layer)
        else:
            below.append(layer)
    if not below:
        raise ReadError("the layer map names nothing below V1")
    return below, above


def layer_name(layer, datatype, stack, names):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    for entry_layer, entry_datatype, name in stack:
        if (entry_layer, entry_datatype) == (layer, datatype):
            return name
    return "%d/%d" % (layer, datatype)


# ----------------------------------------------------------------------------
# Hierarchical comparison
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError("no file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError("cannot read %s: %s" % (path, error))
    return layout


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


def own_texts(cell, index):
    return collections.Counter(
        (shape.text_string, str(shape.text_trans))
        for shape in cell.shapes(index).each(db.Shapes.STexts))


def instance_key(inst):
    array = None
    if inst.is_regular_array():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb)
    return (inst.cell.name, str(inst.cplx_trans), array)


class Side:
    """One layout, its top cell and its cells by name."""

    def __init__(self, path, top):
        self.layout = read_layout(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise ReadError("no top cell %s in %s" % (top, path))
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.top_instances = [(inst, instance_key(inst)) for inst in self.top.each_inst()]
        self.keys = {}

    def instance_keys(self, cell):
        """Instances of CELL as a count of (cell, transformation, array)."""
        if cell.name not in self.keys:
            if cell.cell_index() == self.top.cell_index():
                keys = collections.Counter(key for _, key in self.top_instances)
            else:
                keys = collections.Counter(instance_key(inst) for inst in cell.each_inst())
            self.keys[cell.name] = keys
        return self.keys[cell.name]


def differing_cells(side_a, side_b, index_a, index_b):
    """Names of the cells whose flat content on the layer differs, below
    the top. A cell differs if its own shapes or texts differ, if its
    instances differ, or if a cell it places differs."""
    differs = {}

    def visit(name):
        if name in differs:
            return differs[name]
        differs[name] = False
        cell_a = side_a.cells.get(name)
        cell_b = side_b.cells.get(name)
        if cell_a is None:
            differs[name] = not cell_b.bbox(index_b).empty()
            return differs[name]
        if cell_b is None:
            differs[name] = not cell_a.bbox(index_a).empty()
            return differs[name]
        result = False
        if not (db.Region(cell_a.shapes(index_a)) ^ db.Region(cell_b.shapes(index_b))).is_empty():
            result = True
        elif own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
            result = True
        elif side_a.instance_keys(cell_a) != side_b.instance_keys(cell_b):
            result = True
        else:
            children = {inst.cell.name for inst in cell_a.each_inst()}
            result = any(visit(child) for child in children)
        differs[name] = result
        return result

    names = {key[0] for _, key in side_a.top_instances}
    names |= {key[0] for _, key in side_b.top_instances}
    for name in names:
        visit(name)
    return differs


def windows(side_a, side_b, index_a, index_b):
    """Boxes in the top that hold every difference on the layer: unmatched
    instances, instances of differing cells and the top's own differing
    shapes and texts."""
    differs = differing_cells(side_a, side_b, index_a, index_b)
    region = db.Region()

    def add_instances(side, index, unmatched):
        for inst, key in side.top_instances:
            if unmatched.get(key, 0) > 0 or differs.get(inst.cell.name, False):
                box = inst.bbox(index)
                if not box.empty():
                    region.insert(box)
                if unmatched.get(key, 0) > 0:
                    unmatched[key] -= 1

    keys_a = side_a.instance_keys(side_a.top)
    keys_b = side_b.instance_keys(side_b.top)
    add_instances(side_a, index_a, keys_a - keys_b)
    add_instances(side_b, index_b, keys_b - keys_a)

    own = db.Region(side_a.top.shapes(index_a)) ^ db.Region(side_b.top.shapes(index_b))
    region.insert(own)
    texts_a = own_texts(side_a.top, index_a)
    texts_b = own_texts(side_b.top, index_b)
    for shape in list(side_a.top.shapes(index_a).each(db.Shapes.STexts)) + \
            list(side_b.top.shapes(index_b).each(db.Shapes.STexts)):
        key = (shape.text_string, str(shape.text_trans))
        if texts_a[key] != texts_b[key]:
            region.insert(shape.bbox.enlarged(1, 1))
    return region.merged()


# ----------------------------------------------------------------------------
# Flat XOR inside the windows
# ----------------------------------------------------------------------------

def flat_xor(side_a, side_b, index_a, index_b, boxes):
    shapes = 0
    area = 0
    texts = 0
    for polygon in boxes.each():
        box = polygon.bbox()
        clip = db.Region(box)
        flat_a = db.Region(side_a.top.begin_shapes_rec_overlapping(index_a, box)) & clip
        flat_b = db.Region(side_b.top.begin_shapes_rec_overlapping(index_b, box)) & clip
        difference = flat_a ^ flat_b
        shapes += difference.count()
        area += difference.area()
        labels_a = collections.Counter(
            (text.string, text.x, text.y)
            for text in db.Texts(side_a.top.begin_shapes_rec_overlapping(index_a, box)).each()
            if box.contains(db.Point(text.x, text.y)))
        labels_b = collections.Counter(
            (text.string, text.x, text.y)
            for text in db.Texts(side_b.top.begin_shapes_rec_overlapping(index_b, box)).each()
            if box.contains(db.Point(text.x, text.y)))
        texts += sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
    return shapes, area, texts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--properties", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    try:
        stack = read_stack(args.properties)
        names = read_map(args.technology)
        below, above = split_at_v1(stack, names)
        print("xor: layers below V1 in the layer map: %s" % " ".join(str(layer) for layer in below))
        print("xor: layers from V1 up in the layer map: %s" % " ".join(str(layer) for layer in above))
        side_a = Side(args.gds_a, args.top)
        side_b = Side(args.gds_b, args.top)
    except ReadError as error:
        print("xor: FAIL %s" % error)
        return 2
    same_file = os.path.realpath(args.gds_a) == os.path.realpath(args.gds_b)
    if same_file:
        print("xor: both names lead to one file, %s, so the comparison can find no difference"
              % os.path.realpath(args.gds_a))
    if abs(side_a.layout.dbu - side_b.layout.dbu) > 1e-12:
        print("xor: FAIL database units differ (%g, %g)" % (side_a.layout.dbu, side_b.layout.dbu))
        return 2

    # Every datatype that either file holds is compared, unless the map
    # puts its layer at V1 or above. A layer that the map does not name is
    # compared rather than passed by.
    present = set()
    skipped = set()
    unnamed = set()
    for layout in (side_a.layout, side_b.layout):
        for info in layout.layer_infos():
            pair = (info.layer, info.datatype)
            if info.layer in above:
                skipped.add(pair)
            else:
                present.add(pair)
                if info.layer not in below:
                    unnamed.add(pair)
    if not any(layer in below for layer, _ in present):
        print("xor: FAIL neither file holds a layer below V1")
        return 2
    print("xor: compared: %s" % " ".join(
        "%s(%d/%d)" % (layer_name(layer, datatype, stack, names), layer, datatype)
        for layer, datatype in sorted(present)))
    print("xor: compared, not in the layer map: %s" % (" ".join("%d/%d" % pair for pair in sorted(unnamed)) or "none"))
    print("xor: from V1 up, not compared: %s" % " ".join("%d/%d" % pair for pair in sorted(skipped)))

    rows = []
    for layer, datatype in sorted(present):
        index_a = layer_index(side_a.layout, layer, datatype)
        index_b = layer_index(side_b.layout, layer, datatype)
        boxes = windows(side_a, side_b, index_a, index_b)
        shapes, area, texts = flat_xor(side_a, side_b, index_a, index_b, boxes)
        rows.append({
            "layer": layer_name(layer, datatype, stack, names),
            "gds": "%d/%d" % (layer, datatype),
            "windows": boxes.count(),
            "xor_shapes": shapes,
            "xor_area_um2": round(area * side_a.layout.dbu ** 2, 6),
            "text_differences": texts,
            "same_file": int(same_file),
        })

    print("%-16s %-8s %8s %11s %14s %6s" % ("layer", "gds", "windows", "xor shapes", "xor area um2", "texts"))
    for row in rows:
        print("%-16s %-8s %8d %11d %14.6f %6d" % (row["layer"], row["gds"], row["windows"],
                                                  row["xor_shapes"], row["xor_area_um2"],
                                                  row["text_differences"]))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    failed = [row for row in rows if row["xor_shapes"] or row["text_differences"]]
    if failed:
        print("xor: FAIL %d of %d layers below V1 differ" % (len(failed), len(rows)))
        return 1
    print("xor: PASS no difference on %d layers below V1%s"
          % (len(rows), " (one file compared with itself)" if same_file else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
