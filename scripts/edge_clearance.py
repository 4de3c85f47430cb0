"""Distance from the block's outline to its nearest shape on each layer, by
edge, in the final GDS. The outline is the prBoundary shape (189/0) of the
top cell. Shapes inside the kit's cells and SRAMs count as well. A negative
distance is a shape outside the outline. Layers are read by purpose:
drawing (datatype 0), pin (2) and fill (22).

  python3 scripts/edge_clearance.py build/ins/6_final.gds --top ins

The script fails when the GDS has no such top cell or no outline, or when
a layer of the list has no shape at all in the GDS."""

import argparse
import sys

import klayout.db as db

LAYERS = [
    ("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]
PURPOSES = [("drawing", 0), ("pin", 2), ("fill", 22)]
EDGES = ["south", "west", "north", "east"]


def strips(die, depth, outside):
    """Strip along each edge, depth inside the outline and outside beyond it."""
    return {
        "south": db.Box(die.left - outside, die.bottom - outside, die.right + outside, die.bottom + depth),
        "west": db.Box(die.left - outside, die.bottom - outside, die.left + depth, die.top + outside),
        "north": db.Box(die.left - outside, die.top - depth, die.right + outside, die.top + outside),
        "east": db.Box(die.right - depth, die.bottom - outside, die.right + outside, die.top + outside),
    }


def distance(edge, die, box):
    return {
        "south": box.bottom - die.bottom,
        "west": box.left - die.left,
        "north": die.top - box.top,
        "east": die.right - box.right,
    }[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", default="ins")
    parser.add_argument("--depth", type=float, default=20.0, help="strip depth inside the outline, um")
    parser.add_argument("--outside", type=float, default=10.0, help="strip depth outside the outline, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"edge_clearance: no top cell {args.top} in {args.gds}")
    boundary = layout.find_layer(189, 0)
    if boundary is None or top.shapes(boundary).is_empty():
        sys.exit(f"edge_clearance: no outline (189/0) in the top cell of {args.gds}")
    die = db.Region(top.shapes(boundary)).bbox()
    micron = 1 / layout.dbu
    areas = strips(die, round(args.depth * micron), round(args.outside * micron))

    print(f"outline {die.width() / micron:.2f} x {die.height() / micron:.2f} um; "
          f"distance to the nearest shape within {args.depth:g} um inside (negative: outside)")
    print(f"{'layer':<10} {'purpose':<8} " + " ".join(f"{edge:>8}" for edge in EDGES))
    missing = []
    for name, number in LAYERS:
        found_any = False
        for purpose, datatype in PURPOSES:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            cells = [top.cell_index()] + list(top.called_cells())
            if all(layout.cell(cell).shapes(index).is_empty() for cell in cells):
                continue
            found_any = True
            row = []
            for edge in EDGES:
                area = areas[edge]
                shapes = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
                row.append("-" if shapes.is_empty() else f"{distance(edge, die, shapes.bbox()) / micron:8.2f}")
            print(f"{name:<10} {purpose:<8} " + " ".join(f"{value:>8}" for value in row))
        if not found_any:
            missing.append(name)
    if missing:
        sys.exit(f"edge_clearance: no shapes on {' '.join(missing)}")


if __name__ == "__main__":
    main()
