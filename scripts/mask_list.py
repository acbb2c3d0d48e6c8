#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_list.py
# Changed masks between two GDS files, layer by layer
# ----------------------------------------------------------------------

import argparse
import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

# Layers that a metal-only change may touch, every datatype of each
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def fail(message):
    print(f"FAIL mask_list: {message}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if layout.cells() == 0 or len(layout.top_cells()) != 1:
        fail(f"{path} holds {len(layout.top_cells())} top cells, one expected")
    return layout


# Kit names by layer and datatype, from the layer properties file
def layer_names(path):
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"layer properties {path} cannot be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        number = source.split("@")[0].strip()
        if "/" in number:
            names.setdefault(number, name)
    return names


# ----------------------------------------------------------------------
# Kept cases
# ----------------------------------------------------------------------

# add_box NAME X1 Y1 X2 Y2 puts a box (um) on the kit layer NAME in the top
# cell of the later layout; move_instance CELL DX DY moves the first
# instance of CELL in that top cell by DX, DY (um).
def apply_case(layout, names, path):
    numbers = {name: number for number, name in names.items()}
    top = layout.top_cell()
    with open(path) as case:
        lines = [line.split() for line in case if line.strip() and not line.lstrip().startswith("#")]
    for words in lines:
        action = words[0]
        if action == "add_box" and len(words) == 6:
            if words[1] not in numbers:
                fail(f"case layer {words[1]} is not in the layer properties")
            number, datatype = (int(part) for part in numbers[words[1]].split("/"))
            index = layout.layer(db.LayerInfo(number, datatype))
            box = db.DBox(*(float(value) for value in words[2:6]))
            top.shapes(index).insert(box)
            print(f"case: box {box} added on {words[1]} ({number}/{datatype}) in {top.name}")
        elif action == "move_instance" and len(words) == 4:
            target = layout.cell(words[1])
            if target is None:
                fail(f"case cell {words[1]} is not in the layout")
            instance = next((inst for inst in top.each_inst() if inst.cell_index == target.cell_index()), None)
            if instance is None:
                fail(f"case cell {words[1]} has no instance in {top.name}")
            before = instance.dcplx_trans
            instance.transform(db.DTrans(float(words[2]), float(words[3])))
            print(f"case: instance of {words[1]} at {before.disp} moved by {words[2]} {words[3]} um")
        else:
            fail(f"unknown case line: {' '.join(words)}")


# ----------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------

def layer_key(info):
    return f"{info.layer}/{info.datatype}"


# Shapes per layer in a cell and everything below it, kept per cell since
# one changed instance often repeats.
class CellShapes:
    def __init__(self, layout):
        self.layout = layout
        self.counts = {}

    def of(self, cell_index):
        if cell_index not in self.counts:
            cell = self.layout.cell(cell_index)
            counts = {}
            for index in self.layout.layer_indexes():
                total = 0
                shapes = cell.begin_shapes_rec(index)
                while not shapes.at_end():
                    total += 1
                    shapes.next()
                if total:
                    counts[layer_key(self.layout.get_info(index))] = total
            self.counts[cell_index] = counts
        return self.counts[cell_index]


def compare(before, after):
    removed = {}
    added = {}
    current = {"layer": None}
    shapes_before = CellShapes(before)
    shapes_after = CellShapes(after)

    def begin_layer(info, index_a, index_b):
        current["layer"] = layer_key(info)

    def count(table):
        def handler(shape, property_id):
            table[current["layer"]] = table.get(current["layer"], 0) + 1
        return handler

    # An instance in one layout only changes every layer its cell carries.
    def instance(table, cells):
        def handler(array, property_id):
            repeat = array.size()
            for key, total in cells.of(array.cell_index).items():
                table[key] = table.get(key, 0) + total * repeat
        return handler

    difference = db.LayoutDiff()
    difference.on_begin_layer.add(begin_layer)
    for kind in ("polygon", "path", "box", "edge", "text"):
        getattr(difference, f"on_{kind}_in_a_only").add(count(removed))
        getattr(difference, f"on_{kind}_in_b_only").add(count(added))
    difference.on_instance_in_a_only.add(instance(removed, shapes_before))
    difference.on_instance_in_b_only.add(instance(added, shapes_after))

    # Cells are paired by name. Without Verbose the comparison stops at the
    # first difference and calls none of the handlers. Missing layers are
    # compared as empty, so their shapes are counted one by one.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts)
    same = difference.compare(before, after, flags)
    return same, removed, added


# ----------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed masks between two GDS files")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the metal-only change")
    parser.add_argument("report", help="table of layers to write")
    parser.add_argument("case", nargs="?", help="kept input that changes the later layout in memory")
    default_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--properties", default=default_properties, help="layer properties of the kit")
    options = parser.parse_args()

    names = layer_names(options.properties)
    before = read_layout(options.before)
    after = read_layout(options.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ, {before.dbu} and {after.dbu} um")
    if before.top_cell().name != after.top_cell().name:
        fail(f"top cells differ, {before.top_cell().name} and {after.top_cell().name}")
    if options.case:
        apply_case(after, names, options.case)

    same, removed, added = compare(before, after)

    keys = {layer_key(layout.get_info(index)) for layout in (before, after) for index in layout.layer_indexes()}
    keys |= set(removed) | set(added)
    keys = sorted(keys, key=lambda key: tuple(int(part) for part in key.split("/")))

    rows = []
    changed = []
    failures = []
    for key in keys:
        name = names.get(key, "-")
        count_removed = removed.get(key, 0)
        count_added = added.get(key, 0)
        differs = count_removed + count_added > 0
        allowed = name.split(".")[0] in METAL_LAYERS
        if differs:
            changed.append(name if name != "-" else key)
            if not allowed:
                failures.append(f"{name if name != '-' else 'unnamed layer'} ({key}) differs:"
                                f" {count_removed} shapes removed, {count_added} added")
        state = "differs" if differs else "same"
        change = "allowed" if allowed else "barred"
        rows.append(f"{key:>8}  {name:<22}  {change:<8}  {state:<7}  {count_removed:>9}  {count_added:>9}")

    text = f"Layers of {options.after} against {options.before}\n"
    if options.case:
        text += f"after the changes of {options.case}\n"
    text += "\n"
    text += f"{'GDS':>8}  {'kit layer':<22}  {'change':<8}  {'state':<7}  {'removed':>9}  {'added':>9}\n"
    text += "\n".join(rows) + "\n"
    with open(options.report, "w") as report:
        report.write(text)
    print(text, end="")

    if not same and not changed:
        failures.append("the layouts differ outside the shapes of any layer (cells, names or bounding boxes)")
    print(f"FIGURE mask_layers_changed {len(changed)}")
    for failure in failures:
        print(f"FAIL mask_list: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS mask_list: {len(keys)} layers, changed: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
