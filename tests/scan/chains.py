#!/usr/bin/env python3
# Scan chain lengths and chain faults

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
    else:
        sys.exit(f"unknown fault {kind}")

    with open(output, "w") as target:
        target.writelines(lines)


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "lengths":
        lengths(*sys.argv[2:4])
    elif len(sys.argv) == 5 and sys.argv[1] in ("cut", "swap"):
        fault(*sys.argv[1:])
    else:
        sys.exit("usage: chains.py lengths PART_LIST [TOP_LIST] | cut|swap LIST NETLIST OUTPUT")


main()
