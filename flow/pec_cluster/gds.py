# ------------------------------------------------------------------
# gds.py  cluster GDS from its DEF, kit and engine layouts
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    args = arguments()

    # Kit cells and SRAMs come in from their layouts as the DEF is read.
    # A hardened block is left empty and filled from its own GDS below.
    # The reader keeps no reference of its own to these layouts.
    libraries = [read_layout(path) for path in args.gds]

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

    # Each block's GDS fills the empty cell of its name. The kit cells
    # inside it are the same kit files, and are taken from it.
    blocks = set()
    for path in args.block:
        block = read_layout(path)
        blocks.update(cell.name for cell in block.top_cells())
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, merge)

    # Every placed cell needs a drawn layout: a kit cell, an SRAM or a
    # block, never an empty stand-in or one drawn from LEF alone.
    kit = set()
    for path in args.gds:
        kit.update(cell.name for cell in read_layout(path).each_cell())
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    missing = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name not in macros:
            continue
        if child.is_ghost_cell() or child.bbox().empty() or child.name not in kit | blocks:
            missing.add(child.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {args.out}, {top.child_instances()} instances, "
          f"{len(list(top.each_child_cell()))} cell layouts, blocks {', '.join(sorted(blocks))}")


if __name__ == "__main__":
    main()
