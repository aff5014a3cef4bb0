#!/usr/bin/env python3
"""Cells of each threshold voltage in a layout's stage DEFs, and the changes between two stages."""
import argparse
import os
import re
from collections import Counter, defaultdict

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|max_slew)\d+$")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_cells(path):
    """Instance name to master for the standard cells, without taps and fill."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise SystemExit(f"vt stages: no COMPONENTS section in {path}")
    cells = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(1), re.M):
        if VT.search(master) and not PHYSICAL.match(master):
            cells[name] = master
    return cells


def vt_of(master):
    return VT.search(master).group(1)


def kind(name, master):
    local = name.split(".")[-1]
    if PORT_BUFFER.match(local):
        return "port buffer"
    if REPAIR_BUFFER.match(local):
        return "repair buffer"
    if REGISTER.match(master):
        return "register"
    if master.startswith(("BUF", "INV", "HB")):
        return "other buffer"
    return "logic"


def report_counts(paths, sizes):
    for path in paths:
        counts = Counter()
        area = Counter()
        for master in read_cells(path).values():
            counts[vt_of(master)] += 1
            area[vt_of(master)] += sizes.get(master, 0.0)
        total = sum(counts.values())
        print(f"{os.path.basename(path)}: {total} cells, LVT {counts['L']} ({area['L']:.1f} um2), "
              f"RVT {counts['R']}, SLVT {counts['SL']}")


def report_changes(before_path, after_path):
    before = read_cells(before_path)
    after = read_cells(after_path)
    table = defaultdict(Counter)
    for name, master in before.items():
        group = kind(name, master)
        if name not in after:
            table[group][f"{NAMES[vt_of(master)]} removed"] += 1
        elif vt_of(master) != vt_of(after[name]):
            table[group][f"{NAMES[vt_of(master)]} to {NAMES[vt_of(after[name])]}"] += 1
    for name, master in after.items():
        if name not in before:
            table[kind(name, master)][f"{NAMES[vt_of(master)]} added"] += 1
    print(f"{os.path.basename(before_path)} to {os.path.basename(after_path)}")
    for group in sorted(table):
        changes = ", ".join(f"{change} {count}" for change, count in sorted(table[group].items()))
        print(f"  {group}: {changes}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="stage DEFs, in flow order")
    parser.add_argument("--changes", action="store_true",
                        help="also list the Vt changes by kind of cell between each stage and the next")
    parser.add_argument("--lef", action="append",
                        help="standard cell LEF for the areas (default SC_LEFS from the environment)")
    args = parser.parse_args()

    sizes = read_sizes(args.lef or os.environ.get("SC_LEFS", "").split())
    report_counts(args.defs, sizes)
    if args.changes:
        for before, after in zip(args.defs, args.defs[1:]):
            report_changes(before, after)


if __name__ == "__main__":
    main()
