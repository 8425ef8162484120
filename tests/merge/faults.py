#!/usr/bin/env python3
# Merged GDS faults
import sys

import klayout.db as db


def fail(message):
    print(f"[flow] FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def via_pad(source, output, cell_name="dht_part_VIA_Via2_YX", layer=(10, 0)):
    """Write a top GDS in which a partition via has lost its Metal2 pad"""
    layout = read(source)
    cell = layout.cell(cell_name)
    metal = layout.find_layer(*layer)
    if cell is None or metal is None or cell.shapes(metal).is_empty():
        fail(f"{source} has no {layer[0]}/{layer[1]} shape in {cell_name}")
    removed = cell.shapes(metal).size()
    cell.shapes(metal).clear()
    layout.write(output)
    print(f"[flow] wrote {output} with {removed} {layer[0]}/{layer[1]} shapes taken out of {cell_name}")


def moved(source, output, top_name="dht_top", part_name="dht_part", index=2, step_um=0.5):
    """Write a top GDS in which one partition copy stands east of its place"""
    layout = read(source)
    top = layout.cell(top_name)
    copies = sorted((instance for instance in top.each_inst() if instance.cell.name == part_name),
                    key=lambda instance: instance.trans.disp.x)
    if len(copies) <= index:
        fail(f"{source} has {len(copies)} instances of {part_name}")
    instance = copies[index]
    before = instance.trans
    instance.trans = db.Trans(db.Vector(round(step_um / layout.dbu), 0)) * before
    layout.write(output)
    print(f"[flow] wrote {output} with the instance of {part_name} at {before} moved {step_um} um east")


if __name__ == "__main__":
    faults = {"via-pad": via_pad, "moved": moved}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        fail(f"usage: faults.py {'|'.join(faults)} TOP_GDS OUTPUT")
    faults[sys.argv[1]](sys.argv[2], sys.argv[3])
