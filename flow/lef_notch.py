#!/usr/bin/env python3
"""Notch an abstract's obstructions around its edge pins."""

import re
import sys


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        pieces.append((x1, low, a1, high))
    if a2 < x2:
        pieces.append((a2, low, x2, high))
    return pieces


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit("[flow] FAIL no SIZE in " + source)
    width, height = float(size.group(1)), float(size.group(2))

    # Collect the signal pins' shapes by layer
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                pins.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))
    print(f"[flow] {sum(len(v) for v in pins.values())} signal pin shapes on {', '.join(sorted(pins))}")

    # Read the obstruction, one box a layer
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not found:
        sys.exit("[flow] FAIL no OBS section in " + source)
    boxes = {}
    layer = None
    for line in found.group(1).splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or layer in boxes:
            sys.exit(f"[flow] FAIL unexpected obstruction line '{line.strip()}'")
        boxes[layer] = tuple(float(v) for v in match.groups())

    # Cut each pin's shape out, from its inner end to beyond the box edge,
    # and 0.3 um to either side, which is the room that the block's own
    # wires keep from the pin. The top's router then reaches the pin along
    # its own layer without a spacing error against the obstruction. Edges
    # are judged by the outline, because the bloated box can reach past it
    # (0.63 um at the top, where the TopMetal1 straps overhang the die).
    side = 0.3
    lines = ["  OBS"]
    notches = 0
    for layer, box in boxes.items():
        rects = [box]
        west, south = max(box[0], 0.0), max(box[1], 0.0)
        east, north = min(box[2], width), min(box[3], height)
        for x1, y1, x2, y2 in pins.get(layer, []):
            if y2 >= north - 0.25:
                cut = (x1 - side, y1, x2 + side, box[3] + 1)
            elif y1 <= south + 0.25:
                cut = (x1 - side, box[1] - 1, x2 + side, y2)
            elif x1 <= west + 0.25:
                cut = (box[0] - 1, y1 - side, x2, y2 + side)
            elif x2 >= east - 0.25:
                cut = (x1, y1 - side, box[2] + 1, y2 + side)
            else:
                sys.exit(f"[flow] FAIL pin shape {x1} {y1} {x2} {y2} on {layer} lies off the edges")
            rects = [piece for rect in rects for piece in subtract(rect, cut)]
            notches += 1
        lines.append(f"    LAYER {layer} ;")
        for rect in rects:
            lines.append("     RECT " + " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in rect) + " ;")
    lines.append("  END")
    text = text[:found.start()] + "\n".join(lines) + "\n" + text[found.end():]
    open(target, "w").write(text)
    print(f"[flow] wrote {target} with {notches} pin notches in the obstructions")


main()
