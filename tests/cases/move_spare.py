#!/usr/bin/env python3
"""Copies a final DEF with its first spare inverter moved one site to the right.

usage: move_spare.py FINAL.def OUT.def
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()

# site width from the rows
row = next(line for line in lines if line.startswith("ROW "))
step = int(re.search(r" STEP (\d+) ", row).group(1))

placed = re.compile(r"^(\s*- (spare_\S*_inv_\S*) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
for index, line in enumerate(lines):
    match = placed.match(line)
    if match:
        x = int(match.group(3))
        lines[index] = f"{match.group(1)}{x + step} {match.group(4)}{match.group(5)}\n"
        print(f"moved {match.group(2)} from x {x} to {x + step} (one site of {step} units)")
        break
else:
    sys.exit(f"move_spare: no placed spare_*_inv_* cell in {source}")

open(target, "w").writelines(lines)
