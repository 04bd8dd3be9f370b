import argparse
import multiprocessing
import sys
import time

import klayout.db as db

FILL = 22
NOFILL = 23
SLIT = 24

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD_BLOCK = (7, 21)
PSD = 14
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL_BLOCK = (46, 21)
TRANS = 26
EDGESEAL = 39
NO_METAL_FILL = 160

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

MACRO_PREFIX = "RM_IHPSG13"     # the kit's SRAMs
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
ROW_CELL_HEIGHT = 5.0           # cells taller or wider than this are blocks
ROW_CELL_WIDTH = 60.0
TILE = 200.0
HALO = 20.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


# FILL PATTERNS
# Sizes in um. A pattern is placed on a global grid, so tiles agree at their
# borders. Small patterns go into what the large ones leave.
class Pattern:
    def __init__(self, width, height, pitch_x, pitch_y, shift_x=0.0, shift_y=0.0):
        self.width = width
        self.height = height
        self.pitch_x = pitch_x
        self.pitch_y = pitch_y
        self.shift_x = shift_x
        self.shift_y = shift_y


class Stage:
    def __init__(self, name, shapes, keepouts, patterns, block_margin, avoid_rows, transparent=()):
        self.name = name
        self.shapes = shapes                # (layer, datatype, inset) drawn per pattern box
        self.keepouts = keepouts            # (layer, datatype, distance)
        self.patterns = patterns
        self.block_margin = block_margin
        self.avoid_rows = avoid_rows
        self.transparent = transparent      # "macros", "pads": their shapes are read, not their outline
        if avoid_rows and max(distance for _, _, distance in keepouts) > block_margin:
            raise ValueError(f"{name}: the row margin must cover every keep-out distance")


def build_stages():
    stages = []

    # Activ under GatPoly: 0.2 um of GatPoly around each Activ square covers
    # the 0.18 um end cap, and the 4.6 um pitch keeps GatPoly fill 0.8 apart.
    device_keepouts = [
        (ACTIV, 0, 1.1), (GATPOLY, 0, 1.1), (CONT, 0, 1.1), (PSD, 0, 1.1),
        (NSD_BLOCK[0], NSD_BLOCK[1], 1.1), (SALBLOCK, 0, 1.1), (NWELL, 0, 1.1),
        (NBULAY, 0, 1.1), (PWELL_BLOCK[0], PWELL_BLOCK[1], 1.5), (TRANS, 0, 1.1),
        (ACTIV, NOFILL, 0.0), (GATPOLY, NOFILL, 0.0),
    ]
    stages.append(Stage(
        "Activ/GatPoly",
        [(GATPOLY, FILL, 0.0), (ACTIV, FILL, 0.2)],
        device_keepouts,
        [Pattern(3.8, 3.8, 4.6, 4.6)],
        2.0, True))

    # Metal fill keeps 1 um from wires, more than the rule's 0.42, to limit
    # the coupling that extraction from the database does not see. Metal2
    # carries the upright routing at a 0.48 um pitch and came out at 29%
    # over the chip against the 35% minimum. Its fill comes to 0.45 um of
    # the wires, ends with 1 um squares and goes into the I/O cells, which
    # draw 0 to 11% of Metal2. The SRAMs draw nothing on Metal5, so Metal5 is
    # filled over them.
    for name, layer in METALS.items():
        spacing = 0.45 if name == "Metal2" else 1.0
        keepouts = [(layer, 0, spacing), (layer, NOFILL, 0.0), (layer, SLIT, 0.42),
                    (TRANS, 0, 1.0), (NO_METAL_FILL, 0, 0.0)]
        patterns = [Pattern(3.0, 3.0, 4.2, 4.2), Pattern(1.2, 1.2, 1.8, 1.8)]
        if name == "Metal2":
            # Narrow gaps between upright wires take 1 um squares on four
            # grids shifted by half a pitch.
            for shift_x, shift_y in ((0.0, 0.0), (0.725, 0.0), (0.0, 0.725), (0.725, 0.725)):
                patterns.append(Pattern(1.0, 1.0, 1.45, 1.45, shift_x, shift_y))
        stages.append(Stage(
            name,
            [(layer, FILL, 0.0)],
            keepouts,
            patterns,
            2.0, name == "Metal1", {"Metal2": ("pads",), "Metal5": ("macros",)}.get(name, ())))

    for name, layer in TOP_METALS.items():
        keepouts = [(layer, 0, 3.5), (layer, NOFILL, 0.0), (layer, SLIT, 3.0),
                    (TRANS, 0, 4.9), (NO_METAL_FILL, 0, 0.0)]
        stages.append(Stage(
            name,
            [(layer, FILL, 0.0)],
            keepouts,
            [Pattern(5.0, 10.0, 8.05, 13.05), Pattern(5.0, 5.0, 8.05, 8.05)],
            4.0, False))
    return stages


# SHARED STATE
# Row cells and vias are flat, so one level below the top reaches all their
# shapes. SRAMs and pads are kept out whole and never walked through.
# Read once before the workers fork and shared with them.
layout = None
top = None
outlines = None                 # instance boxes, indexed for queries by tile
interior = None
block_cells = None
row_cells = None
macro_cells = None
pad_cells = None
stages = build_stages()


def micron(value):
    return int(round(value / layout.dbu))


def classify_instances():
    global outlines, block_cells, row_cells, macro_cells, pad_cells
    outlines = db.Layout()
    outlines.dbu = layout.dbu
    holder = outlines.create_cell("outlines")
    rows = holder.shapes(outlines.layer(0, 0))
    blocks = holder.shapes(outlines.layer(1, 0))
    macros = holder.shapes(outlines.layer(2, 0))
    pads = holder.shapes(outlines.layer(3, 0))
    block_cells = set()
    row_cells = set()
    macro_cells = set()
    pad_cells = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        if box.height() <= micron(ROW_CELL_HEIGHT) and box.width() <= micron(ROW_CELL_WIDTH):
            if cell.child_cells() > 0:
                raise SystemExit(f"fill: row cell {cell.name} is not flat")
            rows.insert(box)
            row_cells.add(cell.cell_index())
        elif cell.name.startswith(MACRO_PREFIX):
            macros.insert(box)
            macro_cells.add(cell.cell_index())
        elif cell.name.startswith(PAD_PREFIXES):
            pads.insert(box)
            pad_cells.add(cell.cell_index())
        else:
            blocks.insert(box)
            block_cells.add(cell.cell_index())


# Fill stays inside the seal ring, 5 um from its inner edge (Seal.b asks
# 4.9 um between Activ and the ring).
def seal_interior():
    index = layout.find_layer(EDGESEAL, 0)
    if index is None:
        raise SystemExit("fill: no seal ring (EdgeSeal) in the top cell")
    ring = db.Region(top.begin_shapes_rec(index))
    ring.merge()
    inside = ring.holes()
    if inside.is_empty():
        raise SystemExit("fill: the seal ring has no inner edge")
    return inside.sized(-micron(5.0))


def shapes_near(layer, datatype, box, skip_rows, transparent):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, box, True)
    skipped = set(block_cells)
    if skip_rows:
        skipped |= row_cells
    if "macros" not in transparent:
        skipped |= macro_cells
    if "pads" not in transparent:
        skipped |= pad_cells
    # SRAM and I/O layouts are hierarchical, so they are walked to the
    # bottom where they are read.
    if not transparent:
        iterator.max_depth = 1
    iterator.unselect_cells(list(skipped))
    return db.Region(iterator)


def outlines_near(kind, box):
    iterator = db.RecursiveShapeIterator(outlines, outlines.top_cell(), outlines.layer(kind, 0), box, True)
    return db.Region(iterator)


def fill_tile(tile):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("holder")
    marker = scratch.create_cell("marker")
    marker.shapes(scratch.layer(0, 0)).insert(db.Box(0, 0, 1, 1))

    window = tile.enlarged(micron(HALO), micron(HALO))
    results = {}
    for stage in stages:
        reach = micron(max([distance for _, _, distance in stage.keepouts] + [stage.block_margin]) + 1.0)
        grab = window.enlarged(reach, reach)

        allowed = interior & db.Region(window)
        if allowed.is_empty():
            continue
        keepout = db.Region()
        for layer, datatype, distance in stage.keepouts:
            # Where rows are kept out, their margin covers every keep-out
            # distance, so the row cells' own shapes are not read.
            found = shapes_near(layer, datatype, grab, stage.avoid_rows, stage.transparent)
            if not found.is_empty():
                keepout += found.sized(micron(distance)) if distance > 0 else found
        keepout += outlines_near(1, grab).sized(micron(stage.block_margin))
        if "macros" not in stage.transparent:
            keepout += outlines_near(2, grab).sized(micron(stage.block_margin))
        if "pads" not in stage.transparent:
            keepout += outlines_near(3, grab).sized(micron(stage.block_margin))
        if stage.avoid_rows:
            keepout += outlines_near(0, grab).sized(micron(stage.block_margin))
        allowed -= keepout

        placed = []
        for number, pattern in enumerate(stage.patterns):
            if allowed.is_empty():
                break
            box = db.Box(0, 0, micron(pattern.width), micron(pattern.height))
            row_step = db.Vector(micron(pattern.pitch_x), 0)
            column_step = db.Vector(0, micron(pattern.pitch_y))
            gap = db.Vector(row_step.x - box.width(), column_step.y - box.height())
            remaining = db.Region()
            unfilled = db.Region()
            origin = db.Point(micron(pattern.shift_x), micron(pattern.shift_y))
            holder.fill_region(allowed, marker.cell_index(), box, row_step, column_step,
                               origin, remaining, gap, unfilled)
            # fill_region places arrays of the marker cell
            for instance in holder.each_inst():
                for trans in instance.cell_inst.each_trans():
                    placed.append(box.moved(trans.disp))
            holder.clear_insts()
            allowed = remaining + unfilled

        owned = [box for box in placed if tile.contains(box.center()) and box.center().x < tile.right and box.center().y < tile.top]
        for layer, datatype, inset in stage.shapes:
            shrink = micron(inset)
            results.setdefault((layer, datatype), []).extend(
                (box.left + shrink, box.bottom + shrink, box.right - shrink, box.top - shrink) for box in owned)
    return results


def main():
    global layout, top, interior
    arguments = parse_arguments()
    start = time.time()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"fill: no cell {arguments.top} in {arguments.input}")
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILL and not top.begin_shapes_rec(index).at_end():
            raise SystemExit(f"fill: {arguments.input} already holds fill on {layout.get_info(index)}")

    classify_instances()
    interior = seal_interior()
    print(f"fill: {len(block_cells)} block masters, read in {time.time() - start:.0f} s")

    # TILES
    die = top.bbox()
    step = micron(TILE)
    tiles = []
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tiles.append(db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))

    counts = {}
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        for results in pool.imap_unordered(fill_tile, tiles, chunksize=4):
            for (layer, datatype), boxes in results.items():
                shapes = top.shapes(layout.layer(layer, datatype))
                for left, bottom, right, top_edge in boxes:
                    shapes.insert(db.Box(left, bottom, right, top_edge))
                counts[(layer, datatype)] = counts.get((layer, datatype), 0) + len(boxes)

    for (layer, datatype), count in sorted(counts.items()):
        print(f"fill: {layer}/{datatype}: {count} shapes")
    if not counts:
        raise SystemExit("fill: nothing was filled")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.out, options)
    print(f"fill: {arguments.out} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
