#!/usr/bin/env python3
# ====================================================================
# layout_picture.py   pads, macros, strips and cell density as PNG
# ====================================================================

# Run as: $PYTHON_EXE layout_picture.py --def X.def --lefs "A.lef B.lef" --output X.png
#         [--mark CELLS --title TEXT]   CELLS: instance names, one a line, drawn as squares

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIZE = 900
BIN = 40.0
LABEL = 48.0
MACRO_FILL = 0xa9bfdf
MARK_SIDE = 24.0
BANKS = ["u_bank_00", "u_bank_01", "u_bank_10", "u_bank_11"]
PAIRS = [("u_bank_00", "u_bank_01"), ("u_bank_10", "u_bank_11")]

# upper bound of each density step and its colour
DENSITY_STEPS = [
    (0.10, 0xfff7dc),
    (0.25, 0xfde6a3),
    (0.40, 0xfdc66e),
    (0.55, 0xf99a4f),
    (0.70, 0xec6a3c),
    (0.85, 0xcf3a2c),
    (9.99, 0x921b1f),
]

PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner$|sg13g2_Filler\d+$)")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_")


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = True
    config.region_layer = "REGIONS"
    config.instance_property_name = 1
    for setting in ("routing", "special_routing", "via_geometry", "pins", "lef_pins",
                    "obstructions", "blockages", "placement_blockages", "fills", "labels"):
        setattr(config, f"produce_{setting}", False)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def core_box(def_file):
    """Bounding box of the placement rows, in microns."""
    rows, units = [], 1000.0
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            if line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit(f"FAIL: no ROW statements in {def_file}")
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    return db.DBox(min(r[0] for r in rows) / units, heights[0] / units,
                   max(r[2] for r in rows) / units, (heights[-1] + pitch) / units)


def macro_label(name):
    parts = [part for part in name.replace("\\", "").split(".") if part != "u_macro"]
    return parts[-1]


def overlap(a, b):
    width = min(a.right, b.right) - max(a.left, b.left)
    height = min(a.top, b.top) - max(a.bottom, b.bottom)
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--mark")
    parser.add_argument("--title",
                        default="sre_chip final layout: pads, SRAM macros, band strips, cell density")
    args = parser.parse_args()
    wanted = set()
    if args.mark:
        wanted = {line.strip().replace("\\", "") for line in open(args.mark) if line.strip()}

    # ----------------------------------------------------------------
    # Database
    # ----------------------------------------------------------------

    source = read_def(args.def_file, args.lefs.split())
    top = source.top_cell()
    die = top.dbbox()
    core = core_box(args.def_file)

    pads, macros, cells, marked = [], {}, [], []
    for inst in top.each_inst():
        master = inst.cell.name
        if master.startswith("VIA") or FILL_CELL.match(master):
            continue
        box = inst.dbbox()
        if wanted and str(inst.property(1)).replace("\\", "") in wanted:
            marked.append(box.center())
        if PAD_CELL.match(master) or master.startswith("bondpad"):
            pads.append((master, box))
        elif master.startswith("RM_IHPSG13"):
            macros[macro_label(str(inst.property(1)))] = box
        elif master.startswith("sg13g2_"):
            cells.append(box)

    regions_layer = source.find_layer(db.LayerInfo("REGIONS"))
    regions = []
    if regions_layer is not None:
        regions = [shape.dbbox() for shape in top.shapes(regions_layer).each()]

    missing = [name for name in BANKS + ["u_warp_table", "u_host_fifo", "u_out_fifo"]
               if name not in macros]
    if missing or len(macros) != 7:
        sys.exit(f"FAIL: macros {sorted(macros)} found, {missing} missing")
    if not pads or not cells or not regions:
        sys.exit(f"FAIL: {len(pads)} pad cells, {len(cells)} standard cells, {len(regions)} regions")

    strips = []
    for upper, lower in PAIRS:
        a, b = macros[upper], macros[lower]
        strips.append((f"{upper[-2:]}/{lower[-2:]}",
                       db.DBox(min(a.left, b.left), min(a.top, b.top),
                               max(a.right, b.right), max(a.bottom, b.bottom))))

    # ----------------------------------------------------------------
    # Standard-cell density
    # ----------------------------------------------------------------

    # Each bin's cell area is divided by its core area less the macros.
    columns = int((core.right - core.left) // BIN) + 1
    rows = int((core.top - core.bottom) // BIN) + 1
    used = [[0.0] * columns for _ in range(rows)]

    def bin_box(row, column):
        return db.DBox(core.left + column * BIN, core.bottom + row * BIN,
                       min(core.left + (column + 1) * BIN, core.right),
                       min(core.bottom + (row + 1) * BIN, core.top))

    for box in cells:
        first_column = int((box.left - core.left) // BIN)
        last_column = int((box.right - core.left) // BIN)
        first_row = int((box.bottom - core.bottom) // BIN)
        last_row = int((box.top - core.bottom) // BIN)
        for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
            for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                used[row][column] += overlap(box, bin_box(row, column))

    bins = []
    for row in range(rows):
        for column in range(columns):
            area = bin_box(row, column)
            free = overlap(area, core) - sum(overlap(area, box) for box in macros.values())
            if free > 0.05 * BIN * BIN:
                bins.append((area, used[row][column] / free))

    # ----------------------------------------------------------------
    # Picture layout
    # ----------------------------------------------------------------

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("sre_chip_layout")

    # name, fill, frame; the last layer in the list is drawn on top
    styles = [
        ("die", 0xeeeeee, 0x404040),
    ] + [(f"density_{step}", colour, colour) for step, (_, colour) in enumerate(DENSITY_STEPS)] + [
        ("outline", 0x404040, 0x404040),
        ("pad", 0xa8a8a8, 0x787878),
        ("bondpad", 0x505050, 0x303030),
        ("macro", MACRO_FILL, 0x27436e),
        ("strip", 0x1f3f8f, 0x1f3f8f),
        ("region", 0xd0108a, 0xd0108a),
        ("mark", 0x19c3d6, 0x0b3b44),
        ("text_white", 0xffffff, 0xffffff),
        ("text_die", 0xeeeeee, 0xeeeeee),
        ("text_macro", MACRO_FILL, MACRO_FILL),
    ]
    layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}

    def put(name, shape):
        canvas.shapes(layers[name]).insert(shape)

    def frame(name, box, width):
        points = [db.DPoint(box.left, box.bottom), db.DPoint(box.left, box.top),
                  db.DPoint(box.right, box.top), db.DPoint(box.right, box.bottom),
                  db.DPoint(box.left, box.bottom)]
        put(name, db.DPath(points, width))

    # KLayout marks a text's origin with a dot in the layer's frame colour,
    # so each text layer takes the colour of the ground it stands on.
    def text(name, string, x, y, size, halign=db.HAlign.HAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        put(name, label)

    put("die", die)
    for bin_box, density in bins:
        step = next(index for index, (limit, _) in enumerate(DENSITY_STEPS) if density < limit)
        put(f"density_{step}", bin_box)
    frame("outline", core, 4)
    for master, box in pads:
        put("bondpad" if master.startswith("bondpad") else "pad", box)
    for name, box in macros.items():
        put("macro", box)
        text("text_macro", name, box.center().x, box.center().y, LABEL)
    for name, box in strips:
        frame("strip", box, 10)
        text("text_die", f"strip {name}", core.left - 25, box.center().y, LABEL * 0.85,
             db.HAlign.HAlignRight)
    for box in regions:
        put("region", box)
    if wanted and len(marked) != len(wanted):
        sys.exit(f"FAIL: {len(marked)} of {len(wanted)} cells to mark found in the DEF")
    for point in marked:
        put("mark", db.DBox(point.x - MARK_SIDE / 2, point.y - MARK_SIDE / 2,
                            point.x + MARK_SIDE / 2, point.y + MARK_SIDE / 2))

    # ----------------------------------------------------------------
    # Legend
    # ----------------------------------------------------------------

    text("text_white", args.title, die.center().x, die.top + 90, LABEL * 1.1)

    key_y = die.bottom - 150
    key_width = 150.0
    text("text_white", "standard-cell density", die.left, key_y + 95, LABEL * 0.8,
         db.HAlign.HAlignLeft)
    lower = 0.0
    for step, (limit, _) in enumerate(DENSITY_STEPS):
        left = die.left + step * key_width
        put(f"density_{step}", db.DBox(left, key_y - 35, left + key_width, key_y + 35))
        caption = f">{lower:.0%}" if limit > 1 else f"{lower:.0%}"
        text("text_white", caption, left + key_width / 2, key_y - 85, LABEL * 0.7)
        lower = limit

    items = [("macro", "SRAM macro"), ("strip", "band strip"), ("region", "capture region"),
             ("pad", "pad ring")]
    if marked:
        items.append(("mark", "ECO cell"))
    for index, (name, caption) in enumerate(items):
        left = die.left + 1400 + (index % 2) * 850
        y = key_y + 50 - (index // 2) * 120
        box = db.DBox(left, y - 35, left + 110, y + 35)
        if name == "strip":
            frame(name, box, 10)
        else:
            put(name, box)
        text("text_white", caption, left + 140, y, LABEL * 0.75, db.HAlign.HAlignLeft)

    # ----------------------------------------------------------------
    # Drawing
    # ----------------------------------------------------------------

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.max_hier()
    for name, fill, border in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layers[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = border
        node.dither_pattern = 0
        node.width = 1
        node.transparent = False
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", "#101010")

    side = max(die.width(), die.height()) + 560
    view.zoom_box(db.DBox(die.center().x - side / 2, die.center().y - side / 2 - 130,
                          die.center().x + side / 2, die.center().y + side / 2 - 130))
    view.save_image(args.output, SIZE, SIZE)

    dense = sum(1 for _, density in bins if density >= 0.70)
    print(f"picture: {len(pads)} pad-ring cells, {len(macros)} macros, {len(regions)} regions, "
          f"{len(cells)} standard cells, {len(bins)} bins of {BIN:.0f} um, {dense} at 70% or more")
    if wanted:
        print(f"picture: {len(marked)} cells marked")
    print(f"picture: {args.output}")


if __name__ == "__main__":
    main()
