#!/usr/bin/env python3
# Withdrawn cell, IR-drop and clock window faults
import json
import sys
from pathlib import Path


def window_late(source, output, copy):
    """Copy the flat clock arrivals with one copy's register mean put 0.05 ns
    after the top's latest register"""
    path = Path(source)
    if not path.is_file():
        sys.exit(f"[flow] FAIL no flat clock arrivals at {source}, run make flat-timing first")
    lines = path.read_text().splitlines()
    latest = None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "top":
            latest = float(fields[4])
    if latest is None:
        sys.exit(f"[flow] FAIL no top line in {source}")
    written = []
    moved = False
    for line in lines:
        fields = line.split()
        if fields and fields[0] == copy:
            fields[3] = f"{latest + 0.05:.4f}"
            line = " ".join(fields)
            moved = True
        written.append(line)
    if not moved:
        sys.exit(f"[flow] FAIL no {copy} line in {source}")
    Path(output).write_text("\n".join(written) + "\n")
    print(f"[flow] wrote {output} with the {copy} register mean at {latest + 0.05:.3f} ns")


def withdrawn_gds(output):
    """Write a small GDS that holds a withdrawn macro as a cell"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dht_part")
    macro = layout.create_cell("RM_IHPSG13_1P_1024x64_c2_bm_bist")
    metal1 = layout.layer(8, 0)
    macro.shapes(metal1).insert(klayout.db.Box(0, 0, 1000, 1000))
    top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans()))
    layout.write(output)
    print(f"[flow] wrote {output} with the cell RM_IHPSG13_1P_1024x64_c2_bm_bist")


def ir_over(run_dir, output_dir, percent):
    """Copy a sign-off report with the VDD drop raised to the given figure"""
    source = Path(run_dir) / "report.json"
    if not source.is_file():
        sys.exit(f"[flow] FAIL no sign-off report at {source}, name a run with SIGNOFF_PART_RUN")
    report = json.loads(source.read_text())
    items = report["checks"]["ir"]["items"]
    for item in items:
        if item["name"] == "drop/VDD":
            item["text"] = f"{percent} % (at most 1.5), raised for the test"
            break
    else:
        sys.exit(f"[flow] FAIL no drop/VDD item in {run_dir}/report.json")
    Path(output_dir).mkdir(parents=True, exist_ok=True)
    (Path(output_dir) / "report.json").write_text(json.dumps(report))
    print(f"[flow] wrote {output_dir}/report.json with a VDD drop of {percent}%")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "withdrawn-gds":
        withdrawn_gds(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "window-late":
        window_late(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "ir-over":
        ir_over(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: faults.py withdrawn-gds OUT | window-late WINDOW_FILE OUT COPY | ir-over RUN_DIR OUT_DIR PERCENT")
