#!/usr/bin/env python3
# IR-drop split across the levels
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
# The requirements give 3% per rail, and the plan shares it out evenly
SHARES = {"dht_part": 1.5, "dht_top": 1.5}
TOTAL = 3.0


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_drops(level, run_dir, failures):
    """Read the worst static drop of each rail from one sign-off run"""
    report = Path(run_dir) / "report.json"
    if not report.is_file():
        failures.append(f"{level}: no sign-off report at {report}")
        return None
    data = json.loads(report.read_text())

    # Check that the run judged the layout that is built now
    database = f"build/{level}/final.odb"
    recorded = data.get("inputs", {}).get(database)
    if recorded is None:
        failures.append(f"{level}: {report} records no hash of {database}")
        return None
    if not Path(database).is_file():
        failures.append(f"{level}: {database} is missing")
        return None
    if recorded != file_hash(database):
        failures.append(f"{level}: {report} was run on an older {database}")
        return None

    items = data.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        name = item.get("name", "")
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if name.startswith("drop/") and match:
            drops[name[len("drop/"):]] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            failures.append(f"{level}: no drop for {rail} in the ir check of {report}")
            return None
    for note in data.get("checks", {}).get("ir", {}).get("notes", []):
        print(f"[check] {level} ir note: {note}")
    return drops


def main():
    if len(sys.argv) != 3:
        print("[check] FAIL usage: check_targets.py PARTITION_RUN TOP_RUN")
        return 1
    runs = dict(zip(SHARES, sys.argv[1:]))
    failures = []

    # Hold each level to its own share
    drops = {}
    for level, run_dir in runs.items():
        print(f"[check] reading the IR drop of {level} from {run_dir}")
        found = rail_drops(level, run_dir, failures)
        if found is None:
            continue
        drops[level] = found
        for rail in RAILS:
            line = f"{level} IR drop on {rail} {found[rail]:.3f}%, share {SHARES[level]}%"
            if found[rail] > SHARES[level]:
                failures.append(line)
            else:
                print(f"[check] pass {line}")

    # Add the two levels on each rail
    if len(drops) == len(SHARES):
        for rail in RAILS:
            total = sum(found[rail] for found in drops.values())
            line = f"IR drop on {rail} across the levels {total:.3f}%, limit {TOTAL}%"
            if total > TOTAL:
                failures.append(line)
            else:
                print(f"[check] pass {line}")

    for line in failures:
        print(f"[check] FAIL {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
