#!/usr/bin/env python3
"""Copy a revision B DEF with a few spares of cluster 5 and one spare buffer put to use, and write their used list.

usage: use_spares.py GOOD.def USED.def USED.txt
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
good, bad, listing = sys.argv[1:]
text = open(good).read()
split = text.index("\nNETS ")
head, nets = text[:split], text[split:]
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M).group(1))

# places and nets
places = {}
for name, master, x, y in re.findall(
        r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", head, re.M):
    places[name] = (master, int(x) / units, int(y) / units)
net_of = {}
size = {}
for net, body in re.findall(r"^\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets, re.M):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    size[net] = len(pins)
    for instance, pin in pins:
        net_of[(instance, pin)] = net

LOGIC = re.compile(r"(NAND2|NOR2|AND2|OR2|AOI21|OAI21|AOI22|OAI22|INV)x\d+_ASAP7_75t_[RL]$")
taken = set()


def nearby(spare, pin, fanout):
    """The nearest ordinary logic cell whose pin sits on a net of at least the given size."""
    _, x, y = places[spare]
    ranked = sorted((abs(cx - x) + abs(cy - y), name) for name, (master, cx, cy) in places.items()
                    if LOGIC.match(master) and not name.startswith("spare_") and name not in taken)
    for _, name in ranked:
        net = net_of.get((name, pin))
        if net and size[net] >= fanout and "clk" not in net:
            taken.add(name)
            return name, net
    sys.exit(f"use spares: no logic cell near {spare} with pin {pin} on a net of {fanout} or more")


def cut(instance, pin):
    global nets
    nets, found = re.subn(rf"\s*\( {re.escape(instance)} {pin} \)", "", nets, count=1)
    if not found:
        sys.exit(f"use spares: {instance} {pin} is on no net")


def join(instance, pin, net):
    global nets
    nets, found = re.subn(rf"^(\s*- {re.escape(net)}) ", lambda match: f"{match.group(1)} ( {instance} {pin} ) ",
                          nets, count=1, flags=re.M)
    if not found:
        sys.exit(f"use spares: no net {net}")


def move(instance, pin, net):
    cut(instance, pin)
    join(instance, pin, net)


added = []


def new_net(net, *pins):
    added.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n")


# nand2_0 of two signals, into inv_0, into the flop's D
first, first_net = nearby("spare_5_nand2_0", "Y", 2)
second, second_net = nearby("spare_5_nand2_0", "Y", 2)
move("spare_5_nand2_0", "A", first_net)
move("spare_5_nand2_0", "B", second_net)
cut("spare_5_inv_0", "A")
new_net("eco_test_nand", ("spare_5_nand2_0", "Y"), ("spare_5_inv_0", "A"))
cut("spare_5_flop", "D")
new_net("eco_test_inv", ("spare_5_inv_0", "Y"), ("spare_5_flop", "D"))

# the flop's QN takes one more load beside its chain link
reader, _ = nearby("spare_5_flop", "A", 3)
move(reader, "A", "spare_5_flop_qn")

# nor2 with one input left tied, and the tie-high, each taking over a cell input
third, third_net = nearby("spare_5_nor2", "Y", 2)
move("spare_5_nor2", "A", third_net)
nor_reader, _ = nearby("spare_5_nor2", "A", 3)
cut(nor_reader, "A")
new_net("eco_test_nor", ("spare_5_nor2", "Y"), (nor_reader, "A"))
high_reader, _ = nearby("spare_5_tiehi", "B", 3)
cut(high_reader, "B")
new_net("eco_test_high", ("spare_5_tiehi", "H"), (high_reader, "B"))

# the spare buffer nearest m_axi_awcache[0] takes over the port from its tie-driven buffer
port_net = "m_axi_awcache[0]"
old_driver = re.search(rf"^\s*- {re.escape(port_net)} [^;]*?\( (\S+) Y \)", nets, re.M).group(1)
_, port_x, port_y = places[old_driver]
buffer = min((abs(x - port_x) + abs(y - port_y), name) for name, (_, x, y) in places.items()
             if re.match(r"spare_\d+_buf$", name))[1]
cut(old_driver, "Y")
join(buffer, "Y", port_net)
fourth, fourth_net = nearby(buffer, "Y", 2)
move(buffer, "A", fourth_net)

nets = nets.replace("\nEND NETS", "\n" + "".join(added).rstrip("\n") + "\nEND NETS", 1)
count = int(re.search(r"^NETS (\d+) ;", nets, re.M).group(1))
nets = re.sub(r"^NETS \d+ ;", f"NETS {count + len(added)} ;", nets, count=1, flags=re.M)
open(bad, "w").write(head + nets)

roles = [
    ("spare_5_nand2_0", f"NAND of {first} and {second}"),
    ("spare_5_inv_0", "inverts the NAND into the spare flop"),
    ("spare_5_flop", f"registers the inverted NAND, QN also drives {reader} A"),
    ("spare_5_nor2", f"inverts {third} for {nor_reader} A, input B left tied low"),
    ("spare_5_tiehi", f"ties {high_reader} B high"),
    (buffer, f"drives m_axi_awcache[0] from {fourth} in place of {old_driver}"),
]
with open(listing, "w") as used:
    used.write(f"# spares used in a test copy of {good}\n")
    for name, role in roles:
        used.write(f"{name:18s} {role}\n")
for name, role in roles:
    print(f"used {name}: {role}")
print(f"added {len(added)} nets")
