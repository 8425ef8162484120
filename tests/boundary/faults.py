#!/usr/bin/env python3
# Boundary timing faults
import re
import sys
from pathlib import Path


def pin_group(text, name):
    """Return the span of a pin group in Liberty text"""
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"[flow] FAIL no pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"[flow] FAIL pin {name} has no closing brace")


def faster_arc(text, name, seconds):
    """Take seconds off every clock-to-output delay of one pin"""
    start, end = pin_group(text, name)
    group = text[start:end]

    def shift(match):
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - seconds:.5f}", match.group(2))
        return match.group(1) + values

    group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shift, group)
    if count == 0:
        sys.exit(f"[flow] FAIL pin {name} has no delay table")
    return text[:start] + group + text[end:]


def drop_checks(text, name):
    """Remove the setup and hold arcs of one input"""
    start, end = pin_group(text, name)
    group = text[start:end]
    head = group[:group.index("timing()")].rstrip()
    return text[:start] + head + "\n    }" + text[end:]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: faults.py VIEW OUT")
    text = Path(sys.argv[1]).read_text()
    text = faster_arc(text, "rd_data[0]", 0.100)
    text = drop_checks(text, "cfg_valid")
    Path(sys.argv[2]).write_text(text)
    print(f"[flow] wrote {sys.argv[2]} with rd_data[0] 100 ps faster and no checks on cfg_valid")
