#!/usr/bin/env python3
"""Copy a tss netlist with one scan chain broken.

usage: break_chain.py NETLIST.v BROKEN.v [CHAIN] [POSITION]
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 5
position = int(sys.argv[4]) if len(sys.argv) > 4 else 300
if position < 1:
    sys.exit("the position must leave a flop before it")

text = open(source).read()

# cell instances with their pin connections, as written in the file
statements = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", match.group(3))}
    statements.append((match.group(1), match.group(2).strip(), pins, match.span(3)))

readers = {}
for index, (cell, name, pins, _) in enumerate(statements):
    for pin, net in pins.items():
        readers.setdefault(net, []).append((index, pin))


def next_flop(net, depth=0):
    """The scan flop whose SI the net reaches through lockup latches, buffers and inverters."""
    for index, pin in readers.get(net, []):
        cell, name, pins, _ = statements[index]
        if pin == "SI" and cell.startswith("SDFH"):
            return index
    for index, pin in readers.get(net, []):
        cell, name, pins, _ = statements[index]
        # Repair may put buffers or a pair of inverters on a QN net that also
        # feeds the next SI, so both are followed.
        passes = (cell.startswith("DLL") and "scan_lockup" in name and pin == "D") or \
                 (re.match(r"(BUFx|HB\d|INVx)", cell) and pin == "A")
        if passes and depth < 6:
            found = next_flop(pins.get("Q", pins.get("Y")), depth + 1)
            if found is not None:
                return found
    return None


# walk the chain from its scan_in to the flop at the position
order = []
net = f"scan_in[{chain}]"
while len(order) <= position:
    index = next_flop(net)
    if index is None:
        sys.exit(f"chain {chain} ends after {len(order)} flops, before position {position}")
    order.append(index)
    net = statements[index][2]["QN"]

# The flop at the position takes the scan input of the flop before it, so the
# chain loses one flop and its polarity turns over.
victim = statements[order[position]]
previous = statements[order[position - 1]]
start, end = victim[3]
connections = text[start:end]
pattern = re.compile(r"\.SI\(\s*" + re.escape(victim[2]["SI"]) + r"\s*\)")
if len(pattern.findall(connections)) != 1:
    sys.exit(f"cannot find the SI connection of {victim[1]}")
connections = pattern.sub(lambda _: f".SI({previous[2]['SI']} )", connections)
open(target, "w").write(text[:start] + connections + text[end:])
print(f"chain {chain}: SI of {victim[1]} (flop {position}) moved from {victim[2]['SI']} "
      f"to {previous[2]['SI']}, the scan input of {previous[1]}")
