#!/usr/bin/env python3
# Boundary timing comparison
import argparse
import sys
from pathlib import Path

LIMIT_NS = 0.010


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "direction", "setup", "hold", "slew"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path} line {number} is not a table row: {line!r}")
        pin, direction, *values = fields
        setup, hold, slew = (None if value == "none" else float(value) for value in values)
        rows[pin] = (direction, setup, hold, slew)
    return rows


def compare(out_dir, mode, corner):
    """Compare one mode and corner, return the worst lines and the failures"""
    failures = []
    tables = {}
    for view in ("model", "flat"):
        path = out_dir / f"{view}_{mode}_{corner}.tsv"
        if not path.exists():
            return [], [f"{mode} {corner}: {path} is missing"]
        try:
            tables[view] = read_table(path)
        except ValueError as error:
            return [], [f"{mode} {corner}: {error}"]
    model, flat = tables["model"], tables["flat"]
    if set(model) != set(flat):
        for pin in sorted(set(model) ^ set(flat)):
            failures.append(f"{mode} {corner}: {pin} is in one view only")
        return [], failures

    worst = {}
    untimed = []
    for pin in sorted(model):
        direction, *model_slacks, slew = model[pin]
        flat_direction, *flat_slacks, _ = flat[pin]
        if direction != flat_direction:
            failures.append(f"{mode} {corner}: {pin} is an {direction} in the model and an {flat_direction} flat")
            continue
        for check, model_slack, flat_slack in zip(("setup", "hold"), model_slacks, flat_slacks):
            if model_slack is None and flat_slack is None:
                untimed.append(f"{pin} {check}")
                continue
            if model_slack is None or flat_slack is None:
                timed_in = "flat" if model_slack is None else "model"
                failures.append(f"{mode} {corner}: {pin} {check} is timed in the {timed_in} view only")
                continue
            optimism = model_slack - flat_slack
            key = (direction, check)
            if key not in worst or optimism > worst[key][0]:
                worst[key] = (optimism, pin, model_slack, flat_slack)

    lines = []
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            if (direction, check) not in worst:
                failures.append(f"{mode} {corner}: no {direction} has a {check} slack in both views")
                continue
            optimism, pin, model_slack, flat_slack = worst[(direction, check)]
            lines.append(f"{mode:6} {corner:5} {direction:6} {check:5} {optimism * 1000:+8.1f} "
                         f"{model_slack:9.4f} {flat_slack:9.4f}  {pin}")
            if optimism > LIMIT_NS:
                failures.append(f"{mode} {corner}: {direction} {pin} {check} slack {model_slack:.4f} ns in the model, "
                                f"{flat_slack:.4f} ns flat, {optimism * 1000:.1f} ps optimistic")
    print(f"[boundary] {mode} {corner}: {len(model)} pins, {len(untimed)} checks untimed in both views")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Compare boundary slack of the timing model with flat timing")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            session_lines, session_failures = compare(arguments.out_dir, mode, corner)
            lines += session_lines
            failures += session_failures

    header = (f"{'mode':6} {'corner':5} {'pin':6} {'check':5} {'opt_ps':>8} {'model':>9} {'flat':>9}  worst pin\n")
    summary = header + "".join(line + "\n" for line in lines)
    (arguments.out_dir / "summary.txt").write_text(summary)
    print(summary, end="")
    for failure in failures:
        print(f"[boundary] FAIL {failure}")
    if failures:
        print(f"[boundary] boundary timing FAILED with {len(failures)} errors, limit {LIMIT_NS * 1000:.0f} ps")
        return 1
    print(f"[boundary] boundary timing passed, no path more than {LIMIT_NS * 1000:.0f} ps optimistic in the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
