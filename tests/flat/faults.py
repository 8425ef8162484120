#!/usr/bin/env python3
# Flat timing faults
import re
import sys
from pathlib import Path


def drop_copy(netlist, copy, output):
    """Write the top netlist without one partition instance"""
    text = Path(netlist).read_text()
    pattern = re.compile(r"^\s*dht_part\s+" + re.escape(copy) + r"\s*\(.*?\);\n", re.S | re.M)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        sys.exit(f"[flow] FAIL no instance {copy} in {netlist}")
    Path(output).write_text(text)
    print(f"[flow] wrote {output} without {copy}")


def drop_nets(spef, count, output):
    """Write the partition SPEF without its first connected nets"""
    text = Path(spef).read_text()
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [sections[0]]
    dropped = 0
    for section in sections[1:]:
        pins = len(re.findall(r"(?m)^\*[IP] ", section.split("*CAP", 1)[0]))
        if dropped < count and pins >= 2:
            dropped += 1
        else:
            kept.append(section)
    if dropped < count:
        sys.exit(f"[flow] FAIL only {dropped} connected nets in {spef}")
    Path(output).write_text("".join(kept))
    print(f"[flow] wrote {output} without {dropped} connected nets")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "drop-copy":
        drop_copy(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "drop-nets":
        drop_nets(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    else:
        sys.exit("usage: faults.py drop-copy NETLIST COPY OUT | drop-nets SPEF COUNT OUT")
