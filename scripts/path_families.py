#!/usr/bin/env python3
"""Groups setup endpoints by the registers or ports at their two ends."""
import argparse
import re
from collections import defaultdict


def register(name):
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="lines of slack (ps), startpoint and endpoint")
    args = parser.parse_args()
    families = defaultdict(list)
    for line in open(args.endpoints):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"path families: unparsed line: {line.rstrip()}")
        families[(register(fields[1]), register(fields[2]))].append(float(fields[0]))
    if not families:
        raise SystemExit("path families: no endpoints")
    print(f"{'endpoints':>9} {'worst ps':>8}  startpoint -> endpoint")
    for (start, end), slacks in sorted(families.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks):9d} {min(slacks):8.1f}  {start} -> {end}")
    print(f"{sum(len(s) for s in families.values()):9d} in all")


if __name__ == "__main__":
    main()
