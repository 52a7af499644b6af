#!/usr/bin/env python3
# Hand-off GDS of a level

import argparse
import hashlib
import shutil
import sys

import klayout.db as db


def fail(message):
    sys.exit("handoff_gds: FAIL: %s" % message)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def digests(layout, cell):
    """A digest of every cell at and below this one: its shapes by GDS layer, and its instances, each counted once."""
    found = {}
    repeated = 0
    for index in [cell.cell_index()] + list(cell.each_child_cell()) + [child for child in cell.called_cells()]:
        below = layout.cell(index)
        if below.name in found:
            continue
        lines = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in below.shapes(layer).each():
                lines.append("%d/%d %s" % (info.layer, info.datatype, shape))
        for instance in below.each_inst():
            lines.append("%s %s %s" % (instance.cell.name, instance.cplx_trans, instance.size()))
        repeated += len(lines) - len(set(lines))
        found[below.name] = hashlib.sha256("\n".join(sorted(set(lines))).encode()).hexdigest()
    return found, repeated


def main():
    parser = argparse.ArgumentParser(description="Check a final GDS and copy it into the hand-off")
    parser.add_argument("gds", help="final GDS of the level")
    parser.add_argument("--top", required=True, help="name of the level's top cell")
    parser.add_argument("--block", action="append", default=[], metavar="GDS",
                        help="final GDS of a hardened block that the level must hold cell for cell")
    parser.add_argument("--abstract", action="append", default=[], metavar="CELL",
                        help="macro that the kit gives no layout for, which stays an empty cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail("%s has the top cells %s, not %s alone" % (arguments.gds, tops, arguments.top))
    top = layout.cell(arguments.top)
    if shape_count(layout, top) == 0:
        fail("%s draws nothing in %s" % (arguments.gds, arguments.top))

    # Compare each hardened block's cell, and everything below it, with the block's own final GDS
    for path in arguments.block:
        block_layout = db.Layout()
        block_layout.read(path)
        block_tops = block_layout.top_cells()
        if len(block_tops) != 1:
            fail("%s has %d top cells" % (path, len(block_tops)))
        name = block_tops[0].name
        cell = layout.cell(name)
        if cell is None:
            fail("%s holds no cell %s" % (arguments.gds, name))
        if not cell.parent_cells():
            fail("%s is not placed in %s" % (name, arguments.top))
        # The merge of the level's GDS draws the shapes of a cell that both files hold twice over, so each shape counts once
        ours, repeated = digests(layout, cell)
        theirs, _ = digests(block_layout, block_tops[0])
        differing = sorted(set(ours) ^ set(theirs) | {name for name in ours if theirs.get(name) != ours[name]})
        if differing:
            fail("cell %s of %s differs from %s in %d cells, among them %s" % (name, arguments.gds, path, len(differing), differing[:5]))
        print("handoff_gds: %s in %s equals %s in all %d cells (%d shapes in its own, %d shapes drawn twice)"
              % (name, arguments.gds, path, len(ours), shape_count(layout, cell), repeated))

    # Check that the macros without a kit layout are there, empty
    for name in arguments.abstract:
        cell = layout.cell(name)
        if cell is None or not cell.parent_cells():
            fail("%s is not placed in %s" % (name, arguments.gds))
        if shape_count(layout, cell) != 0 or cell.child_cells() != 0:
            fail("%s now has a layout of its own, so its entry in the notes is out of date" % name)
        print("handoff_gds: %s is an empty cell, for the chip to fill from the memory's own GDS" % name)

    shutil.copyfile(arguments.gds, arguments.out)
    print("handoff_gds: %s, %d cells, top %s" % (arguments.out, layout.cells(), arguments.top))


if __name__ == "__main__":
    main()
