#!/usr/bin/env python3
"""Maps a metal-only patch onto the spare cells of a routed layout.

usage: eco_spares.py PATCH LAYOUT.def --clusters N -o EDITS [--used USED] [--map MAP]
       [--nets NETS] [--report REPORT]

The patch names gates in the spare cells' functions, spare flops, load pins
that move to patch nets, and ports that a spare buffer drives. Each patch cell
is given the unused spare of its function nearest to the pins it joins, in a
few rounds, so that cells that only join other patch cells follow them. The
step stops with the reason when no spare of a function is within reach.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import read_def, read_lefs  # noqa: E402

# spare kinds by function, and the pins of each in the patch's order
FUNCTIONS = {
    "inv": (["inv_0", "inv_1"], ["A"], "Y"),
    "nand2": (["nand2_0", "nand2_1"], ["A", "B"], "Y"),
    "nor2": (["nor2"], ["A", "B"], "Y"),
    "aoi22": (["aoi22"], ["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["oai22"], ["A1", "A2", "B1", "B2"], "Y"),
    "xor2": (["xor2"], ["A", "B"], "Y"),
    "buf": (["buf"], ["A"], "Y"),
}
ROUNDS = 4


def fail(message):
    sys.exit(f"eco spares: STOP, {message}")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\", "")


class Patch:
    def __init__(self, path):
        self.reach = None
        self.gates = []      # name, function, output, inputs
        self.flops = []      # name, register, d net, qn net
        self.moves = []      # instance, pin, net
        self.ports = []      # port, input net
        self.near = {}       # cell, ports it must lie near
        for number, line in enumerate(open(path), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "reach" and len(fields) == 2:
                self.reach = float(fields[1])
            elif kind == "gate" and len(fields) >= 5 and fields[2] in FUNCTIONS:
                name, function, output, inputs = fields[1], fields[2], fields[3], fields[4:]
                if len(inputs) != len(FUNCTIONS[function][1]):
                    fail(f"{path}:{number}: {function} takes {len(FUNCTIONS[function][1])} inputs")
                self.gates.append((name, function, output, inputs))
            elif kind == "flop" and len(fields) == 5:
                self.flops.append(tuple(fields[1:]))
            elif kind == "move" and len(fields) == 4:
                self.moves.append(tuple(fields[1:]))
            elif kind == "port" and len(fields) == 3:
                self.ports.append(tuple(fields[1:]))
            elif kind == "near" and len(fields) >= 3:
                self.near[fields[1]] = fields[2:]
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
        if self.reach is None:
            fail(f"{path} sets no reach")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("layout")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("-o", "--output", required=True, help="edits for the layout step")
    parser.add_argument("--used", help="used spares, for the spare check")
    parser.add_argument("--map", help="spare flops and the registers they take")
    parser.add_argument("--nets", help="nets whose connections change")
    parser.add_argument("--report", help="assignment with distances")
    arguments = parser.parse_args()

    patch = Patch(arguments.patch)
    lefs = arguments.lef or (os.environ.get("SC_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split())
    macros, sites = read_lefs(lefs)
    components, nets, ports, _ = read_def(arguments.layout, sites, with_ports=True)
    pin_net = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[instance][pin] = net

    def centre(instance):
        master, x, y, orient = components[instance]
        width, height = macros[master][0:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def is_tie(instance):
        return components[instance][0].startswith(("TIELO", "TIEHI"))

    # unused spares by function
    free = defaultdict(list)
    for cluster in range(arguments.clusters):
        for function, (kinds, inputs, output) in FUNCTIONS.items():
            for kind in kinds:
                name = f"spare_{cluster}_{kind}"
                if name not in components:
                    fail(f"{name} is not in {arguments.layout}")
                connected = [pin_net[name].get(pin) for pin in inputs]
                tie_only = all(net and all(is_tie(i) or i == name or i.startswith("spare_")
                                           for i, _ in nets[net]) for net in connected)
                if tie_only and len(nets.get(pin_net[name].get(output), [])) <= 1:
                    free[function].append(name)
        name = f"spare_{cluster}_flop"
        if name in components and all(is_tie(i) or i.startswith("spare_") for i, _ in nets[pin_net[name]["D"]]):
            free["flop"].append(name)

    # nets of the patch, and where their fixed pins lie
    patch_nets = {}
    for name, function, output, inputs in patch.gates:
        if output in patch_nets:
            fail(f"patch net {output} has two drivers")
        patch_nets[output] = ("gate", name)
    for name, register, d_net, qn_net in patch.flops:
        patch_nets[qn_net] = ("flop", name)
    def known(net):
        return net in patch_nets or escape(net) in nets or net in nets or net == "LOW"
    for name, function, output, inputs in patch.gates:
        for net in inputs:
            if not known(net):
                fail(f"gate {name} reads {net}, which is neither a patch net nor a net of the layout")
    for name, register, d_net, qn_net in patch.flops:
        if d_net not in patch_nets:
            fail(f"flop {name} D reads {d_net}, which no patch gate drives")
    for instance, pin, net in patch.moves:
        if escape(instance) not in components and instance not in components:
            fail(f"moved pin {instance}/{pin}: no such instance")
        if not known(net) or net == "LOW":
            fail(f"moved pin {instance}/{pin} goes to {net}, which is neither a patch net nor a net of the layout")
    for port, net in patch.ports:
        if port not in ports:
            fail(f"port {port} is not in the layout")
    for name, near in patch.near.items():
        if name not in [g[0] for g in patch.gates] + [f[0] for f in patch.flops]:
            fail(f"near names {name}, which is no cell of the patch")
        for port in near:
            if port not in ports:
                fail(f"{name} must lie near port {port}, which is not in the layout")
        if net not in patch_nets:
            fail(f"port {port} reads {net}, which no patch cell drives")

    def def_net(net):
        return escape(net) if escape(net) in nets else net

    def fixed_points(net):
        """Pins of a layout net that stay where they are."""
        if net in patch_nets or net == "LOW":
            return []
        points = []
        for instance, pin in nets[def_net(net)]:
            if instance == "PIN":
                points.append(ports[pin][1])
            else:
                points.append(centre(instance))
        return points

    # cells of the patch, each with the nets it joins and its fixed anchors
    cells = {}
    for name, function, output, inputs in patch.gates:
        cells[name] = {"function": function, "nets": [n for n in inputs if n != "LOW"] + [output]}
    for name, register, d_net, qn_net in patch.flops:
        cells[name] = {"function": "flop", "nets": [d_net, qn_net]}
    for port, net in patch.ports:
        cells[f"port_{port}"] = {"function": "buf", "nets": [net], "port": port}
    moved_to = defaultdict(list)
    for instance, pin, net in patch.moves:
        if net not in patch_nets:
            continue
        moved_to[net].append(centre(escape(instance) if escape(instance) in components else instance))
    for name, cell in cells.items():
        anchors = []
        for net in cell["nets"]:
            anchors += fixed_points(net) + moved_to.get(net, [])
        if "port" in cell:
            anchors.append(ports[cell["port"]][1])
            anchors.append(ports[cell["port"]][1])
        for port in patch.near.get(name, []):
            anchors += [ports[port][1]] * 4
        cell["anchors"] = anchors

    # placement on spares in rounds
    members = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["nets"]:
            members[net].append(name)
    place = {}
    for round_number in range(ROUNDS):
        targets = {}
        for name, cell in cells.items():
            points = list(cell["anchors"])
            for net in cell["nets"]:
                points += [place[other] for other in members[net] if other != name and other in place]
            if not points:
                points = [p for c in cells.values() for p in c["anchors"]]
            targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        order = sorted(cells, key=lambda name: (-len(cells[name]["anchors"]), name))
        taken = set()
        assignment = {}
        for name in order:
            function = cells[name]["function"]
            x, y = targets[name]
            options = [(abs(centre(s)[0] - x) + abs(centre(s)[1] - y), s) for s in free[function] if s not in taken]
            if not options:
                fail(f"no unused spare {function} is left for {name}")
            distance, spare = min(options)
            if distance > patch.reach:
                within = sum(1 for s in free[function]
                             if abs(centre(s)[0] - x) + abs(centre(s)[1] - y) <= patch.reach)
                fail(f"no unused spare {function} within {patch.reach:.0f} um of {name}'s pins at "
                     f"({x:.1f}, {y:.1f}): the nearest free one is {distance:.1f} um away, and "
                     f"{within} spare {function} cells lie within reach, all taken")
            taken.add(spare)
            assignment[name] = (spare, distance)
        place = {name: centre(spare) for name, (spare, _) in assignment.items()}

    # the flops' output nets are the spare flops' own QN nets
    rename = {}
    for name, register, d_net, qn_net in patch.flops:
        spare = assignment[name][0]
        rename[qn_net] = unescape(pin_net[spare]["QN"])

    def real(net):
        return rename.get(net, net)

    # edits: disconnect pins from their old nets, connect them to new ones
    edits, changed = [], set()
    new_nets = sorted(set(real(net) for net in patch_nets) - set(rename.values()))
    for net in new_nets:
        edits.append(f"create {net}")
        changed.add(net)

    def connect(instance, pin, net):
        old = pin_net[instance].get(pin)
        if old:
            changed.add(unescape(old))
        edits.append(f"connect {unescape(instance)} {pin} {net}")
        changed.add(net)

    for name, function, output, inputs in patch.gates:
        spare = assignment[name][0]
        pins = FUNCTIONS[function][1]
        for pin, net in zip(pins, inputs):
            if net != "LOW":
                connect(spare, pin, real(net) if net in patch_nets else unescape(def_net(net)))
        connect(spare, FUNCTIONS[function][2], real(output))
    for name, register, d_net, qn_net in patch.flops:
        spare = assignment[name][0]
        connect(spare, "D", real(d_net))
        changed.add(real(qn_net))
    for instance, pin, net in patch.moves:
        instance = escape(instance) if escape(instance) in components else instance
        connect(instance, pin, real(net) if net in patch_nets else unescape(def_net(net)))
    for port, net in patch.ports:
        spare = assignment[f"port_{port}"][0]
        port_net = [n for n, connections in nets.items() if ("PIN", port) in connections][0]
        for instance, pin in nets[port_net]:
            if instance != "PIN":
                edits.append(f"disconnect {unescape(instance)} {pin}")
        connect(spare, "A", real(net))
        connect(spare, "Y", unescape(port_net))

    with open(arguments.output, "w") as file:
        file.write("\n".join(edits) + "\n")
    if arguments.nets:
        with open(arguments.nets, "w") as file:
            file.write("\n".join(sorted(changed)) + "\n")
    roles = {}
    for name, function, output, inputs in patch.gates:
        roles[name] = f"{function} {name} drives {real(output)}"
    for name, register, d_net, qn_net in patch.flops:
        roles[name] = f"flop {register} (was {name})"
    for port, net in patch.ports:
        roles[f"port_{port}"] = f"port buffer of {port}"
    if arguments.used:
        with open(arguments.used, "w") as file:
            for name in sorted(assignment, key=lambda n: assignment[n][0]):
                file.write(f"{unescape(assignment[name][0]):22s} {roles[name]}\n")
    if arguments.map:
        with open(arguments.map, "w") as file:
            for name, register, d_net, qn_net in patch.flops:
                file.write(f"{unescape(assignment[name][0])} {register}\n")
    lines = [f"# patch cell, spare, distance (um, Manhattan) from the centre of the pins it joins"]
    for name in sorted(assignment):
        spare, distance = assignment[name]
        lines.append(f"{name:24s} {unescape(spare):22s} {distance:6.1f}")
    lines.append(f"patch: {len(patch.gates)} gates, {len(patch.flops)} flops, {len(patch.ports)} port buffers, "
                 f"{len(patch.moves)} moved pins; {len(edits)} edits, {len(changed)} nets change, "
                 f"largest distance {max(d for _, d in assignment.values()):.1f} um")
    report = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
