#!/usr/bin/env python3
"""Antenna areas for a block's abstract."""

import re
import sys


def read_lef_pins(paths):
    """Gate and diffusion area of every cell pin, in um2."""
    areas = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin.group(2)))
                diffusion = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin.group(2)))
                areas[(macro.group(1), pin.group(1))] = (gate, diffusion)
    return areas


def read_widths(tech_lef):
    widths = {}
    text = open(tech_lef).read()
    for layer in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        body = layer.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            widths[layer.group(1)] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
    return widths


def read_def(path, widths):
    """Masters, and for each block pin its net's cell pins and wire area per layer."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    pins = {}
    for net in re.split(r"\n\s*- ", "\n" + nets)[1:]:
        head, _, routing = net.partition("+ ROUTED")
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        block_pins = [name for owner, name in terminals if owner == "PIN"]
        if not block_pins:
            continue
        metal = {}
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) ((?:\( [^)]* \) ?)+)", "+ ROUTED" + routing):
            layer = segment.group(1)
            if layer not in widths:
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(2))
            x_last = y_last = None
            for x, y in points:
                x = x_last if x == "*" else float(x) / dbu
                y = y_last if y == "*" else float(y) / dbu
                if x_last is not None:
                    length = abs(x - x_last) + abs(y - y_last)
                    metal[layer] = metal.get(layer, 0.0) + (length + widths[layer]) * widths[layer]
                x_last, y_last = x, y
        cells = [(owner, name) for owner, name in terminals if owner != "PIN"]
        for name in block_pins:
            pins[name] = (cells, metal)
    return masters, pins


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: lef_antenna.py ABSTRACT_IN ABSTRACT_OUT DEF TECH_LEF CELL_LEF...")
    source, target, def_path, tech_lef = sys.argv[1:5]
    areas = read_lef_pins(sys.argv[5:])
    widths = read_widths(tech_lef)
    masters, pins = read_def(def_path, widths)
    text = open(source).read()

    # Sum the gates and diffusions behind each signal pin
    written = 0

    def annotate(match):
        nonlocal written
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            return match.group(0)
        if name not in pins:
            sys.exit(f"lef_antenna: FAIL pin {name} has no net in {def_path}")
        cells, metal = pins[name]
        gate = diffusion = 0.0
        for instance, cell_pin in cells:
            master = masters.get(instance)
            if (master, cell_pin) not in areas:
                sys.exit(f"lef_antenna: FAIL no LEF pin {master}/{cell_pin} for {instance}")
            pin_gate, pin_diffusion = areas[(master, cell_pin)]
            gate += pin_gate
            diffusion += pin_diffusion
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {metal_layer} ;"
                 for metal_layer, area in sorted(metal.items())]
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        if gate == 0 and diffusion == 0:
            sys.exit(f"lef_antenna: FAIL pin {name} reaches neither a gate nor a diffusion")
        written += 1
        head, port, rest = body.partition("    PORT\n")
        return f"  PIN {name}\n{head}" + "\n".join(lines) + f"\n{port}{rest}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", annotate, text, flags=re.S | re.M)
    open(target, "w").write(text)
    print(f"lef_antenna: antenna areas on {written} pins of {target}")


if __name__ == "__main__":
    main()
