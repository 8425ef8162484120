#!/usr/bin/env python3
# Scan chain lengths and chain faults

import random
import re
import sys

PARTITION = re.compile(r"^u_part\d$")


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip().replace("\\", ""))
    return chains


def lengths(part_list, top_list=None):
    part = read_chains(part_list)
    arguments = []
    for k, chain in enumerate(part if top_list is None else read_chains(top_list)):
        if top_list is None:
            expected = len(chain)
            print(f"[scan] chain {k} listed with {expected} flops", file=sys.stderr)
        else:
            # Count each partition's own chain k in place of its instance
            partitions = [name for name in chain if PARTITION.match(name)]
            own = len(chain) - len(partitions)
            expected = own + len(partitions) * len(part[k])
            print(f"[scan] chain {k} listed with {len(chain)} elements: "
                  f"{len(partitions)} partitions of {len(part[k])} flops and {own} own flops, "
                  f"{expected} in all", file=sys.stderr)
        arguments.append(f"+length{k}={expected}")
    print(" ".join(arguments))


# Return the line numbers of every instance's SCD connection, by name
def scan_inputs(lines):
    header = re.compile(r"^\s*\w+\s+\\?(\S+)\s+\(")
    inputs = {}
    name = None
    for number, line in enumerate(lines):
        match = header.match(line)
        if match:
            name = match.group(1)
        if name is not None and ".SCD(" in line:
            inputs[name] = number
    return inputs


# Locate the net on an SCD pin. An escaped name ends at the first blank.
def connection_span(line):
    start = line.index(".SCD(") + len(".SCD(")
    if line[start] == "\\":
        end = line.index(" ", start) + 1
    else:
        end = line.index(")", start)
    return start, end


def connection(line):
    start, end = connection_span(line)
    return line[start:end]


def reconnect(line, net):
    start, end = connection_span(line)
    return line[:start] + net + line[end:]


def fault(kind, chain_list, netlist, output):
    chains = [chain for chain in read_chains(chain_list) if chain]
    with open(netlist) as source:
        lines = source.readlines()
    inputs = scan_inputs(lines)

    # Take cells from the middle of the chains, away from both ports
    def middle(chain):
        cells = [name for name in chain if not PARTITION.match(name)]
        name = cells[len(cells) // 2]
        if name not in inputs:
            sys.exit(f"[scan] FAIL {name} has no SCD pin in {netlist}")
        return name

    if kind == "cut":
        name = middle(chains[2])
        number = inputs[name]
        print(f"[scan] cutting chain 2 before {name} ({connection(lines[number])})")
        lines[number] = reconnect(lines[number], "1'b0")
    elif kind == "swap":
        first = middle(chains[1])
        second = middle(chains[5])
        a = inputs[first]
        b = inputs[second]
        net_a = connection(lines[a])
        net_b = connection(lines[b])
        print(f"[scan] swapping the scan inputs of {first} (chain 1) and {second} (chain 5)")
        lines[a] = reconnect(lines[a], net_b)
        lines[b] = reconnect(lines[b], net_a)
    elif kind == "open":
        opened = 0
        cell = None
        header = re.compile(r"^\s*(\w+)\s+\\?\S+\s+\(")
        for number, line in enumerate(lines):
            match = header.match(line)
            if match:
                cell = match.group(1)
            if cell == "sg13g2_slgcp_1" and ".SCE(" in line:
                start = line.index(".SCE(") + len(".SCE(")
                end = line.index(")", start)
                lines[number] = line[:start] + "1'b1" + line[end:]
                opened += 1
        if opened == 0:
            sys.exit(f"[scan] FAIL no clock gate in {netlist}")
        print(f"[scan] holding all {opened} clock gates open")
    else:
        sys.exit(f"unknown fault {kind}")

    with open(output, "w") as target:
        target.writelines(lines)


# A capture pattern: every element of each chain gets a bit to load, and the
# gated registers whose enable the loaded state holds at 0 are checked after
# one capture edge. In the partition the one-hot entry write register
# stage4_entry is loaded with 0, so no slot of the reorder window is written;
# at the top the
# command decoder's word_valid is loaded with 0, so no VTX register is
# written, and each VTX bit is loaded with the opposite of the decoder's word
# bit that is its D input. Lines: "load CHAIN INDEX BIT" and
# "check CHAIN INDEX BIT NAME", index 0 next to scan_in.
def capture(part_list, top_list, output):
    part = read_chains(part_list)
    chains = part
    prefix = ""
    if top_list is not None:
        chains = []
        for k, chain in enumerate(read_chains(top_list)):
            names = []
            for name in chain:
                if PARTITION.match(name):
                    names.extend(f"{name}.{cell}" for cell in part[k])
                else:
                    names.append(name)
            chains.append(names)
    where = {name: (k, i) for k, chain in enumerate(chains) for i, name in enumerate(chain)}
    draw = random.Random(20261225)
    bits = [[draw.randint(0, 1) for _ in chain] for chain in chains]

    def find(pattern):
        return [name for name in where if re.match(pattern, name)]

    if top_list is None:
        blockers = find(r"^u_front\.stage4_entry\[\d+\]\$")
        checked = find(r"^u_front\.u_window\.g_entry\[\d+\]\.u_entry\.g_slot\[\d+\]\.slot_data\[\d+\]\$")
    else:
        blockers = find(r"^u_cmd\.word_valid\$")
        checked = find(r"^u_config\.g_vertex\[\d+\]\.stored\[\d+\]\$")
    if len(blockers) != (16 if top_list is None else 1):
        sys.exit(f"[scan] FAIL unexpected enable registers to load with 0: {blockers}")
    if not checked:
        sys.exit("[scan] FAIL no gated register to check")
    for name in blockers:
        k, i = where[name]
        bits[k][i] = 0

    opposite = 0
    if top_list is not None:
        words = {}
        for name in find(r"^u_cmd\.word\[\d+\]\$"):
            words[int(re.match(r"^u_cmd\.word\[(\d+)\]", name).group(1))] = where[name]
        for name in checked:
            bit = int(re.match(r".*\.stored\[(\d+)\]", name).group(1))
            if bit not in words:
                sys.exit(f"[scan] FAIL the decoder's word bit {bit} is not on a chain")
            wk, wi = words[bit]
            k, i = where[name]
            bits[k][i] = 1 - bits[wk][wi]
            opposite += 1

    with open(output, "w") as target:
        for k, chain in enumerate(chains):
            for i in range(len(chain)):
                target.write(f"load {k} {i} {bits[k][i]}\n")
        for name in sorted(checked):
            k, i = where[name]
            target.write(f"check {k} {i} {bits[k][i]} {name}\n")
    print(f"[scan] capture pattern: {len(blockers)} enable registers loaded with 0, {len(checked)} gated registers checked"
          + (f", {opposite} loaded opposite to their D input" if top_list is not None else ""),
          file=sys.stderr)


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "lengths":
        lengths(*sys.argv[2:4])
    elif len(sys.argv) == 5 and sys.argv[1] in ("cut", "swap", "open"):
        fault(*sys.argv[1:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "capture":
        capture(sys.argv[2], sys.argv[3] if len(sys.argv) == 5 else None, sys.argv[-1])
    else:
        sys.exit("usage: chains.py lengths PART_LIST [TOP_LIST] | cut|swap|open LIST NETLIST OUTPUT"
                 " | capture PART_LIST [TOP_LIST] OUTPUT")


main()
