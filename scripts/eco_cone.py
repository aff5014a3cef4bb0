"""Edit list of a functional ECO: the fan-in cones of the changed registers,
from the resynthesized netlist into the routed layout.

Registers keep their names across synthesis runs, gates and nets do not. Each
gate of a cone is matched to a layout gate of the same function on the same
inputs, buffers looked through, and copied only where none exists. Gates whose
outputs are left without loads are swept.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
BUFFER_CLASSES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TIE_CLASSES = {"TIEHI", "TIELO"}
KEPT_CLASSES = {"TAPCELL", "FILLER", "FILLERxp5", "DECAP"}


def cell_class(master):
    match = re.match(r"(.*?)x(p?\d+)", master)
    return match.group(1) if match else master.split("_")[0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram"))


def base_name(name):
    return name.split("$")[0]


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.location = {}
        self.net_pins = {}
        self.ports = set()

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        self.net_pins.setdefault(net, []).append((inst, pin))

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.net_pins.get(net, []) if i == "PIN" or p not in OUTPUT_PINS]

    def by_base(self):
        table = {}
        for inst, master in self.masters.items():
            if is_register(master):
                table.setdefault(base_name(inst), []).append(inst)
        return table


def read_verilog(path):
    design = Design()
    text = open(path).read()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            design.ports.add(name.strip())
    for master, inst, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        design.masters[inst] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            design.connect(inst, pin, net)
    for port in design.ports:
        design.net_pins.setdefault(port, []).append(("PIN", port))
    return design


def read_def(path):
    design = Design()
    section = None
    record = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        record += " " + line.strip()
        if not record.rstrip().endswith(";"):
            continue
        fields = record.split()
        record = ""
        if fields[0] != "-":
            continue
        if section == "COMPONENTS":
            inst = unescape(fields[1])
            design.masters[inst] = fields[2]
            if "(" in fields:
                at = fields.index("(")
                design.location[inst] = (int(fields[at + 1]), int(fields[at + 2]))
        elif section == "PINS":
            design.ports.add(unescape(fields[1]))
        elif section == "NETS":
            net = unescape(fields[1])
            head = " ".join(fields[2:]).split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                design.connect(unescape(inst), unescape(pin), net)
    return design


def signature(master, pins):
    """Input roots by group of interchangeable pins (A1 A2 A3 of an AO32, or
    every input of an AND3)."""
    groups = {}
    symmetric = re.match(r"(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d", cell_class(master))
    for pin, net in pins.items():
        key = "" if symmetric else pin.rstrip("0123456789")
        groups.setdefault(key, []).append(net)
    return sorted(tuple(sorted(nets)) for nets in groups.values())


def root(design, net):
    """The net behind buffers and inverter pairs."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            return net
        kind = cell_class(design.masters[driver[0]])
        if kind in BUFFER_CLASSES:
            net = design.pins[driver[0]]["A"]
            continue
        if kind != "INV":
            return net
        inner = design.driver(design.pins[driver[0]]["A"])
        if inner is None or cell_class(design.masters[inner[0]]) != "INV":
            return net
        net = design.pins[inner[0]]["A"]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("layout", help="the routed layout's DEF")
    parser.add_argument("registers", nargs="+", help="changed registers, by name up to '$'")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--nets", help="file for the names of the nets to route again")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    new = read_verilog(args.netlist)
    old = read_def(args.layout)
    new_regs = new.by_base()
    old_regs = old.by_base()
    lines = []
    added = []
    touched_nets = set()
    mapping = {}
    count = [0]

    def fresh(kind):
        count[0] += 1
        return f"{args.prefix}_{kind}_{count[0]}"

    def nearest(nets, place):
        if place is None:
            return sorted(nets)[0]
        def distance(net):
            driver = old.driver(net)
            if driver is None or driver[0] not in old.location:
                return float("inf")
            x, y = old.location[driver[0]]
            return abs(x - place[0]) + abs(y - place[1])
        return min(sorted(nets), key=distance)

    def map_net(net, register, place, near):
        """The layout net that carries what the new netlist's net carries."""
        if net in mapping:
            return mapping[net]
        driver = new.driver(net)
        if driver is None:
            if net not in new.ports:
                sys.exit(f"eco cone: net {net} has no driver in the new netlist")
            # an input port: the layout net on the old register's pin that it
            # reaches, else the nearest such net on a register it also reaches
            old_inst = old_regs.get(base_name(register), [None])[0]
            candidates = set()
            if old_inst:
                for pin, old_net in old.pins[old_inst].items():
                    if root(old, old_net) == net:
                        candidates.add(old_net)
            if not candidates:
                for inst, pin in new.loads(net):
                    if inst == "PIN" or not is_register(new.masters[inst]) or base_name(inst) == base_name(register):
                        continue
                    for other in old_regs.get(base_name(inst), []):
                        if pin in old.pins[other]:
                            candidates.add(old.pins[other][pin])
            if not candidates:
                sys.exit(f"eco cone: no layout net for port {net}")
            mapping[net] = nearest(candidates, place)
            return mapping[net]
        inst, pin = driver
        master = new.masters[inst]
        if is_register(master):
            others = old_regs.get(base_name(inst))
            if not others:
                sys.exit(f"eco cone: register {inst} is not in the layout")
            mapping[net] = old.pins[others[0]][pin]
            return mapping[net]
        if cell_class(master) in TIE_CLASSES:
            copy = fresh("tie")
            mapping[net] = copy + "_" + pin
            lines.append(f"add {copy} {master} {near}")
            lines.append(f"net {mapping[net]}")
            lines.append(f"connect {copy} {pin} {mapping[net]}")
            added.append(copy)
            touched_nets.add(mapping[net])
            return mapping[net]
        inputs = {p: map_net(n, register, place, near) for p, n in new.pins[inst].items() if p not in OUTPUT_PINS}
        # the same function on the same inputs, buffers looked through
        wanted = signature(master, {p: root(old, n) for p, n in inputs.items()})
        for candidate, old_master in old.masters.items():
            if cell_class(old_master) != cell_class(master) or is_register(old_master):
                continue
            pins = old.pins.get(candidate, {})
            found = {p: root(old, n) for p, n in pins.items() if p not in OUTPUT_PINS}
            if pin in pins and signature(old_master, found) == wanted:
                mapping[net] = pins[pin]
                return mapping[net]
        copy = fresh("cell")
        mapping[net] = copy + "_" + pin
        lines.append(f"add {copy} {master} {near}")
        lines.append(f"net {mapping[net]}")
        lines.append(f"connect {copy} {pin} {mapping[net]}")
        for p, n in inputs.items():
            lines.append(f"connect {copy} {p} {n}")
            touched_nets.add(n)
        added.append(copy)
        touched_nets.add(mapping[net])
        return mapping[net]

    removed = []
    for register in args.registers:
        new_inst = new_regs.get(register)
        if not new_inst or len(new_inst) != 1:
            sys.exit(f"eco cone: register {register} is not in the new netlist once")
        new_inst = new_inst[0]
        old_inst = old_regs.get(register, [None])[0]
        place = old.location.get(old_inst)
        near = old_inst or new_inst
        pins = {}
        for pin, net in new.pins[new_inst].items():
            if pin in OUTPUT_PINS:
                continue
            mapped = map_net(net, register, place, near)
            # keep the layout's buffering of an unchanged input
            if old_inst and pin in old.pins[old_inst] and root(old, old.pins[old_inst][pin]) == root(old, mapped):
                mapped = old.pins[old_inst][pin]
            pins[pin] = mapped
        for pin, net in new.pins[new_inst].items():
            if pin not in OUTPUT_PINS:
                continue
            if not old_inst or pin not in old.pins[old_inst]:
                sys.exit(f"eco cone: output {pin} of {new_inst} has no layout net")
            pins[pin] = old.pins[old_inst][pin]
        lines.append(f"add {new_inst} {new.masters[new_inst]} {near}")
        added.append(new_inst)
        if old_inst:
            lines.append(f"remove {old_inst}")
            removed.append(old_inst)
            touched_nets.update(old.pins[old_inst].values())
        for pin, net in sorted(pins.items()):
            lines.append(f"connect {new_inst} {pin} {net}")
            touched_nets.add(net)

    # sweep gates left without loads
    loads = {net: set(old.loads(net)) for net in old.net_pins}
    for inst in removed:
        for pin, net in old.pins[inst].items():
            loads[net].discard((inst, pin))
    for line in lines:
        words = line.split()
        if words[0] == "connect" and words[3] in loads:
            loads[words[3]].add((words[1], words[2]))
    queue = sorted(touched_nets & set(loads))
    while queue:
        net = queue.pop()
        if loads.get(net) or net in old.ports:
            continue
        driver = old.driver(net)
        if driver is None or driver[0] in removed:
            continue
        inst = driver[0]
        master = old.masters[inst]
        if is_register(master) or cell_class(master) in KEPT_CLASSES:
            continue
        if any(loads.get(n) for p, n in old.pins[inst].items() if p in OUTPUT_PINS):
            continue
        lines.append(f"remove {inst}")
        removed.append(inst)
        for pin, other in old.pins[inst].items():
            touched_nets.add(other)
            if pin not in OUTPUT_PINS:
                loads[other].discard((inst, pin))
                queue.append(other)

    with open(args.output, "w") as out:
        out.write("# generated by scripts/eco_cone.py\n")
        out.write("\n".join(lines) + "\n")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("".join(net + "\n" for net in sorted(touched_nets)))
    print(f"eco cone: {len(added)} cells added, {len(removed)} removed, {len(touched_nets)} nets touched")
    for name in added:
        print(f"  added   {name}")
    for name in removed:
        print(f"  removed {name}")
    for net in sorted(touched_nets):
        print(f"  net     {net}")


if __name__ == "__main__":
    main()
