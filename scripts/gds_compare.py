"""Compares the geometry of two GDS files: cells, instances, shapes and
layers, without the time stamps that a GDS writer puts into every cell.
Exits with 1 when they differ, and names the cells and layers that
differ.

  python3 scripts/gds_compare.py A.gds B.gds
  python3 scripts/gds_compare.py --changed Metal1,Via1,Metal2 A.gds B.gds

With --changed, as for a metal-only ECO, the files are compared layer by
layer on their flattened geometry, and every layer gets a line that says
whether it is equal or how many polygons (and texts) only A or only B has.
The exit code is 0 when every layer outside the list is equal, the top
cell places the same cells other than vias at the same transformations,
and every cell other than the top cell and its vias is defined alike.
Vias are the VIA* cells that only the top cell places, so an ECO can add
or drop them, and so are fill cells (FILL_*) whose shapes lie on changed
layers only. Layers are named as in the PDK's layer properties, either
with a purpose (Metal2.filler) or without one for all datatypes of the
layer (Metal2), or by number (10 or 10/22)."""

import math
import os
import re
import sys
from collections import defaultdict
from xml.etree import ElementTree

import klayout.db as db


def compare_whole(files, layouts):
    diff = db.LayoutDiff()
    lines = []
    where = {"cell": "", "layer": ""}

    def note(kind):
        layer = f" on layer {where['layer']}" if kind != "instances" else ""
        lines.append(f"{kind} differ in cell {where['cell']}{layer}")

    diff.on_cell_in_a_only.add(lambda cell: lines.append(f"cell only in A: {cell.name}"))
    diff.on_cell_in_b_only.add(lambda cell: lines.append(f"cell only in B: {cell.name}"))
    diff.on_layer_in_a_only.add(lambda info: lines.append(f"layer only in A: {info}"))
    diff.on_layer_in_b_only.add(lambda info: lines.append(f"layer only in B: {info}"))
    diff.on_begin_cell.add(lambda a, b: where.update(cell=(a or b).name))
    diff.on_begin_layer.add(lambda info, a, b: where.update(layer=str(info)))
    for kind in ["box", "path", "polygon", "text", "edge"]:
        getattr(diff, f"on_begin_{kind}_differences").add(lambda kind=kind: note(f"{kind}es" if kind == "box" else f"{kind}s"))
    diff.on_begin_inst_differences.add(lambda: note("instances"))
    same = diff.compare(layouts[0], layouts[1], 0)
    if same:
        print(f"same geometry: {files[0]} and {files[1]}")
        return
    differences = lines or ["(no difference named by cell or layer)"]
    print(f"geometry differs: {files[0]} and {files[1]}")
    for line in differences[:20]:
        print(line)
    sys.exit(1)


def layer_names():
    kits = [
        f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/sg13g2.lyp",
        f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
    ]
    names = {}
    path = next(filter(os.path.exists, kits), None)
    if path is None:
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source") or ""
        found = re.fullmatch(r"(\d+)/(\d+)(@.*)?", source)
        if name and found:
            names[(int(found[1]), int(found[2]))] = name
    return names


def changed_layers(text, names):
    """Returns the changed layers as (layer, datatype) pairs, with None as
    the datatype where every datatype of the layer may change."""
    known = {}
    for (number, datatype), name in names.items():
        known[name.lower()] = (number, datatype)
        known[name.split(".")[0].lower()] = (number, None)
    changed = set()
    for item in filter(None, (item.strip() for item in text.split(","))):
        found = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if found:
            changed.add((int(found[1]), int(found[2]) if found[2] else None))
        elif item.lower() in known:
            changed.add(known[item.lower()])
        else:
            sys.exit(f"unknown layer: {item}")
    return changed


def tiles(box, origin, size):
    for column in range(math.floor((box.left - origin.x) / size), math.floor((box.right - origin.x) / size) + 1):
        for row in range(math.floor((box.bottom - origin.y) / size), math.floor((box.top - origin.y) / size) + 1):
            yield column, row


def xor_layer(layouts, tops, indexes, boxes, size):
    """Flattened XOR of one layer inside the boxes, tile by tile. Every
    shape that only one file holds lies inside the boxes, so the XOR
    outside them is empty."""
    origin = tops[0].bbox().p1
    parts = defaultdict(list)
    for box in boxes:
        for key in tiles(box, origin, size):
            parts[key].append(box)
    only = [db.Region(), db.Region()]
    texts = [set(), set()]
    for (column, row), pieces in parts.items():
        left, bottom = origin.x + column * size, origin.y + row * size
        area = db.Region(pieces) & db.Region(db.Box(left, bottom, left + size, bottom + size))
        if area.is_empty():
            continue
        flat = []
        for side in range(2):
            if indexes[side] is None:
                flat.append(db.Region())
                continue
            shapes = db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side], area, False)
            texts[side].update(str(text) for text in db.Texts(shapes).interacting(area).each())
            shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
            flat.append(db.Region(shapes) & area)
        only[0] += flat[0] - flat[1]
        only[1] += flat[1] - flat[0]
    return [only[side].merged().count() + len(texts[side] - texts[1 - side]) for side in range(2)]


def compare_by_layer(files, layouts, text):
    names = layer_names()
    changed = changed_layers(text, names)
    tops = []
    for layout, path in zip(layouts, files):
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path}: not exactly one top cell")
        tops.append(layout.top_cell())
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("the files have different database units")
    top_name = tops[0].name

    # Vias, and fill cells with shapes on changed layers only, which the
    # top cell may place anew
    def on_changed(layout, cell):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not cell.bbox(index).empty() and (info.layer, info.datatype) not in changed \
                    and (info.layer, None) not in changed:
                return False
        return True

    vias = set()
    others = set()
    for layout, top in zip(layouts, tops):
        for cell in layout.each_cell():
            only_top = all(parent == top.cell_index() for parent in cell.each_parent_cell())
            if only_top and (cell.name.startswith("VIA") or (cell.name.startswith("FILL_") and on_changed(layout, cell))):
                vias.add(cell.name)
            else:
                others.add(cell.name)
    vias -= others

    # Differences by cell
    diff = db.LayoutDiff()
    where = {"cell": "", "layer": None}
    only_cells = []
    differing = set()
    placed = []
    only_layers = []
    suspects = defaultdict(list)

    def shape(item):
        if where["cell"] == top_name:
            suspects[where["layer"]].append(item.bbox().enlarged(1, 1))
        else:
            differing.add(where["cell"])

    # The array is only valid during the call, so a copy is kept
    def instance(side, array):
        if where["cell"] == top_name:
            placed.append((side, array.dup()))
        else:
            differing.add(where["cell"])

    diff.on_cell_in_a_only.add(lambda cell: only_cells.append(("A", cell.name)))
    diff.on_cell_in_b_only.add(lambda cell: only_cells.append(("B", cell.name)))
    diff.on_layer_in_a_only.add(lambda info: only_layers.append(info))
    diff.on_layer_in_b_only.add(lambda info: only_layers.append(info))
    diff.on_begin_cell.add(lambda a, b: where.update(cell=(a or b).name))
    diff.on_begin_layer.add(lambda info, a, b: where.update(layer=(info.layer, info.datatype)))
    for kind in ["box", "path", "polygon", "text", "edge"]:
        for side in ["a", "b"]:
            getattr(diff, f"on_{kind}_in_{side}_only").add(lambda item, properties: shape(item))
    diff.on_instance_in_a_only.add(lambda array, properties: instance(0, array))
    diff.on_instance_in_b_only.add(lambda array, properties: instance(1, array))
    diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose)

    # Layer index and content of every cell
    infos = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos.setdefault((info.layer, info.datatype), [None, None])[side] = index

    def cell_layers(side, cell):
        for key, indexes in infos.items():
            if indexes[side] is not None and not cell.bbox(indexes[side]).empty():
                yield key, indexes[side]

    # A layer in one file only is not compared by cell, so its own shapes
    # in cells other than the top cell are checked here.
    whole = set()
    for info in only_layers:
        key = (info.layer, info.datatype)
        whole.add(key)
        for side, layout in enumerate(layouts):
            if infos[key][side] is not None:
                for cell in layout.each_cell():
                    if cell.name != top_name and not cell.shapes(infos[key][side]).is_empty():
                        differing.add(cell.name)

    # Every placement of a cell that differs
    for name in differing:
        for side, layout in enumerate(layouts):
            if not layout.has_cell(name):
                continue
            cell = layout.cell(name)
            layers = list(cell_layers(side, cell))
            placements = tops[side].begin_instances_rec()
            placements.targets = [cell.cell_index()]
            while not placements.at_end():
                trans = placements.trans() * placements.inst_trans()
                for key, index in layers:
                    suspects[key].append((trans * cell.bbox(index)).enlarged(1, 1))
                placements.next()

    # Top cell instances
    problems = []
    for side, array in placed:
        layout = layouts[side]
        cell = layout.cell(array.cell_index)
        if cell.name not in vias:
            problems.append(f"instance only in {'AB'[side]}: {cell.name} {array.trans}")
        for key, index in cell_layers(side, cell):
            suspects[key].append(array.bbox(layout, index).enlarged(1, 1))
    if len(problems) > 20:
        problems[20:] = [f"({len(problems) - 20} more instances)"]
    problems += [f"cell only in {side}: {name}" for side, name in only_cells if name not in vias]
    problems += [f"cell differs: {name}" for name in sorted(differing) if name not in vias]

    # Layers, in XOR tiles of 200 um
    size = round(200 / layouts[0].dbu)
    die = tops[0].bbox() + tops[1].bbox()
    print(f"{'layer':8} {'name':22} result")
    failed = []
    for key in sorted(infos):
        boxes = [die.enlarged(1, 1)] if key in whole else suspects.get(key, [])
        counts = xor_layer(layouts, tops, infos[key], boxes, size) if boxes else [0, 0]
        may_change = key in changed or (key[0], None) in changed
        result = "equal" if counts == [0, 0] else f"differs: A-only {counts[0]}, B-only {counts[1]}"
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        print(f"{label:8} {name:22} {result}{' (may change)' if may_change else ''}")
        if counts != [0, 0] and not may_change:
            failed.append(f"layer {label} {name}".rstrip())

    if failed or problems:
        print(f"differs outside the changed layers: {files[0]} and {files[1]}")
        for line in failed + problems:
            print(line)
        sys.exit(1)
    print(f"same outside the changed layers: {files[0]} and {files[1]}")


def main():
    arguments = sys.argv[1:]
    changed = None
    if len(arguments) == 4 and arguments[0] == "--changed":
        changed = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    layouts = []
    for name in arguments:
        layout = db.Layout()
        layout.read(name)
        layouts.append(layout)
    if changed is None:
        compare_whole(arguments, layouts)
    else:
        compare_by_layer(arguments, layouts, changed)


if __name__ == "__main__":
    main()
