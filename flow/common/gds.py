# ------------------------------------------------------------------
# gds.py  stream a routed DEF with the kit's cell layouts
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # cell and SRAM layouts that stand in for the LEF views
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # The layer map puts pin shapes on the drawing and the pin datatype
    # alike, and labels on the text datatype.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.create_other_layers = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True

    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every placed cell must have come from a kit layout, never from an
    # empty stand-in.
    missing = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_ghost_cell() or child.bbox().empty():
            missing.add(child.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {args.out}, {top.child_instances()} instances, "
          f"{len(list(top.each_child_cell()))} cell layouts")


if __name__ == "__main__":
    main()
