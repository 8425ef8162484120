# Partition copies in the top GDS
import argparse
import re
import sys
import time
from collections import Counter
from itertools import islice
from pathlib import Path

import klayout.db as db

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

failures = []


def say(message):
    print(f"[merge] {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def stop(message):
    say(f"FAIL {message}")
    say("merge check FAILED")
    sys.exit(1)


def read_gds(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} could not be read: {error}")
    return layout


def def_copies(path, master):
    """Return the DEF's units per micron and each placed instance of master"""
    if not Path(path).is_file():
        stop(f"{path} is missing")
    units = None
    copies = {}
    statement = ""
    inside = False
    with open(path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             statement, re.S)
            if found and found.group(2) == master:
                name, x, y, orient = found.group(1), int(found.group(3)), int(found.group(4)), found.group(5)
                copies[name] = (x, y, orient)
            statement = ""
    if units is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS line")
    if not inside:
        stop(f"{path} has no COMPONENTS section")
    return units, copies


def layer_list(layout, cell):
    """Return the layers on which the cell's tree holds shapes"""
    return [layout.get_info(layer) for layer in layout.layer_indexes()
            if not cell.begin_shapes_rec(layer).at_end()]


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def check_placements(part, part_cell, top, top_cell, units, copies, boundary_layer):
    """Match every instance of the partition in the top GDS to its DEF placement"""
    boundary = part.find_layer(boundary_layer)
    if boundary is None or part_cell.shapes(boundary).is_empty():
        stop(f"{part_cell.name} has no boundary on {boundary_layer}")
    outline = part_cell.bbox_per_layer(boundary)

    instances = []
    for instance in top_cell.each_inst():
        if instance.cell.name != part_cell.name:
            continue
        if instance.is_regular_array() or instance.is_complex():
            fail(f"an instance of {part_cell.name} is an array or has a magnification")
            continue
        instances.append(instance.trans)
    say(f"{len(instances)} instances of {part_cell.name} in the top GDS, {len(copies)} in the DEF")
    if not copies:
        stop(f"the DEF places no {part_cell.name}")

    # Match exact placements first, then name the nearest instance for a copy that moved
    expected = {}
    for name, (x, y, orient) in sorted(copies.items()):
        if orient not in ORIENTATIONS:
            fail(f"{name} has the DEF orientation {orient}")
            continue
        rotation = db.Trans(ORIENTATIONS[orient], 0, 0)
        corner = outline.transformed(rotation).p1
        location = db.Vector(round(x / units / top.dbu), round(y / units / top.dbu))
        expected[name] = db.Trans(ORIENTATIONS[orient], location - db.Vector(corner))
    placed = {}
    for name, trans in expected.items():
        if trans in instances:
            instances.remove(trans)
            placed[name] = (trans, trans)
            x, y, orient = copies[name]
            say(f"{name} at ({x / units:.3f}, {y / units:.3f}) {orient}: placed as in the DEF ({trans})")
    for name, trans in expected.items():
        if name in placed:
            continue
        if not instances:
            fail(f"{name}: no instance of {part_cell.name} is left for it in the top GDS")
            continue
        nearest = min(instances, key=lambda other: (other.disp - trans.disp).length())
        instances.remove(nearest)
        placed[name] = (trans, nearest)
        fail(f"{name}: the DEF places it at {trans}, the nearest instance in the top GDS is at {nearest}")
    for extra in instances:
        fail(f"an instance of {part_cell.name} at {extra} is not in the DEF")
    return placed


def labels(layout, cell, info):
    """Return every label under the cell on a layer, flattened"""
    layer = layout.find_layer(info)
    if layer is None:
        return []
    found = []
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return found


def label_difference(reference, reference_trans, copy, copy_trans):
    """Count the labels that only one side holds, each side placed by its own transformation"""
    placed = []
    for found, trans in ((reference, reference_trans), (copy, copy_trans)):
        side = Counter()
        for string, x, y in found:
            point = trans * db.Point(x, y)
            side[(string, point.x, point.y)] += 1
        placed.append(side)
    return sum(((placed[0] - placed[1]) + (placed[1] - placed[0])).values())


def check_copies(part, part_cell, top, placed, threads):
    """XOR the flattened content of each copy against the partition's GDS"""
    copy_cell = top.cell(part_cell.name)
    layers = sorted(set(layer_list(part, part_cell)) | set(layer_list(top, copy_cell)),
                    key=lambda info: (info.layer, info.datatype))
    if not layers:
        stop(f"no layer holds a shape under {part_cell.name}")
    say(f"{len(layers)} layers under {part_cell.name}: {' '.join(str(info) for info in layers)}")

    # Compare the labels in the cells' own frame once, and again per copy only
    # where its instance stands elsewhere than the DEF places it
    part_labels = {info: labels(part, part_cell, info) for info in layers}
    copy_labels = {info: labels(top, copy_cell, info) for info in layers}
    unit = db.Trans()
    label_faults = {info: label_difference(part_labels[info], unit, copy_labels[info], unit) for info in layers}

    store = db.DeepShapeStore()
    store.threads = threads
    empty = db.Region()
    for name, (expected, actual) in sorted(placed.items()):
        start = time.time()
        differing = 0
        for info in layers:
            part_layer = part.find_layer(info)
            top_layer = top.find_layer(info)
            reference = db.Region(part_cell.begin_shapes_rec(part_layer), store, db.ICplxTrans(expected)) \
                if part_layer is not None else empty
            copy = db.Region(copy_cell.begin_shapes_rec(top_layer), store, db.ICplxTrans(actual)) \
                if top_layer is not None else empty
            difference = reference ^ copy
            if expected == actual:
                moved_labels = label_faults[info]
            else:
                moved_labels = label_difference(part_labels[info], expected, copy_labels[info], actual)
            count = f"{reference.count()} polygons and {len(part_labels[info])} labels"
            if difference.is_empty() and moved_labels == 0:
                say(f"{name} {info}: {count}, 0 differences")
            elif difference.is_empty():
                differing += 1
                fail(f"{name} {info}: {count}, {moved_labels} labels differ")
            else:
                differing += 1
                found = difference.count()
                area = f", {difference.area() * top.dbu ** 2:.4f} um2" if found <= 10000 else ""
                boxes = [microns(polygon.bbox(), top.dbu) for polygon in islice(difference.each(), 3)]
                fail(f"{name} {info}: {found} differences{area}, at {' '.join(boxes)}")

            # Stop on a copy that stands elsewhere, because every layer differs
            if differing and expected != actual:
                left = len(layers) - layers.index(info) - 1
                say(f"{name}: not placed as in the DEF, the {left} layers after {info} are not compared")
                break
        else:
            say(f"{name}: {len(layers) - differing} of {len(layers)} layers equal the partition's GDS "
                f"({time.time() - start:.0f} s)")


def cell_content(layout, cell):
    """Return the cell's own shapes per layer and its instances"""
    shapes = {}
    for layer in layout.layer_indexes():
        own = cell.shapes(layer)
        if own.is_empty():
            continue
        texts = sorted((shape.text_string, str(shape.text_trans)) for shape in own.each(db.Shapes.STexts))
        shapes[str(layout.get_info(layer))] = (own.size(), db.Region(own), texts)
    instances = sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                        str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return shapes, instances


def check_shared_cells(part, top, part_name, prefix, kit_names):
    """Compare every cell that both files name"""
    part_names = {cell.name for cell in part.each_cell()}
    top_names = {cell.name for cell in top.each_cell()}
    shared = sorted(part_names & top_names)
    if part_name not in shared:
        stop(f"{part_name} is not a cell of both files")
    kit = [name for name in shared if name in kit_names]
    own = [name for name in shared if name.startswith(prefix)]
    say(f"{len(shared)} cells in both files: {len(kit)} kit cells, {len(own)} named {prefix}*, and {part_name}")
    missing = sorted(part_names - top_names)
    if missing:
        fail(f"{len(missing)} cells of the partition's GDS are not in the top GDS: {' '.join(missing[:5])}")

    # Only kit cells may share a name with the top's own cells
    for name in shared:
        if name != part_name and name not in kit_names and not name.startswith(prefix):
            fail(f"cell {name} is neither a kit cell nor named {prefix}*, so the top's stream can merge it with its own")

    differing = 0
    for name in shared:
        part_shapes, part_instances = cell_content(part, part.cell(name))
        top_shapes, top_instances = cell_content(top, top.cell(name))
        problems = []
        for info in sorted(set(part_shapes) | set(top_shapes)):
            part_count, part_region, part_texts = part_shapes.get(info, (0, db.Region(), []))
            top_count, top_region, top_texts = top_shapes.get(info, (0, db.Region(), []))
            difference = part_region ^ top_region
            if not difference.is_empty():
                problems.append(f"{info} differs by {difference.area() * top.dbu ** 2:.4f} um2")
            elif part_count != top_count:
                problems.append(f"{info} holds {top_count} shapes in the top, {part_count} in the partition")
            elif part_texts != top_texts:
                problems.append(f"{info} labels differ")
        if part_instances != top_instances:
            problems.append(f"{len(top_instances)} instances in the top, {len(part_instances)} in the partition, not the same")
        if problems:
            differing += 1
            fail(f"cell {name}: {'; '.join(problems[:4])}")
    say(f"{len(shared) - differing} of {len(shared)} shared cells have the same content")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's signed-off GDS")
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the placements")
    parser.add_argument("--cell", default="dht_part")
    parser.add_argument("--prefix", default="dht_part_")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's GDS files")
    parser.add_argument("--boundary", default="189/4", help="layer of the placement boundary")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    say(f"partition {args.part}, top {args.top}, placements from {args.def_file}")
    kit_names = set()
    for name in args.kit:
        kit_names.update(cell.name for cell in read_gds(name).each_cell())
    if not kit_names:
        stop("the kit's GDS files hold no cell")
    part = read_gds(args.part)
    top = read_gds(args.top)
    if part.dbu != top.dbu:
        stop(f"database units differ: {part.dbu} and {top.dbu}")
    part_tops = [cell.name for cell in part.top_cells()]
    if part_tops != [args.cell]:
        stop(f"{args.part} has the top cells {part_tops}, expected {args.cell}")
    top_tops = list(top.top_cells())
    if len(top_tops) != 1:
        stop(f"{args.top} has {len(top_tops)} top cells")
    if top.cell(args.cell) is None:
        stop(f"{args.top} has no cell {args.cell}")

    units, copies = def_copies(args.def_file, args.cell)
    boundary = db.LayerInfo(*[int(number) for number in args.boundary.split("/")])
    placed = check_placements(part, part.cell(args.cell), top, top_tops[0], units, copies, boundary)
    check_shared_cells(part, top, args.cell, args.prefix, kit_names)
    check_copies(part, part.cell(args.cell), top, placed, args.threads)

    if failures:
        say(f"merge check FAILED, {len(failures)} faults")
        sys.exit(1)
    say(f"merge check passed: {len(placed)} copies equal {args.part}")


main()
