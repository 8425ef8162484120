#!/usr/bin/env python3
"""Antenna reports with known faults."""

import sys

ITEM = """  <item>
   <tags/>
   <category>'Ant.b_Metal4'</category>
   <cell>dht_top</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <values>
    <value>polygon: ({x1},{y1};{x1},{y2};{x2},{y2};{x2},{y1})</value>
    <value>[#m4_ratio] float: {m4}</value>
    <value>[#sum_m1_m4] float: {ratio}</value>
   </values>
  </item>
"""


def main():
    kind, target = sys.argv[1:3]
    items = ""
    if kind == "over":
        # Write one top gate at 250 against 200, west of the partitions
        items = ITEM.format(x1=10.0, y1=1000.0, x2=10.13, y2=1000.42, m4=240.0, ratio=250.0)
    elif kind == "unparsed":
        items = ITEM.format(x1=10.0, y1=1000.0, x2=10.13, y2=1000.42, m4=240.0, ratio=250.0).replace("polygon:", "edge:")
    else:
        sys.exit(f"unknown fault {kind}")
    with open(target, "w") as stream:
        stream.write('<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <categories>\n'
                     "  <category><name>'Ant.b_Metal4'</name></category>\n </categories>\n"
                     f" <cells/>\n <items>\n{items} </items>\n</report-database>\n")
    print(f"[flow] wrote {target} with the {kind} fault")


if __name__ == "__main__":
    main()
