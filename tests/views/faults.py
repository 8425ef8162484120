#!/usr/bin/env python3
"""Damaged copies of a level's views."""

import re
import sys


def drop_pin(source, pin, target):
    text = open(source).read()
    text, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"faults: FAIL no pin {pin} in {source}")
    open(target, "w").write(text)
    print(f"[flow] wrote {target} without pin {pin}")


def drop_antenna(source, pin, target):
    text = open(source).read()

    def strip(match):
        return re.sub(r"^\s*ANTENNA.*\n", "", match.group(0), flags=re.M)

    text, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", strip, text, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"faults: FAIL no pin {pin} in {source}")
    open(target, "w").write(text)
    print(f"[flow] wrote {target} without the antenna areas of {pin}")


def truncate(source, target):
    lines = open(source).read().splitlines(keepends=True)
    open(target, "w").write("".join(lines[: len(lines) // 2]))
    print(f"[flow] wrote the first half of {source} to {target}")


def main():
    fault = sys.argv[1]
    if fault == "drop-pin":
        drop_pin(*sys.argv[2:5])
    elif fault == "drop-antenna":
        drop_antenna(*sys.argv[2:5])
    elif fault == "truncate":
        truncate(*sys.argv[2:4])
    else:
        sys.exit(f"faults: FAIL unknown fault {fault}")


main()
