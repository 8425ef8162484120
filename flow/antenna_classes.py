#!/usr/bin/env python3
"""Strict antenna ratios by net class."""

import re
import sys
import xml.etree.ElementTree as ElementTree

def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(),
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_components(def_path, sizes, masters):
    """Boxes in um of the components whose master is in masters (all if None)."""
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        if masters is not None and master not in masters:
            continue
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / dbu, float(y) / dbu
        boxes.append((name, master, x, y, x + width, y + height))
    return boxes


def locate(boxes, x, y):
    for name, master, x1, y1, x2, y2 in boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name, master, (x1, y1)
    return None, None, None


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: antenna_classes.py LYRDB TOP_DEF PART_DEF PART_NAME LEF...")
    lyrdb, top_def, part_def, part_name = sys.argv[1:5]
    sizes = read_sizes(sys.argv[5:])
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"[antenna] FAIL cannot read {lyrdb}: {error}")
        return 1
    if root.find("items") is None or root.find("categories") is None:
        print(f"[antenna] FAIL {lyrdb} has no items or categories section")
        return 1

    part_boxes = read_components(top_def, sizes, {part_name})
    memory_masters = {name for name in sizes if name.startswith("RM_IHPSG13")}
    memory_boxes = read_components(part_def, sizes, memory_masters)
    top_cells = read_components(top_def, sizes, None)
    part_cells = read_components(part_def, sizes, None)

    # Take each gate's worst ratio
    gates = {}
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [value.text for value in item.find("values")]
        match = re.match(r"polygon: \((.*)\)", values[0] or "")
        if not match:
            print(f"[antenna] FAIL unparsed item in {category}: {values[0]}")
            return 1
        points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ratios = {}
        for value in values[1:]:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value or "")
            if found:
                ratios[found.group(1)] = float(found.group(2))
        sums = [ratio for name, ratio in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
        if not sums:
            print(f"[antenna] FAIL item in {category} at {x:.2f} {y:.2f} has no ratio")
            return 1
        key = (cell, round(x, 3), round(y, 3))
        worst = max(sums)
        if key not in gates or gates[key][0] < worst:
            gates[key] = (worst, category)

    # Sort them into net classes
    classes = {}
    for (cell, x, y), (ratio, category) in gates.items():
        if cell == part_name:
            memory, _, _ = locate(memory_boxes, x, y)
            owner, master, _ = locate(part_cells, x, y) if memory is None else (memory, None, None)
            net_class = "partition, memory input" if memory else "partition, logic"
            where = f"{owner} ({x:.2f}, {y:.2f}) in {part_name}"
        else:
            partition, _, origin = locate(part_boxes, x, y)
            if partition:
                owner, master, _ = locate(part_cells, x - origin[0], y - origin[1])
                net_class = "partition input, net from the top"
                where = f"{partition}/{owner} ({x:.2f}, {y:.2f})"
            else:
                owner, master, _ = locate(top_cells, x, y)
                net_class = "top logic"
                where = f"{owner} ({x:.2f}, {y:.2f})"
        # Keep one line per instance, since a gate can have several fingers
        instances = classes.setdefault(net_class, {})
        name = where.split(" (")[0]
        if name not in instances or instances[name][0] < ratio:
            instances[name] = (ratio, category, where)

    print(f"[antenna] {len(gates)} gate shapes over their limit in {lyrdb}")
    failed = 0
    for net_class in ("top logic", "partition input, net from the top", "partition, logic", "partition, memory input"):
        found = sorted(classes.get(net_class, {}).values(), reverse=True)
        if not found:
            print(f"[antenna] pass {net_class}: no gate over its limit")
            continue
        for ratio, category, where in found:
            failed += 1
            print(f"[antenna] FAIL {net_class}: {ratio:.1f} ({category}) at {where}")
    if failed:
        print(f"[antenna] FAIL {failed} cells over the strict limit")
        return 1
    print("[antenna] strict antenna check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
