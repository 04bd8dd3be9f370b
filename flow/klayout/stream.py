import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seal")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))


# CELL LIBRARY
# The SRAMs share leaf cells by name. Those cells are equal in geometry, so
# the first copy read is kept and later ones are skipped rather than merged,
# which would draw every shape twice.
def read_library(paths):
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        library.read(path, options)
    return library


# DEF READER
def read_design(arguments, library):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Absolute LEF and map paths: the technology resolves relative ones from
    # the DEF's folder and drops unresolved vias with only a warning.
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# VIAS USED BY THE ROUTING
# In a routed wire a via's name follows a point, as in "( 10 20 ) via1_2".
# Every such name must come back as a via cell, whichever LEF defines it.
VIA_AFTER_POINT = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()]*)")
NOT_VIAS = {"NEW", "DO", "BY", "STEP", "RECT", "VIRTUAL", "MASK", "POLYGON"}


def routed_via_names(def_file):
    used = set()
    routing = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split(None, 1)
            head = words[0] if words else ""
            if head in ("NETS", "SPECIALNETS"):
                routing = True
            elif head == "END":
                routing = False
            elif routing:
                used.update(name for name in VIA_AFTER_POINT.findall(line) if name not in NOT_VIAS)
    return used


def check_cells(layout, top, vias):
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail("cells without layout: " + ", ".join(sorted(empty)))

    names = {layout.cell(index).name for index in top.each_child_cell()}
    lost = sorted(name for name in vias if "VIA_" + name not in names)
    if lost:
        fail("vias missing from the stream: " + ", ".join(lost))


# SEAL RING
# Its shapes go flat into the top cell, so that the top holds exactly the
# database's instances.
def add_seal_ring(layout, top, path):
    seal = db.Layout()
    seal.read(path)
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        if seal.get_info(index).layer < 0:
            continue
        target = layout.layer(seal.get_info(index))
        shapes = top.shapes(target)
        iterator = seal_top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes.insert(iterator.shape(), iterator.trans())
            iterator.next()


# NAME-ONLY LAYERS
# A GDS layer needs a number. Anything the map left without one is reported
# and dropped.
def drop_unnumbered_layers(layout):
    dropped = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            dropped.append(info.name)
            layout.delete_layer(index)
    if dropped:
        print("stream: dropped layers without a number: " + ", ".join(dropped))


def main():
    arguments = parse_arguments()
    require_files([arguments.def_file, arguments.tech, arguments.map] + arguments.lef + arguments.gds)
    if arguments.seal:
        require_files([arguments.seal])

    library = read_library(arguments.gds)
    layout = read_design(arguments, library)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.def_file}")

    check_cells(layout, top, routed_via_names(arguments.def_file))
    if arguments.seal:
        add_seal_ring(layout, top, arguments.seal)
    drop_unnumbered_layers(layout)

    # PORT LABELS
    labels = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 25:
            labels += top.shapes(index).size()
    if labels == 0:
        fail("no port labels on the text datatype")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"stream: {arguments.out}: {len(list(top.each_child_cell()))} cells, {top.child_instances()} instances, {labels} port labels")


if __name__ == "__main__":
    main()
