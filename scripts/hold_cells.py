#!/usr/bin/env python3
"""Groups hold cells by the registers or ports at the ends of the shortest path through each, and the pin at its end."""
import argparse
import re
from collections import defaultdict

from path_families import register


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="lines of cell, master, mode, hold slack (ps), startpoint and endpoint")
    args = parser.parse_args()
    groups = defaultdict(list)
    unpathed = []
    for line in open(args.cells):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"hold cells: unparsed line: {line.rstrip()}")
        cell, master, mode, slack, start, end = fields
        if mode == "none":
            unpathed.append(cell)
            continue
        # The pin keeps a scan link between two bits of one register (SI) apart
        # from a path into the same register's data input (D).
        pin = end.rsplit("/", 1)[1] if "/" in end else ""
        groups[(mode, register(start), register(end) + (f"/{pin}" if pin else ""))].append((float(slack), master))
    total = sum(len(g) for g in groups.values()) + len(unpathed)
    if total == 0:
        raise SystemExit("hold cells: no hold cells")
    print(f"{'cells':>6} {'worst ps':>8}  mode     startpoint -> endpoint")
    for (mode, start, end), cells in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"{len(cells):6d} {min(s for s, _ in cells):8.1f}  {mode:8} {start} -> {end}")
    if unpathed:
        print(f"{len(unpathed):6d} {'':>8}  {'none':8} no timed path: {' '.join(unpathed[:5])}")
    print(f"{total:6d} hold cells in all")


if __name__ == "__main__":
    main()
