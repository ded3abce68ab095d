# ====================================================================
# fill_gds.py   front-end and metal fill in tiles
# ====================================================================

# Run as: klayout -zz -r fill_gds.py -rd input=IN.gds -rd top=NAME -rd output=OUT.gds
#         -rd report=FILL.rpt

import sys
import time

import pya

EDGE_SEAL = pya.LayerInfo(39, 0)

# Metal filler width 1.0 to 5.0 um, space 0.42 um to filler and to
# drawn metal (SG13G2 Layout Rules, section 5.18)
FILLER_SPACE = 0.42


def grid_pass(boxes, footprint):
    """One tile repeated on a global grid with the footprint as its step."""
    return (boxes, footprint, (footprint[2], footprint[3]), "grid")


def metal_passes(layer, large, direction):
    """Large boxes on the 5 um grid, then smaller ones between the wires."""
    filler = pya.LayerInfo(layer, 22)
    bar = (1.0, 3.0) if direction == "vertical" else (3.0, 1.0)
    passes = [([(filler, (0.0, 0.0, large, large))], (0.0, 0.0, large, large), (5.0, 5.0), "grid")]
    for width, height in ((2.0, 2.0), bar, (1.0, 1.0)):
        footprint = (0.0, 0.0, width, height)
        step = (width + FILLER_SPACE, height + FILLER_SPACE)
        passes.append(([(filler, footprint)], footprint, step, "free"))
    return passes


# Each rule: drawn layers, distance of the fill from drawn shapes in um
# and its passes. A pass is a tile of boxes with its footprint, step and
# placement. A grid pass keeps one global origin. A free pass gives every
# open polygon its own origin, so that boxes land in the channels between
# routed wires. What a pass leaves open, less the filler space around its
# boxes, goes to the next. Cells keep out every layer that they draw
# (front end and Metal1 everywhere, upper layers only in SRAMs and pads).
FILL_RULES = [
    # Activ square and a GatPoly bar, 1.1 um apart and from the next tile
    ("front", [pya.LayerInfo(1, 0), pya.LayerInfo(5, 0)], 1.1,
     [grid_pass([(pya.LayerInfo(1, 22), (0.0, 0.0, 4.0, 4.0)),
                 (pya.LayerInfo(5, 22), (5.1, 0.0, 8.4, 4.0))], (0.0, 0.0, 9.5, 5.0))]),
    # Metal2 carries the least routing and needs larger boxes to reach
    # the 35% global minimum. The other layers keep 49% in open areas,
    # because 4 um boxes take Metal4 to 59% against the 60% maximum.
    ("Metal1", [pya.LayerInfo(8, 0)], FILLER_SPACE, metal_passes(8, 3.5, "horizontal")),
    ("Metal2", [pya.LayerInfo(10, 0)], FILLER_SPACE, metal_passes(10, 4.0, "vertical")),
    ("Metal3", [pya.LayerInfo(30, 0)], FILLER_SPACE, metal_passes(30, 3.5, "horizontal")),
    ("Metal4", [pya.LayerInfo(50, 0)], FILLER_SPACE, metal_passes(50, 3.5, "vertical")),
    ("Metal5", [pya.LayerInfo(67, 0)], FILLER_SPACE, metal_passes(67, 3.5, "horizontal")),
    ("TopMetal1", [pya.LayerInfo(126, 0)], 3.0,
     [grid_pass([(pya.LayerInfo(126, 22), (0.0, 0.0, 8.0, 8.0))], (0.0, 0.0, 11.0, 11.0))]),
    ("TopMetal2", [pya.LayerInfo(134, 0)], 3.0,
     [grid_pass([(pya.LayerInfo(134, 22), (0.0, 0.0, 8.0, 8.0))], (0.0, 0.0, 11.0, 11.0))]),
]

# Cells whose own shapes reach above Metal1
TALL_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


started = time.time()
layout = pya.Layout()
layout.read(globals()["input"])
if not layout.has_cell(top):
    fail(f"top cell {top} missing")
top_cell = layout.cell(top)
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


def box(coordinates):
    return pya.Box(*[micron(value) for value in coordinates])


# --------------------------------------------------------------------
# Area inside the seal ring and cell outlines
# --------------------------------------------------------------------

seal_index = layout.find_layer(EDGE_SEAL)
if seal_index is None:
    fail("no seal ring (39/0) in the top cell")
inside = pya.Region(top_cell.shapes(seal_index)).holes()
if inside.is_empty():
    fail("the seal ring encloses no area")

all_cells = pya.Region()
tall_cells = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    all_cells.insert(instance.bbox())
    if name.startswith(TALL_CELLS):
        tall_cells.insert(instance.bbox())
all_cells.merge()
tall_cells.merge()


def routed_shapes(info):
    """Shapes of the top cell and its vias, without the cells' own."""
    index = layout.find_layer(info)
    if index is None:
        return pya.Region()
    shapes = top_cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    shapes.select_cells(top)
    return pya.Region(shapes)


# --------------------------------------------------------------------
# Fill passes
# --------------------------------------------------------------------

def crowded(boxes):
    """Boxes nearer than the filler space to another box."""
    return boxes.interacting(boxes.space_check(micron(FILLER_SPACE)).edges())


def fill(open_area, passes):
    """Fills the area pass by pass and returns the boxes of each filler layer."""
    scratch = pya.Layout()
    scratch.dbu = dbu
    footprint_layer = scratch.layer(pya.LayerInfo(0, 0))
    margin = micron(FILLER_SPACE)
    placed = {}
    for number, (boxes, footprint, step, placement) in enumerate(passes):
        tile = scratch.create_cell(f"tile{number}")
        for info, coordinates in boxes:
            tile.shapes(scratch.layer(info)).insert(box(coordinates))
        tile.shapes(footprint_layer).insert(box(footprint))
        target = scratch.create_cell(f"pass{number}")
        row = pya.Vector(micron(step[0]), 0)
        column = pya.Vector(0, micron(step[1]))
        if placement == "grid":
            target.fill_region(open_area, tile.cell_index(), box(footprint), row, column,
                               pya.Point(0, 0))
        else:
            half_width = micron((footprint[2] - footprint[0]) / 2.0) - 1
            half_height = micron((footprint[3] - footprint[1]) / 2.0) - 1
            usable = open_area.sized(-half_width, -half_height).sized(half_width, half_height)
            target.fill_region_multi(usable, tile.cell_index(), box(footprint), row, column,
                                     pya.Vector(margin, margin))
        footprints = pya.Region(target.begin_shapes_rec(footprint_layer))
        footprints.merged_semantics = False

        # Free placement gives every polygon its own origin, and the
        # opening splits the open area at narrow necks. Boxes on either
        # side of a neck can end up nearer than the filler space, so they
        # are dropped.
        if placement == "free":
            footprints -= crowded(footprints)
        open_area -= footprints.sized(margin)

        for info, _ in boxes:
            if placement == "free":
                shapes = footprints
            else:
                shapes = pya.Region(target.begin_shapes_rec(scratch.layer(info)))
            placed.setdefault(info, pya.Region()).insert(shapes)
    for info, region in placed.items():
        top_cell.shapes(layout.layer(info)).insert(region)
    return placed


rows = []
for name, drawn, space, passes in FILL_RULES:
    keep_out = pya.Region()
    for info in drawn:
        keep_out += routed_shapes(info)
    keep_out += all_cells if name in ("front", "Metal1") else tall_cells
    open_area = inside - keep_out.sized(micron(space))
    for info, region in fill(open_area, passes).items():
        percent = 100.0 * region.area() / inside.area()
        rows.append((f"{info.layer}/{info.datatype}", name, region.count(), percent))

layout.write(output)

with open(report, "w") as handle:
    handle.write(f"{'layer':<10}{'rule':<12}{'boxes':>10}{'fill_pct':>10}\n")
    for layer, name, count, percent in rows:
        handle.write(f"{layer:<10}{name:<12}{count:>10d}{percent:>10.1f}\n")
    handle.write(f"\nrun time {time.time() - started:.0f} s\n")
