#!/usr/bin/env python3
"""Spare cells of a placed or routed tss DEF: inventory, distances and connection checks.

usage: spare_report.py LAYOUT.def --clusters N [--used LIST] [-o REPORT.txt] [--lef FILE]...
The LEF files default to SC_LEFS and MACRO_LEFS from the environment. LIST
names the spares that a change has used, one per line with its role.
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


def read_ports(text, units):
    """Direction and placed point (um) of every port."""
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+([^;]*);", section(text, "PINS"), re.M):
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(2))
        ports[match.group(1)] = (direction.group(1) if direction else "",
                                 (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None)
    declared = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    if declared != len(ports):
        raise SystemExit(f"spare report: PINS declares {declared} entries and holds {len(ports)}")
    return ports


def read_used(path):
    """Line number, name and role of each entry in a used-spares list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"spare report: cannot read the used list: {error}")
    entries = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split(None, 1)
        if fields:
            entries.append((number, fields[0], fields[1].strip() if len(fields) > 1 else ""))
    return entries


def read_def(path, sites, with_ports=False):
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
    ports = read_ports(text, units) if with_ports else {}
    return components, nets, ports, core_area(text, units, sites)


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


def distance_table(positions, control_cells, all_cells, none_left=False):
    """Rows of the distance table, and the largest and 95th percentile figures by group."""
    rows = [f"{'kind':6s} {'from':8s} {'max':>7s} {'p95':>7s} {'mean':>7s}   {'max':>7s} {'p95':>7s} {'mean':>7s}",
            f"{'':6s} {'':8s} {'Manhattan':>23s}   {'Euclidean':>23s}"]
    worst = defaultdict(list)
    for kind in KINDS:
        if not positions[kind]:
            if none_left:
                rows.append(f"{kind:6s} none left")
            continue
        for group, points in (("control", control_cells), ("all", all_cells)):
            manhattan, euclidean = nearest(points, positions[kind])
            figures = spread(manhattan) + spread(euclidean)
            rows.append(f"{kind:6s} {group:8s} " + " ".join(f"{value:7.2f}" for value in figures[:3])
                        + "   " + " ".join(f"{value:7.2f}" for value in figures[3:]))
            worst[group].append(figures[:2])
    return rows, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--clusters", type=int, required=True, help="clusters that the layout must hold")
    parser.add_argument("--used", help="spares that a change has used, one per line with its role")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files")
    parser.add_argument("-o", "--output", help="inventory and distances")
    arguments = parser.parse_args()

    lefs = arguments.lef or (os.environ.get("SC_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
    if not lefs:
        raise SystemExit("spare report: no LEF files, give --lef or set SC_LEFS and MACRO_LEFS")
    macros, sites = read_lefs(lefs)
    entries = read_used(arguments.used) if arguments.used else None
    components, nets, ports, core = read_def(arguments.layout, sites, with_ports=entries is not None)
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

    # used list
    used = {}
    listed_on = {}
    for number, name, role in entries or ():
        if name not in expected:
            fail(f"{name} is on line {number} of {arguments.used}, but it is not a spare cell")
        elif name in used:
            fail(f"{name} is listed twice in {arguments.used}, on lines {listed_on[name]} and {number}")
        elif not role:
            fail(f"{name} has no role on line {number} of {arguments.used}")
        else:
            used[name] = role
            listed_on[name] = number
    if entries is not None and not entries:
        fail(f"{arguments.used} lists no spare cell")
    unlisted = " (not in the used list)" if entries is not None else ""

    # Ports and the drivers and loads by direction matter only to a used list.
    def port_direction(port):
        return ports[port][0] if port in ports else ""

    def drivers(net):
        return [(instance, pin) for instance, pin in nets.get(net, [])
                if (instance == "PIN" and port_direction(pin) == "INPUT")
                or (instance != "PIN" and direction(instance, pin) == "OUTPUT")]

    def loads(net):
        return [(instance, pin) for instance, pin in nets.get(net, [])
                if (instance == "PIN" and port_direction(pin) == "OUTPUT")
                or (instance != "PIN" and direction(instance, pin) == "INPUT")]

    def is_tie(instance):
        return instance != "PIN" and re.match(r"TIE(HI|LO)x", master_of(instance)) is not None

    def scan_link(instance, pin, depth=0):
        """Whether a load carries a chain on, through hold buffers and the scan-out gate."""
        if instance == "PIN":
            return pin.startswith("scan_out")
        master = master_of(instance)
        if (re.match(r"SDF[HL]x", master) and pin == "SI") or (re.match(r"DLLx", master) and pin == "D"):
            return True
        if depth < 50 and pin == "A" and (PASSING.match(master) or instance.startswith("scan_out_gate_")):
            following = loads(pin_net[instance].get("Y", ""))
            return bool(following) and all(scan_link(*load, depth + 1) for load in following)
        return False

    def input_source(name, pin):
        """The one driver of a used spare's input, or None after a failure."""
        net = pin_net[name].get(pin)
        found = drivers(net) if net else []
        if not found:
            fail(f"{name} input {pin} is open")
            return None
        if len(found) > 1:
            fail(f"{name} input {pin} has {len(found)} drivers on net {net}")
            return None
        return found[0]

    def output_loads(name, pin):
        """The loads of a used spare's output, after its net is found to have no other driver."""
        net = pin_net[name].get(pin)
        if not net:
            return []
        for other in drivers(net):
            if other != (name, pin):
                fail(f"{name} output {pin} shares net {net} with the driver {' '.join(other)}")
        return loads(net)

    def check_used_gate(name):
        signals = 0
        for pin, pin_direction in macros[master_of(name)][3].items():
            if pin_direction == "INPUT":
                found = input_source(name, pin)
                if found and not is_tie(found[0]):
                    signals += 1
            elif pin_direction == "OUTPUT" and not output_loads(name, pin):
                fail(f"{name} is listed as used, but its output {pin} drives no load")
        if not signals:
            fail(f"{name} is listed as used, but every input is still tied")

    def check_used_data(name):
        found = input_source(name, "D")
        if found is not None and is_tie(found[0]):
            fail(f"{name} is listed as used, but its D is still tied")

    # connections
    clock_tree = tree("clk")
    tck_tree = tree("tck")
    for cluster in range(arguments.clusters):
        prefix = f"spare_{cluster}_"
        for kind in GATES:
            name = prefix + kind
            if name not in present:
                continue
            if name in used:
                check_used_gate(name)
                continue
            for pin, pin_direction in macros[master_of(name)][3].items():
                if pin_direction == "INPUT" and not tied(name, pin, "TIELO"):
                    fail(f"{name} input {pin} is not tied low{unlisted}")
                if pin_direction == "OUTPUT" and len(nets.get(pin_net[name].get(pin), [])) > 1:
                    fail(f"{name} output {pin} is connected to net {pin_net[name][pin]}{unlisted}")
        name = prefix + "tiehi"
        if name in used and name in present:
            if not output_loads(name, "H"):
                fail(f"{name} is listed as used, but it drives no load")
        elif name in present and len(nets.get(pin_net[name].get("H"), [])) > 1:
            fail(f"{name} output H is connected to net {pin_net[name]['H']}{unlisted}")
        name = prefix + "flop"
        if name not in present:
            continue
        if name in used:
            check_used_data(name)
        elif not tied(name, "D", "TIELO"):
            fail(f"{name} D is not tied low{unlisted}")
        if pin_net[name].get("CLK") not in clock_tree:
            fail(f"{name} CLK is not on the clk tree")
        if source(pin_net[name].get("SE", "")) != ("PIN", "scan_en"):
            fail(f"{name} SE does not come from scan_en")
        chain = source(pin_net[name].get("SI", ""))
        if not on_chain(chain) or chain[0] == name:
            fail(f"{name} SI is not on a scan chain")
        if entries is not None and name not in used:
            for load in loads(pin_net[name].get("QN", "")):
                if not scan_link(*load):
                    fail(f"{name} QN drives {' '.join(load)}, which is not a scan input{unlisted}")
    for name in ("spare_tck_flop_0", "spare_tck_flop_1"):
        if name not in present:
            continue
        if pin_net[name].get("CLK") not in tck_tree:
            fail(f"{name} CLK is not on the tck tree")
        if name in used:
            check_used_data(name)
            for pin in ("SETN", "RESETN"):
                input_source(name, pin)
            if not output_loads(name, "QN"):
                fail(f"{name} is listed as used, but its QN drives no load")
            continue
        if not tied(name, "D", "TIELO"):
            fail(f"{name} D is not tied low{unlisted}")
        for pin in ("SETN", "RESETN"):
            if not tied(name, pin, "TIEHI"):
                fail(f"{name} {pin} is not tied high{unlisted}")
        if readers(pin_net[name].get("QN", "")):
            fail(f"{name} QN drives {readers(pin_net[name]['QN'])[0]}, so it is on a chain or in use{unlisted}")
    if "spare_tck_inv" in used and "spare_tck_inv" in present:
        check_used_gate("spare_tck_inv")
    elif "spare_tck_inv" in present:
        if not tied("spare_tck_inv", "A", "TIELO"):
            fail(f"spare_tck_inv input A is not tied low{unlisted}")
        if len(nets.get(pin_net["spare_tck_inv"].get("Y"), [])) > 1:
            fail(f"spare_tck_inv output Y is connected{unlisted}")

    # Every tie spare except a cluster's tie-high (checked above) drives spare
    # inputs alone until a change uses it.
    def outside(net):
        return [load for load in loads(net) if load[0] not in expected]

    if entries is not None:
        for name in present:
            if not re.search(r"_tie(lo|hi)$", name) or re.match(r"spare_\d+_tiehi$", name):
                continue
            pin = "L" if name.endswith("lo") else "H"
            if name in used:
                if not outside(pin_net[name].get(pin, "")):
                    fail(f"{name} is listed as used, but it drives no load outside the spare cells")
            else:
                for load in outside(pin_net[name].get(pin, "")):
                    fail(f"{name} drives {' '.join(load)}, outside the spare cells{unlisted}")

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

    def kind_of(name):
        match = re.match(r"spare_\d+_([a-z0-9]+?)(_\d)?$", name)
        return match.group(1) if match else None

    spare_positions = defaultdict(list)
    for name in present:
        if kind_of(name):
            spare_positions[kind_of(name)].append(centre(name))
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
    rows, worst = distance_table(spare_positions, control_cells, all_cells)
    lines += rows

    # used spares: the far ends of their new connections, and what is left
    if entries is not None:
        def place(instance, pin):
            if instance != "PIN":
                return centre(instance)
            if ports.get(pin, ("", None))[1] is None:
                fail(f"port {pin} has no placement, so its distance is not measured")
                return None
            return ports[pin][1]

        def far_ends(name):
            """Drivers of inputs off their ties, and loads but chain links and the spare inputs a tie always held."""
            held = is_tie(name) and not re.match(r"spare_\d+_tiehi$", name)
            ends = []
            for pin, pin_direction in macros[master_of(name)][3].items():
                net = pin_net[name].get(pin)
                if not net or pin in ("CLK", "SE", "SI"):
                    continue
                if pin_direction == "INPUT":
                    ends += [(pin, net, "from", end) for end in drivers(net) if not is_tie(end[0])]
                elif pin_direction == "OUTPUT":
                    ends += [(pin, net, "to", end) for end in loads(net)
                             if not (pin == "QN" and scan_link(*end)) and not (held and end[0] in expected)]
            return ends

        summary, details, largest = [], [], None
        for name, role in used.items():
            if name not in present:
                continue
            x, y = centre(name)
            reach = []
            for pin, net, way, end in far_ends(name):
                point = place(*end)
                if point is None:
                    continue
                distance = abs(point[0] - x) + abs(point[1] - y)
                reach.append(distance)
                details.append(f"{name:22s} {pin:4s} {net:28s} {way:4s} {' '.join(end):44s} {distance:7.2f}")
                if largest is None or distance > largest[0]:
                    largest = (distance, name, pin, " ".join(end))
            summary.append(f"{name:22s} {master_of(name):26s} {len(reach):5d} {max(reach, default=0):8.2f}  {role}")
        lines.append(f"\n# used spares from {arguments.used}: name, master, connections, largest distance (um), role")
        lines += summary
        lines.append("\n# their connections: pin, net, the driver or load at the other end, and the")
        lines.append("# Manhattan distance (um) from the spare's centre to that cell's centre or port")
        lines += details

        unused_positions = defaultdict(list)
        for name in present:
            if name not in used and kind_of(name):
                unused_positions[kind_of(name)].append(centre(name))
        lines.append("\n# remaining spares by kind (tck: the TAP spares)")
        lines.append(f"{'kind':6s} {'spares':>6s} {'used':>6s} {'unused':>6s}")
        for kind in KINDS + ["tck"]:
            names = [name for name in present if (kind_of(name) or "tck") == kind]
            number = sum(name in used for name in names)
            lines.append(f"{kind:6s} {len(names):6d} {number:6d} {len(names) - number:6d}")
        lines.append("\n# distance (um) from every control cell, and from every standard cell, to the")
        lines.append("# nearest unused spare of each kind in the clusters")
        rows, remaining = distance_table(unused_positions, control_cells, all_cells, none_left=True)
        lines += rows

    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write("\n".join(lines) + "\n")

    print(f"spare report: {len(present)} spare cells, {area:.1f} um2, in {arguments.layout}")
    tables = [("spare", worst)]
    if entries is not None:
        if largest:
            print(f"spare report: {len(used)} used spares, the farthest connection {largest[0]:.1f} um "
                  f"({largest[1]} {largest[2]} to {largest[3]})")
        tables.append(("unused spare", remaining))
    for spare_label, figures_by_group in tables:
        for group, label in (("control", "control cells"), ("all", "all standard cells")):
            if figures_by_group[group]:
                maxima = [figures[0] for figures in figures_by_group[group]]
                p95 = [figures[1] for figures in figures_by_group[group]]
                print(f"spare report: {label} to the nearest {spare_label} of each kind, Manhattan: largest "
                      f"{min(maxima):.1f} to {max(maxima):.1f} um, 95th percentile {min(p95):.1f} to {max(p95):.1f} um")
    if failures:
        print(f"spare check: {len(failures)} failed")
        sys.exit(1)
    print("spare check: all passed")


if __name__ == "__main__":
    main()
