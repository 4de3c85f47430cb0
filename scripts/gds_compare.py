"""Compares the geometry of two GDS files: cells, instances, shapes and
layers, without the time stamps that a GDS writer puts into every cell.
Exits with 1 when they differ, and names the cells and layers that
differ.

  python3 scripts/gds_compare.py A.gds B.gds"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = []
    for name in sys.argv[1:]:
        layout = db.Layout()
        layout.read(name)
        layouts.append(layout)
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
        print(f"same geometry: {sys.argv[1]} and {sys.argv[2]}")
        return
    differences = lines or ["(no difference named by cell or layer)"]
    print(f"geometry differs: {sys.argv[1]} and {sys.argv[2]}")
    for line in differences[:20]:
        print(line)
    sys.exit(1)


if __name__ == "__main__":
    main()
