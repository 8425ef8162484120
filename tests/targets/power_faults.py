#!/usr/bin/env python3
# Supply current and feed-point faults
import shutil
import sys
from pathlib import Path


def current_over(run_dir, output_dir):
    """Copy a sign-off run's report and currents with the largest VDD current raised a thousandfold"""
    run_dir = Path(run_dir)
    output_dir = Path(output_dir)
    (output_dir / "ir").mkdir(parents=True, exist_ok=True)
    if not (run_dir / "report.json").is_file():
        sys.exit(f"[flow] FAIL no sign-off report at {run_dir}/report.json")
    shutil.copy(run_dir / "report.json", output_dir / "report.json")
    for rail in ("VDD", "VSS"):
        source = run_dir / "ir" / f"{rail}.current.csv"
        if not source.is_file():
            sys.exit(f"[flow] FAIL {source} is missing")
        lines = source.read_text().splitlines()
        if rail == "VDD":
            largest = max(range(1, len(lines)), key=lambda k: abs(float(lines[k].rsplit(",", 1)[1])))
            head, current = lines[largest].rsplit(",", 1)
            lines[largest] = f"{head},{float(current) * 1000:.3e}"
            print(f"[flow] raised {source} line {largest + 1} from {current} A to {float(current) * 1000:.3e} A")
        (output_dir / "ir" / source.name).write_text("\n".join(lines) + "\n")
    print(f"[flow] wrote {output_dir} with the currents of {run_dir}")


def feed_dropped(config_dir, output_dir):
    """Copy both sign-off configurations with the partition's first VDD feed point left out"""
    output_dir = Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)
    for level in ("dht_part", "dht_top"):
        text = (Path(config_dir) / f"{level}.toml").read_text()
        if level == "dht_part":
            start = text.find("sources.VDD = [\n  [")
            if start < 0:
                sys.exit(f"[flow] FAIL no VDD feed points in {config_dir}/{level}.toml")
            start = text.index("[", start + len("sources.VDD = [\n  "))
            end = text.index("]", start) + 1
            print(f"[flow] left out the feed point {text[start:end]} of {level}")
            text = text[:start] + text[end + 2:]
        (output_dir / f"{level}.toml").write_text(text)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "current-over":
        current_over(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "feed-dropped":
        feed_dropped(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: power_faults.py current-over RUN_DIR OUT_DIR | feed-dropped CONFIG_DIR OUT_DIR")
