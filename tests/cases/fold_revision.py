#!/usr/bin/env python3
"""Fold the revision cells' nets to constants at their loads, as synthesis
would without the revision cells, for the revision check's fault case.

usage: fold_revision.py NETLIST.v OUT.v
"""
import re
import sys

text = open(sys.argv[1]).read()
folded = 0
for match in re.finditer(r"(TIEHI|TIELO)x1_ASAP7_75t_R\s+\\u_tap\.u_revision\.u_rev\d_(hi|lo)\s*\(\s*\.[HL]\(([^()]+?)\s*\)", text):
    net = match.group(3).strip()
    constant = "1'b1" if match.group(1) == "TIEHI" else "1'b0"
    # every pin on the net but the tie's own output
    pattern = re.compile(r"(\.(?![HL]\()\w+\()\s*" + re.escape(net) + r"\s*\)")
    text, count = pattern.subn(lambda pin: f"{pin.group(1)}{constant})", text)
    folded += count
if folded == 0:
    sys.exit("fold_revision: no revision net has a load to fold")
open(sys.argv[2], "w").write(text)
print(f"fold_revision: {folded} pins tied to constants")
