# Supply current density
import csv
import hashlib
import json
import os
import sys
from collections import defaultdict
from pathlib import Path

# Run under openroad -python, which provides odb
import odb

RAILS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
VIA_REACH = 3.0
# Pin shapes are placed for these orientations only. Segments on the pins of
# a turned instance take the layer's minimum width, which overstates them.
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


def lef_limits(path, failures):
    """Read each layer's type, minimum width and DC current limit"""
    layers = {}
    order = []
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and name is None and len(words) >= 2 and words[-1] != ";":
            name = words[1]
            layers[name] = {"type": None, "width": None, "limit": None}
            order.append(name)
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            layers[name]["width"] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            # Only the plain average form is understood
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                failures.append(f"{path}:{number} unparsed current limit: {line.strip()}")
                continue
            layers[name]["limit"] = float(words[2])
    return layers, order


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Shapes:
    """Rectangles in microns, bucketed by layer and place"""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.count = 0

    def add(self, layer, box, dbu, cuts=None):
        if not isinstance(box, tuple):
            box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        rect = tuple(value / dbu for value in box) + (cuts,)
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[layer, i, j].append(rect)
        self.count += 1

    def holding(self, layer, points):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        found = []
        for rect in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if all(rect[0] - 1e-4 <= p[0] <= rect[2] + 1e-4 and rect[1] - 1e-4 <= p[1] <= rect[3] + 1e-4 for p in points):
                found.append(rect)
        return found

    def nearest_cuts(self, layer, p0, p1):
        middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
        best = None
        for i in range(int((middle[0] - VIA_REACH) // BUCKET), int((middle[0] + VIA_REACH) // BUCKET) + 1):
            for j in range(int((middle[1] - VIA_REACH) // BUCKET), int((middle[1] + VIA_REACH) // BUCKET) + 1):
                for rect in self.buckets.get((layer, i, j), ()):
                    distance = min(box_distance(rect, p0), box_distance(rect, p1))
                    if distance <= VIA_REACH and (best is None or distance < best[0]):
                        best = (distance, rect[4])
        return 0 if best is None else best[1]


def box_distance(rect, point):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return (dx * dx + dy * dy) ** 0.5


def via_cuts(box):
    via = box.getBlockVia()
    if via is not None:
        params = via.getViaParams()
        if params.getNumCutRows() > 0 and params.getNumCutCols() > 0:
            return params.getNumCutRows() * params.getNumCutCols(), via.getBottomLayer().getName(), via.getTopLayer().getName()
    else:
        via = box.getTechVia()
    cut_layer = via.getBottomLayer().getUpperLayer()
    cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer() == cut_layer)
    return cuts, via.getBottomLayer().getName(), via.getTopLayer().getName()


def net_shapes(block, net_name):
    """Collect the net's wires, vias and pin shapes"""
    dbu = block.getDbUnitsPerMicron()
    wires = Shapes()
    pins = Shapes()
    vias = Shapes()
    net = block.findNet(net_name)
    if net is None:
        return None
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                cuts, bottom, top = via_cuts(box)
                vias.add((bottom, top), box, dbu, cuts)
            else:
                wires.add(box.getTechLayer().getName(), box, dbu)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        orient = str(inst.getOrient())
        if orient not in MIRRORS:
            continue
        flip_x, flip_y = MIRRORS[orient]
        outline = inst.getBBox()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                xs = (box.xMin(), box.xMax())
                ys = (box.yMin(), box.yMax())
                if flip_x:
                    xs = (width - xs[1], width - xs[0])
                if flip_y:
                    ys = (height - ys[1], height - ys[0])
                pins.add(layer.getName(), (outline.xMin() + xs[0], outline.yMin() + ys[0],
                                           outline.xMin() + xs[1], outline.yMin() + ys[1]), dbu)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                wires.add(box.getTechLayer().getName(), box, dbu)
    return wires, pins, vias


def segment_width(shapes, layer, p0, p1, minimum):
    """Width across the segment of the widest shape that holds it"""
    wires, pins, _ = shapes
    horizontal = abs(p0[1] - p1[1]) < 1e-6
    vertical = abs(p0[0] - p1[0]) < 1e-6
    for source, found in (("wire", wires.holding(layer, [p0, p1])), ("pin", pins.holding(layer, [p0, p1]))):
        widths = []
        for rect in found:
            dx, dy = rect[2] - rect[0], rect[3] - rect[1]
            if horizontal and not vertical:
                widths.append(dy)
            elif vertical and not horizontal:
                widths.append(dx)
            else:
                widths.append(min(dx, dy))
        if widths:
            return max(widths), f"from the {source}"
    return minimum, "the layer's minimum"


def main():
    if len(sys.argv) != 4:
        print("[check] FAIL usage: check_current.py LEVEL RUN_DIR TECH_LEF")
        return 1
    level, run_dir, tech_lef = sys.argv[1:]
    run_dir = Path(run_dir)
    failures = []
    print(f"[check] reading the supply currents of {level} from {run_dir}")

    # Read the limits
    if not Path(tech_lef).is_file():
        print(f"[check] FAIL technology LEF {tech_lef} is missing")
        return 1
    layers, order = lef_limits(tech_lef, failures)

    # Check that the run judged the database that is read here
    report = run_dir / "report.json"
    database = f"build/{level}/final.odb"
    if not report.is_file():
        failures.append(f"{level}: no sign-off report at {report}")
    elif not Path(database).is_file():
        failures.append(f"{level}: {database} is missing")
    else:
        recorded = json.loads(report.read_text()).get("inputs", {}).get(database)
        if recorded != file_hash(database):
            failures.append(f"{level}: {report} was not run on the present {database}")
    csv_files = {rail: run_dir / "ir" / f"{rail}.current.csv" for rail in RAILS}
    for rail, path in csv_files.items():
        if not path.is_file():
            failures.append(f"{level}: {path} is missing")
    if failures:
        for line in failures:
            print(f"[check] FAIL {line}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    print(f"[check] {level} geometry from {database}")

    for rail in RAILS:
        shapes = net_shapes(block, rail)
        if shapes is None:
            failures.append(f"{level}: no net {rail} in {database}")
            continue
        print(f"[check] {level} {rail}: {shapes[0].count} wires, {shapes[1].count} pin shapes, {shapes[2].count} vias")

        # Judge every segment against its layer's limit
        worst = {}
        counts = defaultdict(int)
        unlimited = defaultdict(int)
        fallback = defaultdict(int)
        with open(csv_files[rail], newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                failures.append(f"{level}: {csv_files[rail]} does not start with the expected header")
                continue
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7:
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    p0 = (float(row[1]), float(row[2]))
                    p1 = (float(row[4]), float(row[5]))
                    current_ma = abs(float(row[6])) * 1e3
                except ValueError:
                    failures.append(f"{level}: {csv_files[rail]}:{number} unparsed: {','.join(row)}")
                    continue
                if layer0 not in layers or layer1 not in layers:
                    failures.append(f"{level}: {csv_files[rail]}:{number} names a layer that the LEF lacks")
                    continue

                if layer0 == layer1:
                    layer = layer0
                    width, source = segment_width(shapes, layer, p0, p1, layers[layer]["width"])
                    if width is None or width <= 0:
                        failures.append(f"{level}: {csv_files[rail]}:{number} lies on no {layer} shape, and the LEF gives {layer} no width")
                        continue
                    density = current_ma / width
                    unit = "mA/um"
                    basis = f"{width:.3f} um wide, {source}"
                    assumed = source == "the layer's minimum"
                else:
                    # A segment between two layers is one or more vias
                    lower, upper = sorted((layer0, layer1), key=order.index)
                    cut_layers = [name for name in order[order.index(lower) + 1:order.index(upper)] if layers[name]["type"] == "CUT"]
                    if len(cut_layers) != 1:
                        failures.append(f"{level}: {csv_files[rail]}:{number} joins {lower} and {upper} through no single cut layer")
                        continue
                    layer = cut_layers[0]
                    # The solver puts a via's nodes on its own grid, up to a
                    # few microns off the via, so take the nearest via of the
                    # net within VIA_REACH, and one cut where none is found
                    cuts = shapes[2].nearest_cuts((lower, upper), p0, p1)
                    basis = f"{cuts} cuts"
                    assumed = cuts == 0
                    if assumed:
                        cuts, basis = 1, "one cut assumed"
                    density = current_ma / cuts
                    unit = "mA/cut"
                if layers[layer]["limit"] is None:
                    unlimited[layer] += 1
                    continue
                counts[layer] += 1
                if assumed:
                    fallback[layer] += 1
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, unit, current_ma, p0, basis)

        # Report the worst segment of each layer
        for layer, count in unlimited.items():
            failures.append(f"{level} {rail}: the LEF gives {layer} no current limit, {count} segments unjudged")
        if not counts:
            failures.append(f"{level}: {csv_files[rail]} holds no segment")
        for layer in order:
            if layer not in worst:
                continue
            density, unit, current_ma, point, basis = worst[layer]
            limit = layers[layer]["limit"]
            line = (f"{level} {rail} {layer} worst {density:.4f} {unit} against {limit:g} ({100 * density / limit:.1f}%), "
                    f"{current_ma:.4f} mA at ({point[0]:.2f}, {point[1]:.2f}), {basis}, "
                    f"of {counts[layer]} segments ({fallback[layer]} sized by assumption)")
            if density > limit:
                failures.append(f"current density {line}")
            else:
                print(f"[check] pass current density {line}")

    for line in failures:
        print(f"[check] FAIL {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
