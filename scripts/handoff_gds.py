# Hand-off GDS of a level

import argparse
import shutil
import sys

import klayout.db as db


def block_tree(layout, name):
    """Return a layout of a block's own shapes, placements and vias, with the library cells it places left empty."""
    tree = db.Layout()
    tree.dbu = layout.dbu
    block = tree.create_cell(name)
    block.copy_tree(layout.cell(name))
    for cell in tree.each_cell():
        if cell.cell_index() != block.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear_shapes()
    for index in list(tree.layer_indexes()):
        if block.begin_shapes_rec(index).at_end():
            tree.delete_layer(index)
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--require", action="append", default=[], help="macro that the top must place")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS, a block that must match its own GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the merged GDS and find its one top cell
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"handoff_gds: FAIL: {args.gds} can't be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds: FAIL: {args.gds} has the top cells {tops}, {args.top} expected")
    top = layout.cell(args.top)

    # Count the placements of each cell in the top
    placements = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placements[name] = placements.get(name, 0) + instance.size()

    # Stop on a placed cell that holds no shapes, which a merge without its layout leaves
    empty = sorted(name for name in placements if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"handoff_gds: FAIL: {len(empty)} placed cells hold no shapes: {' '.join(empty[:10])}")

    # Stop on a macro that the top does not place
    for name in args.require:
        if name not in placements:
            sys.exit(f"handoff_gds: FAIL: {args.top} places no {name}")
        shapes = layout.cell(name).bbox()
        print(f"handoff_gds: {args.top} places {name} {placements[name]} times, "
              f"{shapes.width() * layout.dbu:.2f} by {shapes.height() * layout.dbu:.2f} um")

    # Stop on a block whose wiring, placement or vias differ from its own GDS, as in a top merged before the
    # block's last build. The library cells are left out, since the merge takes a cell that two SRAMs share
    # from whichever GDS it reads first.
    for block in args.block:
        name, path = block.split("=", 1)
        if name not in placements:
            sys.exit(f"handoff_gds: FAIL: {args.top} places no {name}")
        own = db.Layout()
        try:
            own.read(path)
        except RuntimeError as error:
            sys.exit(f"handoff_gds: FAIL: {path} can't be read: {error}")
        if own.cell(name) is None:
            sys.exit(f"handoff_gds: FAIL: {path} has no cell {name}")
        flags = db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping
        if not db.LayoutDiff().compare(block_tree(layout, name), block_tree(own, name), flags):
            sys.exit(f"handoff_gds: FAIL: {name} in {args.top} differs from {path}")
        print(f"handoff_gds: {name} in {args.top} matches {path}")

    # Copy the file unchanged, so that it stays the one sign-off read
    shutil.copyfile(args.gds, args.out)
    print(f"handoff_gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
