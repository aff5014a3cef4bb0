#!/usr/bin/env python3
"""Puts the ECO nets' new wiring from the routed scratch DEF into the placed DEF.

usage: eco_splice.py --nets NETS --placed PLACED.def --routed SCRATCH.def [--start START.def] -o OUT.def
"""

import argparse
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def fail(message):
    sys.exit(f"eco_splice: {message}")


def section(lines, name):
    begin = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index(f"END {name}\n", begin)
    return begin + 1, end


def statements(lines, name):
    """Each statement of a DEF section by name: its first line, first line of wiring and end."""
    begin, end = section(lines, name)
    starts = [index for index in range(begin, end) if lines[index].lstrip().startswith("- ")]
    found = {}
    for first, after in zip(starts, starts[1:] + [end]):
        wiring = next((index for index in range(first, after) if lines[index].lstrip().startswith(WIRING)), after)
        for index in range(wiring + 1, after):
            if lines[index].lstrip().startswith("+ ") and not lines[index].lstrip().startswith(WIRING):
                fail(f"{lines[first].split()[1]} has an attribute after its wiring, which the splice does not handle")
        found[lines[first].split()[1]] = (first, wiring, after)
    return found


def wiring(lines, places, net):
    first, wiring_start, after = places[net]
    text = " ".join(line.strip() for line in lines[wiring_start:after])
    return re.sub(r"\s*;$", "", text)


def used_vias(text):
    return set(re.findall(r"\) ([A-Za-z][^\s();]*)", text)) - {"RECT", "MASK"}


def via_names(lines):
    begin, end = section(lines, "VIAS")
    return {line.split()[1] for line in lines[begin:end] if line.lstrip().startswith("- ")}


def differing(lines, places, other_lines, other_places):
    if places.keys() != other_places.keys():
        fail("the two DEFs have different nets")
    return sorted(net for net in places if wiring(lines, places, net) != wiring(other_lines, other_places, net))


parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True, help="file of the routed nets, one name a line")
parser.add_argument("--placed", required=True, help="placed DEF, without wiring on the routed nets")
parser.add_argument("--routed", required=True, help="scratch DEF of the ECO routing")
parser.add_argument("--start", help="DEF to compare with, such as the released layout")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

names = list(dict.fromkeys(open(arguments.nets).read().split()))
placed = open(arguments.placed).readlines()
routed = open(arguments.routed).readlines()
placed_nets = statements(placed, "NETS")
routed_nets = statements(routed, "NETS")
placed_vias = via_names(placed)
routed_vias = via_names(routed)

# new wiring
# Statements are replaced from the bottom up, so the line numbers above stay valid.
spliced = list(placed)
for net in sorted(names, key=lambda name: -placed_nets.get(name, (0,))[0]):
    if net not in placed_nets:
        fail(f"net {net} is not in {arguments.placed}")
    if net not in routed_nets or not wiring(routed, routed_nets, net):
        fail(f"net {net} has no wiring in {arguments.routed}")
    missing = (used_vias(wiring(routed, routed_nets, net)) & routed_vias) - placed_vias
    if missing:
        fail(f"net {net} uses vias that {arguments.placed} does not define: {' '.join(sorted(missing))}")
    first, wiring_start, after = placed_nets[net]
    header = spliced[first:wiring_start]
    header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
    if not header[-1].strip():
        header.pop()
    else:
        header[-1] += "\n"
    routed_first, routed_wiring, routed_after = routed_nets[net]
    spliced[first:after] = header + routed[routed_wiring:routed_after]

# checks
spliced_nets = statements(spliced, "NETS")
changed = differing(spliced, spliced_nets, placed, placed_nets)
print(f"nets whose wiring differs from the placed DEF: {len(changed)} of {len(names)} routed")
if set(changed) != set(names):
    fail(f"other nets changed or routed nets kept their wiring: {' '.join(sorted(set(changed) ^ set(names))[:20])}")
if arguments.start:
    # nets that the ECO added or removed count as changed
    start = open(arguments.start).readlines()
    start_nets = statements(start, "NETS")
    common = spliced_nets.keys() & start_nets.keys()
    changed = sorted(set(differing(spliced, {net: spliced_nets[net] for net in common},
                                   start, {net: start_nets[net] for net in common}))
                     | (spliced_nets.keys() ^ start_nets.keys()))
    print(f"nets added: {len(spliced_nets.keys() - start_nets.keys())}, "
          f"removed: {len(start_nets.keys() - spliced_nets.keys())}")
    print(f"nets whose wiring differs from {arguments.start}: {len(changed)}")
    for net in changed[:20]:
        print(f"  {net}")

open(arguments.output, "w").writelines(spliced)
