#!/usr/bin/env python3
"""List the signal nets that a route checker report names, one a line, for the marker repair.

Reads the report of OpenROAD's drt::check_drc (flow/markers.tcl). Supply nets are left out,
since the grid is not routed again. Fails on a report that it can't read in full.
"""
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: marker_nets.py MARKERS.rpt")
    text = open(sys.argv[1]).read()
    blocks = text.split("violation type:")[1:]
    nets = set()
    for number, block in enumerate(blocks, 1):
        sources = re.search(r"srcs:(.*)\n", block)
        box = re.search(r"bbox = \(.*\) on Layer \S+", block)
        if not sources or not box:
            sys.exit(f"marker_nets: marker {number} has no sources or no box")
        for token in sources.group(1).split():
            if token.startswith("net:"):
                name = token[4:]
                if name not in SUPPLIES:
                    nets.add(name)
    if text.strip() and not blocks:
        sys.exit("marker_nets: the report holds text but no marker")
    print(f"marker_nets: {len(blocks)} markers on {len(nets)} signal nets", file=sys.stderr)
    for name in sorted(nets):
        print(name)


if __name__ == "__main__":
    main()
