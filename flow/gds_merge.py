# Partition cells in the top stream
import sys

import klayout.db as db


def fail(message):
    print(f"[flow] FAIL {message}")
    sys.exit(1)


def shape_count(layout):
    return sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())


def main():
    if len(sys.argv) != 5:
        fail("usage: gds_merge.py STREAM PARTITION_GDS OUTPUT TOP_CELL")
    stream, partition_gds, output, top_name = sys.argv[1:]

    layout = db.Layout()
    layout.read(stream)
    before = shape_count(layout)

    # Read the partition's GDS again over every cell of the same name. The
    # stream read it into cells that already held the kit's copy, so each of
    # those cells held its shapes twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(partition_gds, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{output} would have the top cells {tops}, expected {top_name} alone")
    after = shape_count(layout)
    print(f"[flow] took the cells of {partition_gds} once: {before} shapes before, {after} after")

    layout.write(output)
    print(f"[flow] wrote {output}")


main()
