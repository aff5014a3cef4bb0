#!/usr/bin/env python3
"""Check that a tss netlist captures the IDCODE version field from the revision cells.

usage: check_revision.py NETLIST.v CELL_MODEL.v... --version N
"""
import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trace_chains import read_directions, read_netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")
DEPTH = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--version", type=int, required=True)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.models)
    _, aliases, instances = read_netlist(arguments.netlist)
    for left, right in aliases:
        if "u_revision" in left or "u_revision" in right:
            print(f"FAIL  revision net joined by an assign ({left} = {right})")
            return 1

    # loads of each net
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads.setdefault(net, []).append((name, pin))

    failed = False
    for bit in range(4):
        field_bit = 28 + bit
        wanted = (arguments.version >> bit) & 1
        cells = {}
        for level in ("hi", "lo"):
            name = f"u_tap.u_revision.u_rev{bit}_{level}"
            if name not in instances:
                print(f"FAIL  bit {field_bit}: revision cell {name} is missing")
                failed = True
                continue
            master, pins = instances[name]
            net = pins.get("H" if level == "hi" else "L")
            cells[level] = (name, master, net, loads.get(net, []) if net else [])
        if len(cells) != 2:
            continue

        drive = "hi" if wanted else "lo"
        spare = "lo" if wanted else "hi"
        name, master, net, fanout = cells[drive]
        if cells[spare][3]:
            print(f"FAIL  bit {field_bit}: {cells[spare][0]} drives {len(cells[spare][3])} loads, "
                  f"but version {arguments.version} takes the bit from {name}")
            failed = True
        if not fanout:
            print(f"FAIL  bit {field_bit}: {name} drives no load, so the bit is a constant or comes from elsewhere")
            failed = True
            continue

        # forward through logic to the capture register's D pin
        target = f"u_tap.dr_shift_q[{field_bit}]"
        queue = deque((load, 1) for load in fanout)
        seen = set()
        reached = None
        while queue:
            (instance, pin), depth = queue.popleft()
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            cell = instances[instance][0]
            if instance.startswith(target) and pin == "D":
                reached = depth
                break
            if cell.startswith(SEQUENTIAL) or depth >= DEPTH:
                continue
            for out_pin in outputs.get(cell, ()):
                out_net = instances[instance][1].get(out_pin)
                for load in loads.get(out_net, []):
                    queue.append((load, depth + 1))
        if reached is None:
            print(f"FAIL  bit {field_bit}: {name} ({net}) does not reach {target} D within {DEPTH} cells")
            failed = True
        else:
            print(f"PASS  bit {field_bit}: {name} drives {net} into {target} D through {reached - 1} gates, "
                  f"{cells[spare][0]} beside it unloaded")

    if failed:
        print(f"FAIL  revision field of {arguments.netlist}")
        return 1
    print(f"PASS  revision field reads version {arguments.version} from the revision cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
