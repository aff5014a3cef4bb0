#!/usr/bin/env python3
"""Spare cells of a placed or routed tss DEF: inventory, distances and connection checks.

usage: spare_report.py LAYOUT.def --clusters N [-o REPORT.txt] [--lef FILE]...
The LEF files default to SC_LEFS and MACRO_LEFS from the environment.
"""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

# cells of one cluster, by the kind in their names
CLUSTER = {
    "flop": "SDFHx1", "xor2": "XOR2x2", "buf": "BUFx2", "tielo": "TIELOx1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2": "NOR2x1", "inv_0": "INVx1", "inv_1": "INVx1", "tiehi": "TIEHIx1",
}
TAP_SPARES = {
    "spare_tck_flop_0": "DFFASRHQNx1", "spare_tck_flop_1": "DFFASRHQNx1",
    "spare_tck_inv": "INVx1", "spare_tck_tiehi": "TIEHIx1", "spare_tck_tielo": "TIELOx1",
}
KINDS = ["inv", "nand2", "nor2", "aoi22", "oai22", "xor2", "buf", "tiehi", "tielo", "flop"]
GATES = ["xor2", "buf", "aoi22", "oai22", "nand2_0", "nand2_1", "nor2", "inv_0", "inv_1"]
CONTROL = ("u_cmd_decoder.", "u_hazard_table.", "u_scheduler.", "u_residency.", "u_mbist.")
SUFFIX = "_ASAP7_75t_R"
# cells that a clock or scan signal passes through unchanged or inverted
PASSING = re.compile(r"(BUFx\d+f?|INVx\d+|CKINVDCx\d+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")


def read_lefs(paths):
    """Size, class and pin directions of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^SITE (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sites[name] = (float(width), float(height))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+)\s*\n.*?DIRECTION (\w+)", body, re.M | re.S)}
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                      kind.group(1).strip() if kind else "", pins)
    return macros, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"spare report: no {name} section, the DEF is incomplete")
    return match.group(1)


def core_area(text, units, sites):
    """Area (um2) of the rows' bounding box less the placement blockages in it."""
    boxes = []
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        if site not in sites:
            raise SystemExit(f"spare report: no LEF for site {site}")
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + int(count) * int(step) / units, y + sites[site][1]))
    if not boxes:
        raise SystemExit("spare report: the DEF has no rows")
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    area = (right - left) * (top - bottom)
    for corners in re.findall(r"^\s*- PLACEMENT [^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        x1, y1, x2, y2 = (int(value) / units for value in corners)
        overlap_x = min(x2, right) - max(x1, left)
        overlap_y = min(y2, top) - max(y1, bottom)
        if overlap_x > 0 and overlap_y > 0:
            area -= overlap_x * overlap_y
    return area


def read_def(path, sites):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise SystemExit(f"spare report: {path} has no END DESIGN, it is cut off")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not placed:
            raise SystemExit(f"spare report: component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(placed.group(1)) / units,
                                      int(placed.group(2)) / units, placed.group(3))
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section(text, "NETS"), re.M):
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        declared = int(re.search(rf"^{name} (\d+) ;", text, re.M).group(1))
        if declared != count:
            raise SystemExit(f"spare report: {name} declares {declared} entries and holds {count}")
    for net, connections in nets.items():
        for instance, _ in connections:
            if instance != "PIN" and instance not in components:
                raise SystemExit(f"spare report: net {net} connects {instance}, which is not a component")
    return components, nets, core_area(text, units, sites)


def nearest(points, targets, size=10.0):
    """Manhattan and Euclidean distance from each point to the nearest target."""
    bins = defaultdict(list)
    for x, y in targets:
        bins[(int(x // size), int(y // size))].append((x, y))
    manhattan, euclidean = [], []
    for x, y in points:
        column, row = int(x // size), int(y // size)
        best_manhattan = best_euclidean = math.inf
        ring = 0
        while (ring - 1) * size <= best_manhattan:
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for tx, ty in bins.get((column + dx, row + dy), ()):
                        ex, ey = abs(tx - x), abs(ty - y)
                        best_manhattan = min(best_manhattan, ex + ey)
                        best_euclidean = min(best_euclidean, math.hypot(ex, ey))
            ring += 1
        manhattan.append(best_manhattan)
        euclidean.append(best_euclidean)
    return manhattan, euclidean


def spread(values):
    ordered = sorted(values)
    p95 = ordered[math.ceil(0.95 * len(ordered)) - 1]
    return ordered[-1], p95, sum(ordered) / len(ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--clusters", type=int, required=True, help="clusters that the layout must hold")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files")
    parser.add_argument("-o", "--output", help="inventory and distances")
    arguments = parser.parse_args()

    lefs = arguments.lef or (os.environ.get("SC_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
    if not lefs:
        raise SystemExit("spare report: no LEF files, give --lef or set SC_LEFS and MACRO_LEFS")
    macros, sites = read_lefs(lefs)
    components, nets, core = read_def(arguments.layout, sites)
    missing_masters = {master for master, _, _, _ in components.values()} - macros.keys()
    if missing_masters:
        raise SystemExit(f"spare report: no LEF for {', '.join(sorted(missing_masters))}")

    # connections by pin
    pin_net = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[instance][pin] = net

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL  {message}")

    def master_of(instance):
        return components[instance][0]

    def direction(instance, pin):
        return macros[master_of(instance)][3].get(pin, "")

    def driver(net):
        """The instance and pin that drive a net, else PIN and the port's name."""
        connections = nets.get(net, [])
        for instance, pin in connections:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return instance, pin
        return next(((instance, pin) for instance, pin in connections if instance == "PIN"), None)

    def readers(net):
        return [(instance, pin) for instance, pin in nets.get(net, [])
                if instance == "PIN" or direction(instance, pin) == "INPUT"]

    def tree(port):
        """Nets reached from a port through buffers and inverters, never through clock gates."""
        reached = set()
        todo = [net for net, connections in nets.items() if ("PIN", port) in connections]
        while todo:
            net = todo.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in nets[net]:
                if instance != "PIN" and PASSING.match(master_of(instance)) and pin == "A":
                    output = pin_net[instance].get("Y")
                    if output:
                        todo.append(output)
        return reached

    def source(net):
        """The first cell or port behind a net that is not a buffer or inverter."""
        for _ in range(50):
            found = driver(net)
            if found is None or found[0] == "PIN" or not PASSING.match(master_of(found[0])):
                return found
            net = pin_net[found[0]].get("A")
            if net is None:
                return None
        return None

    def on_chain(found):
        """Whether a scan input comes from a scan_in port, a scan flop or a lockup latch."""
        if found is None:
            return False
        instance, pin = found
        if instance == "PIN":
            return pin.startswith("scan_in")
        return (re.match(r"SDF[HL]x", master_of(instance)) and pin == "QN") or \
            (re.match(r"DLLx", master_of(instance)) and pin == "Q")

    def tied(instance, pin, tie_master):
        net = pin_net[instance].get(pin)
        found = driver(net) if net else None
        return found is not None and found[0] != "PIN" and master_of(found[0]).startswith(tie_master)

    # inventory
    expected = dict((name, master + SUFFIX) for name, master in TAP_SPARES.items())
    for cluster in range(arguments.clusters):
        for kind, master in CLUSTER.items():
            expected[f"spare_{cluster}_{kind}"] = master + SUFFIX
    for name, master in sorted(expected.items()):
        if name not in components:
            fail(f"{name} ({master}) is missing")
        elif master_of(name) != master:
            fail(f"{name} is {master_of(name)}, not {master}")
    for name in sorted(components):
        if name.startswith("spare_") and name not in expected:
            fail(f"{name} is a spare cell that {arguments.clusters} clusters do not have")
    present = [name for name in expected if name in components and master_of(name) == expected[name]]

    # connections
    clock_tree = tree("clk")
    tck_tree = tree("tck")
    for cluster in range(arguments.clusters):
        prefix = f"spare_{cluster}_"
        for kind in GATES:
            name = prefix + kind
            if name not in present:
                continue
            for pin, pin_direction in macros[master_of(name)][3].items():
                if pin_direction == "INPUT" and not tied(name, pin, "TIELO"):
                    fail(f"{name} input {pin} is not tied low")
                if pin_direction == "OUTPUT" and len(nets.get(pin_net[name].get(pin), [])) > 1:
                    fail(f"{name} output {pin} is connected to net {pin_net[name][pin]}")
        name = prefix + "tiehi"
        if name in present and len(nets.get(pin_net[name].get("H"), [])) > 1:
            fail(f"{name} output H is connected to net {pin_net[name]['H']}")
        name = prefix + "flop"
        if name not in present:
            continue
        if not tied(name, "D", "TIELO"):
            fail(f"{name} D is not tied low")
        if pin_net[name].get("CLK") not in clock_tree:
            fail(f"{name} CLK is not on the clk tree")
        if source(pin_net[name].get("SE", "")) != ("PIN", "scan_en"):
            fail(f"{name} SE does not come from scan_en")
        chain = source(pin_net[name].get("SI", ""))
        if not on_chain(chain) or chain[0] == name:
            fail(f"{name} SI is not on a scan chain")
    for name in ("spare_tck_flop_0", "spare_tck_flop_1"):
        if name not in present:
            continue
        if pin_net[name].get("CLK") not in tck_tree:
            fail(f"{name} CLK is not on the tck tree")
        if not tied(name, "D", "TIELO"):
            fail(f"{name} D is not tied low")
        for pin in ("SETN", "RESETN"):
            if not tied(name, pin, "TIEHI"):
                fail(f"{name} {pin} is not tied high")
        if readers(pin_net[name].get("QN", "")):
            fail(f"{name} QN drives {readers(pin_net[name]['QN'])[0]}, so it is on a chain or in use")
    if "spare_tck_inv" in present:
        if not tied("spare_tck_inv", "A", "TIELO"):
            fail("spare_tck_inv input A is not tied low")
        if len(nets.get(pin_net["spare_tck_inv"].get("Y"), [])) > 1:
            fail("spare_tck_inv output Y is connected")

    # revision cells: each bit's two tie cells side by side, one of them driving
    for bit in range(4):
        high, low = f"u_tap.u_revision.u_rev{bit}_hi", f"u_tap.u_revision.u_rev{bit}_lo"
        if high not in components or low not in components:
            fail(f"revision bit {bit} has lost a tie cell")
            continue
        (_, high_x, high_y, _), (_, low_x, low_y, _) = components[high], components[low]
        left = high if high_x < low_x else low
        gap = abs(high_x - low_x) - macros[master_of(left)][0]
        if high_y != low_y or abs(gap) > 1e-6:
            fail(f"revision bit {bit}: {high} and {low} are not side by side")
        loaded = [name for name, pin in ((high, "H"), (low, "L")) if readers(pin_net[name].get(pin, ""))]
        if len(loaded) != 1:
            fail(f"revision bit {bit}: {len(loaded)} of its tie cells drive a load, not one")

    # centres in um
    def centre(name):
        master, x, y, orient = components[name]
        width, height = macros[master][0:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    spare_positions = defaultdict(list)
    for name in present:
        match = re.match(r"spare_\d+_([a-z0-9]+?)(_\d)?$", name)
        if match:
            spare_positions[match.group(1)].append(centre(name))
    control_cells, all_cells = [], []
    for name, (master, _, _, _) in components.items():
        if not macros[master][2].startswith("CORE") or name.startswith("spare_") \
                or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        all_cells.append(centre(name))
        if name.startswith(CONTROL):
            control_cells.append(centre(name))

    lines = ["# spare cells: name, master, centre x and y (um)"]
    for name in present:
        x, y = centre(name)
        lines.append(f"{name:22s} {master_of(name):26s} {x:8.3f} {y:8.3f}")
    counts = defaultdict(int)
    for name in present:
        counts[master_of(name)] += 1
    area = sum(macros[master][0] * macros[master][1] * number for master, number in counts.items())
    lines.append("\n# count by master")
    for master, number in counts.items():
        width, height = macros[master][0:2]
        lines.append(f"{master:26s} {number:4d} {number * width * height:8.3f} um2")
    lines.append(f"\narea {area:.2f} um2 in {len(present)} cells, {100 * area / core:.3f}% of the core area "
                 f"of {core:.1f} um2 (core less the keep-out)")
    lines.append("\n# distance (um) from every control cell, and from every standard cell, to the")
    lines.append("# nearest spare of each kind in the clusters; Manhattan is what a route sees")
    lines.append(f"{'kind':6s} {'from':8s} {'max':>7s} {'p95':>7s} {'mean':>7s}   {'max':>7s} {'p95':>7s} {'mean':>7s}")
    lines.append(f"{'':6s} {'':8s} {'Manhattan':>23s}   {'Euclidean':>23s}")
    worst = defaultdict(list)
    for kind in KINDS:
        if not spare_positions[kind]:
            continue
        for group, points in (("control", control_cells), ("all", all_cells)):
            manhattan, euclidean = nearest(points, spare_positions[kind])
            figures = spread(manhattan) + spread(euclidean)
            lines.append(f"{kind:6s} {group:8s} " + " ".join(f"{value:7.2f}" for value in figures[:3])
                         + "   " + " ".join(f"{value:7.2f}" for value in figures[3:]))
            worst[group].append(figures[:2])
    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write("\n".join(lines) + "\n")

    print(f"spare report: {len(present)} spare cells, {area:.1f} um2, in {arguments.layout}")
    for group, label in (("control", "control cells"), ("all", "all standard cells")):
        if worst[group]:
            largest = [figures[0] for figures in worst[group]]
            p95 = [figures[1] for figures in worst[group]]
            print(f"spare report: {label} to the nearest spare of each kind, Manhattan: largest "
                  f"{min(largest):.1f} to {max(largest):.1f} um, 95th percentile {min(p95):.1f} to {max(p95):.1f} um")
    if failures:
        print(f"spare check: {len(failures)} failed")
        sys.exit(1)
    print("spare check: all passed")


if __name__ == "__main__":
    main()
