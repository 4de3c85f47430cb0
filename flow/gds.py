"""GDS of the final layout: the kit's cells and SRAMs merged into the routed
DEF, with metal, Activ and GatPoly fill for the density rules."""

import os
import sys
import time

import klayout.db as db

build_dir = os.environ.get("BUILD_DIR", "build/ins")
def_file = sys.argv[1] if len(sys.argv) > 1 else f"{build_dir}/6_final.def"
gds_file = sys.argv[2] if len(sys.argv) > 2 else f"{build_dir}/6_final.gds"
design = "ins"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# Masters of the DEF, to find the SRAMs' views
masters = set()
with open(def_file) as lines:
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            masters.add(line.split()[2])
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))

# DEF with every LEF. The LEF paths are given in full here, because a
# technology file's paths would count from the DEF's folder.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    *(f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams),
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
log(f"read {def_file}: {len(masters)} masters, {len(srams)} SRAM types")

# Cells from the kit's GDS. The abstracts from LEF are emptied first, so that
# reading the GDS fills the same cells. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds", *(f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams)]:
    layout.read(gds)
empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
log("merged the kit's cells")

# Only the top cell and what it uses go into the output
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
layout = result
top = result_top


def layer(number, datatype):
    return layout.layer(number, datatype)


die = top.bbox()
top.shapes(layer(189, 0)).insert(die)

# Fill
# Each layer is filled in tiles, on one grid for the whole die, in the space
# that its own shapes (grown by the fill's clearance) and the keep-outs
# leave. Fill is drawn on the layers' filler datatype.
micron = round(1 / layout.dbu)
tile = 700 * micron
cell_outlines = db.Region()
macro_outlines = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    cell_outlines.insert(box)
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macro_outlines.insert(box)
cell_outlines.merge()
macro_outlines.merge()


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(db.Box(*(round(value * micron) for value in box)))
    return cell


def fill(cell, pitch, sources, clearance, keepout):
    """Fills the die with cell on a grid of pitch, clear of the sources' shapes
    by clearance and out of keepout. The shapes inside cells and SRAMs are not
    read, since their outlines lie in keepout wherever they matter."""
    footprint = db.Box(0, 0, round(pitch[0] * micron), round(pitch[1] * micron))
    count = 0
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            window = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            reach = window.enlarged(round(clearance * micron) + 1)
            blocked = keepout & db.Region(reach)
            for source in sources:
                shapes = top.begin_shapes_rec_overlapping(source, reach)
                shapes.unselect_cells("sg13g2_*")
                shapes.unselect_cells("RM_IHPSG13_*")
                blocked += db.Region(shapes)
            free = db.Region(window) - blocked.sized(round(clearance * micron))
            top.fill_region(free, cell.cell_index(), footprint, db.Point(die.left, die.bottom))
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


# Activ and GatPoly only between the cells and macros. A strip of GatPoly
# stands 1.1 um beside each Activ square, clear of it as of real Activ.
feol = fill_cell("FILL_FEOL", [((1, 22), (0, 0, 3.4, 3.4)), ((5, 22), (4.5, 0, 5.9, 3.4))])
count = fill(feol, (7.0, 5.0), [layer(31, 0)], 1.2, cell_outlines)
log(f"Activ and GatPoly fill: {count}")

# Metal1 and Metal5 take pieces of fill long along the layer's routing
# direction. Metal1 stays out of the cells, which use it inside. Metal5
# holds the grid's straps (21%) and gets a sparse pattern, to stay under the
# 60% global maximum.
for name, number, pitch in [("Metal1", 8, (6.0, 2.4)), ("Metal5", 67, (9.0, 2.4))]:
    cell = fill_cell(f"FILL_{name.upper()}", [((number, 22), (0, 0, 5.0, 1.6))])
    keepout = cell_outlines if number == 8 else db.Region()
    count = fill(cell, pitch, [layer(number, 0), layer(number, 2)], 0.6, keepout)
    log(f"{name} fill: {count}")


def fill_free(number, clearance, keepout, piece=4.5, gap=0.5, width=0.4):
    """Fills all free space of a layer, cut into pieces of at most piece
    square, gap apart, and none narrower than width."""
    step = round((piece + gap) * micron)
    side = round(piece * micron)
    half = round(width * micron / 2)
    count = 0
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            window = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            reach = window.enlarged(round(clearance * micron) + 1)
            shapes = top.begin_shapes_rec_overlapping(layer(number, 0), reach)
            shapes.unselect_cells("sg13g2_*")
            shapes.unselect_cells("RM_IHPSG13_*")
            blocked = (keepout & db.Region(reach)) + db.Region(shapes)
            free = db.Region(window) - blocked.sized(round(clearance * micron))
            grid = db.Region()
            for left in range(x - (x - die.left) % step, window.right, step):
                for bottom in range(y - (y - die.bottom) % step, window.top, step):
                    grid.insert(db.Box(left, bottom, left + side, bottom + side))
            pieces = (free & grid).sized(-half).sized(half) & free
            pieces = pieces.with_area(round(micron * micron), None, False)
            count += pieces.count()
            top.shapes(layer(number, 22)).insert(pieces)
    return count


# Metal2 to Metal4 have few wide gaps in the rows, and pieces of a fixed size
# left them under the 35% global minimum. They take the free space instead,
# cut into pieces under the 5 um limit of fill, and stay out of the SRAMs.
# Pieces of 4.5 um with 0.5 um gaps brought Metal4 to 59%, so the gaps are
# wider, most on Metal4, for about 45% on each layer.
# The kit's extra rules want fill at least 1.0 um wide and 0.42 um apart.
# Pieces from neighbouring tiles can meet at a jog, so every piece that a
# width or space check still flags on the whole layer is taken out.
for name, number, piece in [("Metal2", 10, 4.0), ("Metal3", 30, 4.0), ("Metal4", 50, 3.0)]:
    count = fill_free(number, 0.45, macro_outlines, piece=piece, gap=1.0, width=1.0)
    shapes = top.shapes(layer(number, 22))
    pieces = db.Region(shapes)
    pieces.merge()
    flagged = pieces.width_check(round(1.0 * micron)).polygons(1) + pieces.space_check(round(0.42 * micron)).polygons(1)
    removed = pieces.interacting(flagged)
    kept = pieces - removed
    shapes.clear()
    shapes.insert(kept)
    log(f"{name} fill: {count}, {removed.count()} taken out for width or space, {kept.count()} kept")

# TopMetal2 carries nothing of its own
cell = fill_cell("FILL_TOPMETAL2", [((134, 22), (0, 0, 8.0, 8.0))])
count = fill(cell, (14.0, 14.0), [layer(134, 0)], 3.0, db.Region())
log(f"TopMetal2 fill: {count}")

# No time stamps, so that a rebuild from the same DEF gives the same file
saving = db.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(gds_file, saving)
log(f"wrote {gds_file}")
