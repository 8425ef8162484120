#!/usr/bin/env python3
# Reset removal for the four-state check

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py SOURCE REGISTER OUTPUT")
    source, register, output = sys.argv[1:]
    lines = pathlib.Path(source).read_text().splitlines(keepends=True)

    # Find the register's assignment in the first reset branch that names it
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst\w*\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            print(f"[xcheck] removed from {source} line {number + 1}: {line.strip()}")
            del lines[number]
            pathlib.Path(output).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(output).write_text("".join(lines))
            return

    # Stop when the register has no reset, since the fault would not exist
    sys.exit(f"[xcheck] FAIL no reset of {register} found in {source}")


main()
