# GDS merge of a routed level

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and every LEF named
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Empty the cells that the LEF views drew and mark them as placeholders
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
            abstracts.add(cell.name)
    print(f"merge_gds: {len(abstracts)} cells to take from GDS")

    # Read the layouts into the placeholders by name. A block's GDS holds kit
    # cells and vias of its own too; those that stand already are kept, so
    # that no shape is drawn twice.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path, gds_options)

    # Copy the design's own tree alone into the output
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # Stop on a cell that no GDS filled
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in output.each_cell():
        if cell.name == args.top or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    output.write(args.out)
    print(f"merge_gds: wrote {args.out} with {output.cells()} cells")


if __name__ == "__main__":
    main()
