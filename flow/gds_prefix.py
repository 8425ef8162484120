# Partition cell names
import sys

import klayout.db as db


def fail(message):
    print(f"[flow] FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 6:
        fail("usage: gds_prefix.py STREAM OUTPUT PREFIX TOP_CELL KIT_GDS...")
    stream, output, prefix, top_name = sys.argv[1:5]
    kit_files = sys.argv[5:]

    # Collect the kit's cell names
    kit_names = set()
    for name in kit_files:
        kit = db.Layout()
        kit.read(name)
        kit_names.update(cell.name for cell in kit.each_cell())
    print(f"[flow] {len(kit_names)} kit cells in {len(kit_files)} files")

    layout = db.Layout()
    layout.read(stream)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{stream} has the top cells {tops}, expected {top_name} alone")

    # Rename every cell that the stream made from the DEF
    own = [cell for cell in layout.each_cell() if cell.name != top_name and cell.name not in kit_names]
    for cell in own:
        name = prefix + cell.name
        if layout.has_cell(name):
            fail(f"{name} is already a cell of {stream}")
        cell.name = name
    kept = layout.cells() - len(own) - 1
    print(f"[flow] renamed {len(own)} cells of {top_name} to {prefix}*, kept {kept} kit cells")
    for cell in own:
        print(f"[flow]   {cell.name}")

    layout.write(output)
    print(f"[flow] wrote {output}")


main()
