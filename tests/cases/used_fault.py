#!/usr/bin/env python3
"""Copy a used-spares list with one fault, and print the failure that the spare check must give.

usage: used_fault.py USED.txt BAD.txt FAULT
FAULT is one of left_out, still_tied, not_spare, twice.
"""
import re
import sys

GATES = ["xor2", "buf", "aoi22", "oai22", "nand2_0", "nand2_1", "nor2", "inv_0", "inv_1"]

FAULTS = ("left_out", "still_tied", "not_spare", "twice")
if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit(__doc__)
good, bad, fault = sys.argv[1:]
lines = open(good).read().splitlines()
entries = [index for index, line in enumerate(lines) if line.split("#", 1)[0].strip()]
if not entries:
    sys.exit(f"used fault: {good} lists no spare")
first = lines[entries[0]].split()[0]
listed = {lines[index].split()[0] for index in entries}

# The first listed spare is left out, so its connections must fail as those of an unused spare.
if fault == "left_out":
    del lines[entries[0]]
    expect = rf"{re.escape(first)} "

# The first gate that the list does not name is listed, but it is still tied.
elif fault == "still_tied":
    name = next(f"spare_{cluster}_{kind}" for cluster in range(1000) for kind in GATES
                if f"spare_{cluster}_{kind}" not in listed)
    lines.append(f"{name}  listed but never connected")
    expect = rf"{re.escape(name)} is listed as used, but"

elif fault == "not_spare":
    lines.append("u_tap.u_revision.u_rev0_hi  a revision cell, which is no spare")
    expect = r"u_tap\.u_revision\.u_rev0_hi is on line [0-9]+ of [^ ]+, but it is not a spare cell"

else:
    lines.append(lines[entries[0]])
    expect = rf"{re.escape(first)} is listed twice"

open(bad, "w").write("\n".join(lines) + "\n")
print(f"expect: {expect}")
