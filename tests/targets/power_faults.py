#!/usr/bin/env python3
# Feed-point faults
import sys
from pathlib import Path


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
    if len(sys.argv) == 4 and sys.argv[1] == "feed-dropped":
        feed_dropped(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: power_faults.py feed-dropped CONFIG_DIR OUT_DIR")
