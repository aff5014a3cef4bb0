#!/usr/bin/env python3
"""Random-pattern logic of gate netlists, for a metal-only ECO.

usage:
  eco_logic.py compare OLD.v NEW.v --lib LIB... [--map MAP] [-o REPORT]
      next state of every register, every output and every macro input of two
      netlists, in functional mode, from the same register states and inputs
  eco_logic.py find NETLIST.v TARGETS --lib LIB... [-o REPORT]
      nets of NETLIST that compute each target function, or its complement

Registers are matched by instance name; MAP lines "INSTANCE REGISTER" give a
register of the new netlist another name (a spare flop that takes a register's
function). Scan and test inputs are held low. Patterns are random, so equal
signatures are evidence, not proof: the edited netlist is proved by the
equivalence check afterwards.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"fakeram")
CLOCK_PINS = {"CLK", "GCLK"}


def fail(message):
    sys.exit(f"eco_logic: {message}")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").replace("\\$", "$").replace("\\.", ".")


# Liberty
def read_liberty(paths):
    """Each cell's input pins and output functions, as Python expressions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", head[:head.find("timing")]
                                         if "timing" in head else head)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    return text


# netlist
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = [], []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = unescape(name.strip().lstrip("\\"))
                if width:
                    high, low = (int(v) for v in re.findall(r"-?\d+", width))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.masters, self.pins = {}, {}
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M):
            self.assigns[unescape(left.lstrip("\\"))] = unescape(right.strip().lstrip("\\"))
        for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            instance = unescape(instance.lstrip("\\"))
            self.masters[instance] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit.lstrip("\\").strip())
                else:
                    pins[pin] = unescape(net.lstrip("\\").strip())
            self.pins[instance] = pins


class Logic:
    """Signatures of every net of a netlist under shared random leaves."""

    def __init__(self, netlist, cells, leaves, names=None, forces=None):
        self.netlist, self.cells, self.leaves = netlist, cells, leaves
        self.names = names or {}
        self.forces = forces or {}
        self.zeros = leaves.setdefault(("zeros",), {})
        self.driver = {}
        self.value = {}
        for instance, master in netlist.masters.items():
            if master not in cells:
                if any(netlist.pins[instance].values()):
                    fail(f"no Liberty cell {master} ({instance})")
                continue
            if MACRO.match(master) or REGISTER.match(master):
                continue
            for pin, net in netlist.pins[instance].items():
                if pin in cells[master][1] and net:
                    self.driver[net] = (instance, pin)
        for port in netlist.inputs:
            self.value[port] = 0 if port in HELD_LOW else self.leaf(("port", port))
        for instance, master in netlist.masters.items():
            if master not in cells:
                continue
            register = self.register_name(instance)
            for pin, net in netlist.pins[instance].items():
                if MACRO.match(master):
                    if pin.startswith("rd_out"):
                        self.value[net] = self.leaf(("macro", instance, pin))
                elif REGISTER.match(master) and pin in cells[master][1]:
                    if pin in CLOCK_PINS:
                        self.value[net] = 0
                    elif pin == "QN":
                        self.value[net] = ~self.leaf(("register", register)) & MASK
                    else:
                        self.value[net] = self.leaf(("register", register))

    def register_name(self, instance):
        return self.names.get(instance, instance).split("$")[0]

    def leaf(self, key):
        if key not in self.leaves:
            value = random.getrandbits(WIDTH)
            if key[0] == "register":
                # Registers of one group (a bus, or a name) are held at zero
                # together: in a random half of the patterns, and in seven of
                # eight of the quiet half, where most of the block is idle, so
                # that conditions on many idle states come up.
                group = key[1].split("[")[0]
                if group not in self.zeros:
                    quiet = self.zeros.setdefault("", random.getrandbits(WIDTH))
                    mostly = random.getrandbits(WIDTH) | random.getrandbits(WIDTH) | random.getrandbits(WIDTH)
                    self.zeros[group] = (quiet & mostly) | (~quiet & random.getrandbits(WIDTH))
                value &= ~self.zeros[group]
                # In a random quarter, each register bit is set with a
                # probability of 1/32 on its own, so that zero checks over parts
                # of a bus come apart.
                sparse = self.zeros.setdefault(" sparse", random.getrandbits(WIDTH) & random.getrandbits(WIDTH))
                rare = random.getrandbits(WIDTH)
                for _ in range(4):
                    rare &= random.getrandbits(WIDTH)
                value = (value & ~sparse) | (rare & sparse)
            force = self.forces.get(key[-1]) if key[0] in ("register", "port") else None
            if force is not None:
                bit, taken = force
                value = (value & ~taken) | (taken if bit else 0)
            self.leaves[key] = value & MASK
        return self.leaves[key]

    def inputs_of(self, net):
        """Nets that a net's value is computed from."""
        if net in self.netlist.assigns:
            return [self.netlist.assigns[net]]
        if net not in self.driver:
            return []
        instance, _ = self.driver[net]
        master = self.netlist.masters[instance]
        return [n for p, n in self.netlist.pins[instance].items() if p in self.cells[master][0]]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0", "0"):
            return 0
        if net in ("1'b1", "1'h1", "1"):
            return MASK
        if net in self.netlist.assigns:
            return self.value[self.netlist.assigns[net]]
        if net not in self.driver:
            return self.leaf(("undriven", net))
        instance, pin = self.driver[net]
        master = self.netlist.masters[instance]
        function = self.cells[master][1][pin]
        if function is None:
            fail(f"{master} pin {pin} has no function")
        scope = {p: self.value[n] for p, n in self.netlist.pins[instance].items() if p in self.cells[master][0]}
        scope["MASK"] = MASK
        return eval(python_expression(function), {}, scope) & MASK

    def net(self, name):
        # depth first, with the nets on the current path kept to find loops
        stack = [(name, False)]
        path = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.value:
                path.discard(net)
                continue
            if expanded:
                self.value[net] = self.evaluate(net)
                path.discard(net)
                continue
            if net in path:
                fail(f"combinational loop through net {net}")
            path.add(net)
            stack.append((net, True))
            for source in self.inputs_of(net):
                if source not in self.value:
                    if source in path:
                        fail(f"combinational loop through net {source}")
                    stack.append((source, False))
        return self.value[name]

    def points(self):
        """Compared points: next states, register and macro inputs, outputs."""
        found = {}
        for instance, master in self.netlist.masters.items():
            pins = self.netlist.pins[instance]
            if master not in self.cells:
                continue
            if MACRO.match(master):
                for pin, net in pins.items():
                    if not pin.startswith(("rd_out", "clk")):
                        found[f"macro {instance}/{pin}"] = net
            elif REGISTER.match(master):
                register = self.register_name(instance)
                for pin, net in pins.items():
                    if pin in self.cells[master][0] and pin not in CLOCK_PINS and pin not in ("SI", "SE"):
                        found[f"register {register}/{pin}"] = net
        for port in self.netlist.outputs:
            found[f"output {port}"] = port
        return found


def read_forces(path):
    """Directed patterns: each line NAME[HIGH:LOW] = VALUE holds those bits of a
    register or input at VALUE in a random half of the patterns, and each
    group of lines (a blank line ends one) is taken together in its own half."""
    forces = {}
    if not path:
        return forces
    groups = [[]]
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            if groups[-1]:
                groups.append([])
            continue
        groups[-1].append(line)
    for group in (g for g in groups if g):
        taken = random.getrandbits(WIDTH)
        for line in group:
            match = re.fullmatch(r"(\S+?)(?:\[(\d+)(?::(\d+))?\])?\s*=\s*(\S+)", line)
            if not match:
                fail(f"directed pattern line not understood: {line}")
            name, high, low, value = match.groups()
            value = int(value, 0)
            if high is None:
                forces[name] = (value & 1, taken)
                continue
            low = high if low is None else low
            for index in range(int(low), int(high) + 1):
                forces[f"{name}[{index}]"] = ((value >> (index - int(low))) & 1, taken)
    return forces


def compare(arguments, cells):
    names = {}
    if arguments.map:
        for line in open(arguments.map):
            line = line.split("#")[0].split()
            if line:
                names[line[0]] = line[1]
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    leaves = {}
    forces = read_forces(arguments.directed)
    old_logic = Logic(old, cells, leaves, names, forces)
    new_logic = Logic(new, cells, leaves, names, forces)
    old_points = old_logic.points()
    new_points = new_logic.points()
    lines = []
    differ = []
    for point in sorted(old_points.keys() & new_points.keys()):
        if point.startswith("register spare_"):
            continue
        a, b = old_logic.net(old_points[point]), new_logic.net(new_points[point])
        if a != b:
            differ.append(point)
            lines.append(f"differs  {point}  ({bin(a ^ b).count('1')} of {WIDTH} patterns)")
    # The layout's scan lockup latches and the synthesized netlist's scan_out
    # ports are test structures, which one side alone has.
    def test_point(point):
        return point.startswith(("register scan_lockup_", "output scan_out"))

    only_old = sorted(p for p in old_points.keys() - new_points.keys() if not p.startswith("register spare_"))
    only_new = sorted(p for p in new_points.keys() - old_points.keys() if not p.startswith("register spare_"))
    tests = [p for p in only_old + only_new if test_point(p)]
    only_old = [p for p in only_old if not test_point(p)]
    only_new = [p for p in only_new if not test_point(p)]
    for point in only_old:
        lines.append(f"old only {point}")
    for point in only_new:
        lines.append(f"new only {point}")
    common = len(old_points.keys() & new_points.keys())
    lines.append(f"compared {common} points over {WIDTH} random patterns: {len(differ)} differ, "
                 f"{len(only_old)} only in {arguments.old}, {len(only_new)} only in {arguments.new}, "
                 f"{len(tests)} scan lockups and scan outputs on one side alone")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(report)
    print(report, end="")
    return 1 if (differ or only_old or only_new) else 0


def find(arguments, cells):
    netlist = Netlist(arguments.netlist)
    leaves = {}
    logic = Logic(netlist, cells, leaves, forces=read_forces(arguments.directed))

    def register(name):
        return logic.leaf(("register", name))

    def port(name):
        return logic.value[name]

    def net(name):
        return logic.net(name)

    targets = []
    for line in open(arguments.targets):
        line = line.split("#")[0].strip()
        if line:
            name, expression = line.split("=", 1)
            scope = {"register": register, "port": port, "net": net, "inv": lambda value: ~value & MASK,
                     "MASK": MASK}
            targets.append((name.strip(), eval(expression, {}, scope) & MASK))
    every = set(logic.driver) | set(netlist.assigns)
    for name in list(every):
        logic.net(name)
    by_value = {}
    for name, value in logic.value.items():
        by_value.setdefault(value, []).append(name)
    lines = []
    for name, value in targets:
        same = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(~value & MASK, []))
        lines.append(f"{name}: equal {' '.join(same[:12]) or '-'}; complement {' '.join(inverse[:12]) or '-'}")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(report)
    print(report, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("old")
    one.add_argument("new")
    one.add_argument("--map")
    one.add_argument("--directed", help="file of directed patterns")
    two = commands.add_parser("find")
    two.add_argument("netlist")
    two.add_argument("targets")
    two.add_argument("--directed", help="file of directed patterns")
    for command in (one, two):
        command.add_argument("--lib", nargs="+", required=True)
        command.add_argument("-o", "--output")
        command.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    cells = read_liberty(arguments.lib)
    if arguments.command == "compare":
        sys.exit(compare(arguments, cells))
    find(arguments, cells)


if __name__ == "__main__":
    main()
