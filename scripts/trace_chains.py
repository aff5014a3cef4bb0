#!/usr/bin/env python3
"""Trace the scan chains of a tss netlist from scan_out back to scan_in.

usage: trace_chains.py NETLIST.v CELL_MODEL.v... -o CHAINS.txt [--chain-file FILE]
"""
import argparse
import re
import sys

CHAINS = 16
SPREAD = 0.02

# What a cell does to scan data on its way through: the input pin followed,
# the flops it adds and whether it inverts. Patterns match the kit's names.
PASS_RULES = [
    (r"SDF[HL]x\d+", "SI", 1, True),
    (r"DFF[HL]QNx\d+", "D", 1, True),
    (r"DLLx\d+", "D", 0, False),
    (r"BUFx\d+f?", "A", 0, False),
    (r"HB\dxp67", "A", 0, False),
    (r"INVx\d+", "A", 0, True),
    (r"INVxp\d+", "A", 0, True),
    (r"CKINVDCx\d+(p\d+)?", "A", 0, True),
]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_directions(model_files):
    """Output pins of every cell, from the port lists of the cell models."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(2)
            pins = set()
            declarations = re.finditer(
                r"\b(input|output|inout)\s+(?:(?:logic|reg|wire)\s+)?(?:\[[^\]]*\]\s*)?"
                r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)", body)
            for declaration in declarations:
                if declaration.group(1) == "output":
                    pins.update(re.split(r"\s*,\s*", declaration.group(2)))
            # the kit's models are RVT only, and LVT and SLVT cells work alike
            outputs[name] = pins
            if name.endswith("_ASAP7_75t_R"):
                outputs[name[:-1] + "L"] = pins
                outputs[name[:-1] + "SL"] = pins
    return outputs


def read_netlist(path):
    """Instances with their pin connections, and the top's ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+tss\s*\([^;]*\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module tss in {path}")
    body = module.group(1)

    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    net = r"(?:\\\S+\s*|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    ports = {}
    aliases = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if head:
            for name in re.split(r"[\s,]+", head.group(4).strip()):
                if head.group(2) is None:
                    ports[name] = head.group(1)
                else:
                    high, low = int(head.group(2)), int(head.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
            continue
        if re.match(r"(wire|tri|supply[01])\b", statement):
            continue
        assign = re.match(rf"assign\s+({net})\s*=\s*({net})$", statement, re.S)
        if assign:
            aliases.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        if statement.startswith("assign"):
            fail(f"assign that the trace can't follow: {statement[:80]}")
        cell = re.match(rf"({identifier})\s*({identifier})\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"statement not understood: {statement[:80]}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
            if connection:
                pins[pin] = clean(connection)
        instances[clean(cell.group(2))] = (cell.group(1).strip(), pins)
    return ports, aliases, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def write_chain_file(path, netlist, results, orders):
    """Each chain's flops and lockup latches from scan_in to scan_out. A flop's
    position counts shift cycles from scan_in, and the last column is 1 where
    the value that a flop or latch holds reaches scan_out inverted."""
    with open(path, "w") as out:
        out.write(f"# scan chains of tss, traced from {netlist}\n")
        out.write("# chain INDEX SCAN_IN SCAN_OUT flops N inverts 0|1 lockups N, then in shift order:\n")
        out.write("#   flop POSITION INSTANCE CELL INVERTED_AT_SCAN_OUT\n")
        out.write("#   lockup - INSTANCE CELL INVERTED_AT_SCAN_OUT\n")
        for (chain, flops, inverted, latches, _), stages in zip(results, orders):
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {flops} "
                      f"inverts {inverted} lockups {latches}\n")
            position = 0
            for kind, name, cell, to_out in stages:
                if kind == "flop":
                    out.write(f"  flop {position} {name} {cell} {to_out}\n")
                    position += 1
                else:
                    out.write(f"  lockup - {name} {cell} {to_out}\n")
            out.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chain-file", help="also write every chain's flops and lockup latches in shift order")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.models)
    ports, aliases, instances = read_netlist(arguments.netlist)

    # union of nets joined by assign statements
    root = {}

    def find(name):
        while root.get(name, name) != name:
            name = root[name]
        return name

    for left, right in aliases:
        root[find(left)] = find(right)

    # one driver per net
    driver = {}
    unknown = set()
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, connection in pins.items():
            if pin in outputs[cell]:
                connection = find(connection)
                if connection in driver:
                    fail(f"net {connection} has two drivers")
                driver[connection] = (name, pin)
    if unknown:
        fail("no model for " + ", ".join(sorted(unknown)))
    scan_enable = find("scan_en")

    def behind_buffers(net):
        while net in driver:
            name, _ = driver[net]
            cell, pins = instances[name]
            if not re.match(r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$", cell) or "A" not in pins:
                break
            net = find(pins["A"])
        return net

    rules = [(re.compile(rf"{pattern}_ASAP7_75t_(R|L|SL)$"), pin, flops, inverts)
             for pattern, pin, flops, inverts in PASS_RULES]
    in_chain = {}
    results = []
    orders = []
    for chain in range(CHAINS):
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        if ports.get(out_port) != "output" or ports.get(in_port) != "input":
            fail(f"chain {chain}: no port {out_port} or {in_port}")

        # the scan_out gate: an AND2 with scan_en on its other input, each
        # reached through any port or repair buffers
        net = behind_buffers(find(out_port))
        if net not in driver:
            fail(f"chain {chain}: nothing drives {out_port}")
        gate, _ = driver[net]
        cell, pins = instances[gate]
        if not re.match(r"AND2x\d+_ASAP7_75t_(R|L|SL)$", cell):
            fail(f"chain {chain}: {out_port} comes from {cell} {gate}, not from an AND2")
        inputs = [find(pins.get(pin, "")) for pin in ("A", "B")]
        sources = [behind_buffers(net) for net in inputs]
        if scan_enable not in sources:
            fail(f"chain {chain}: gate {gate} of {out_port} is not gated by scan_en")
        net = inputs[1] if sources[0] == scan_enable else inputs[0]

        flops = 0
        latches = 0
        inverted = False
        path = []
        stages = []
        while net != find(in_port):
            if net in ports:
                fail(f"chain {chain}: reaches port {net} instead of {in_port}")
            if net not in driver:
                fail(f"chain {chain}: net {net} has no driver, after {len(path)} cells")
            name, _ = driver[net]
            cell, pins = instances[name]
            for pattern, pin, adds, inverts in rules:
                if pattern.match(cell):
                    break
            else:
                fail(f"chain {chain}: the path goes through {cell} {name}")
            if name in in_chain:
                fail(f"chain {chain}: {name} is already in chain {in_chain[name]}")
            in_chain[name] = chain
            flops += adds
            latches += cell.startswith("DLL")
            inverted ^= inverts
            path.append(name)
            if adds or cell.startswith("DLL"):
                stages.append(("flop" if adds else "lockup", name, cell, int(inverted)))
            if pin not in pins:
                fail(f"chain {chain}: pin {pin} of {name} is unconnected")
            net = find(pins[pin])
        results.append((chain, flops, int(inverted), latches, len(path)))
        orders.append(stages[::-1])

    # every scan flop in exactly one chain
    scan_flops = [name for name, (cell, _) in instances.items() if re.match(r"SDF[HL]x", cell)]
    outside = [name for name in scan_flops if name not in in_chain]

    with open(arguments.output, "w") as table:
        for chain, flops, inverted, _, _ in results:
            table.write(f"{chain} {flops} {inverted}\n")

    if arguments.chain_file:
        write_chain_file(arguments.chain_file, arguments.netlist, results, orders)

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'lockups':>7} {'cells':>6}")
    for chain, flops, inverted, latches, cells in results:
        print(f"{chain:>5} {flops:>6} {inverted:>7} {latches:>7} {cells:>6}")
    lengths = [result[1] for result in results]
    print(f"scan trace: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to "
          f"{max(lengths)}, {sum(r[3] for r in results)} lockup latches, "
          f"{len(scan_flops)} scan flops in the netlist")
    if outside:
        fail(f"{len(outside)} scan flops in no chain, for example {outside[0]}")
    if max(lengths) - min(lengths) > SPREAD * min(lengths):
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 2%")


if __name__ == "__main__":
    main()
