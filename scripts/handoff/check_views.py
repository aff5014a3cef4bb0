"""Checks of the hand-off views of tss, one subcommand a view."""
import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path


class Check:
    def __init__(self, view):
        self.view = view
        self.failures = 0

    def result(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
        return ok

    def cannot(self, text):
        print(f"FAIL  {text}")
        print(f"handoff check {self.view}: cannot run")
        sys.exit(1)

    def end(self):
        if self.failures:
            print(f"handoff check {self.view}: {self.failures} failed")
            sys.exit(1)
        print(f"handoff check {self.view}: passed")


def some(items, count=4):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (", ..." if len(items) > count else "")


def read_text(check, path):
    try:
        return Path(path).read_text()
    except OSError as error:
        check.cannot(f"cannot read {path}: {error.strerror}")


def sha256(check, path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        check.cannot(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def signoff_inputs(check, report):
    try:
        return json.loads(read_text(check, report))["inputs"]
    except (ValueError, KeyError):
        check.cannot(f"{report} is no sign-off report with its inputs")


def die_area(check, def_text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    if not units or not die:
        check.cannot(f"no units or die area in {path}")
    return int(units.group(1)), [int(value) for value in die.groups()]


# Verilog netlists as written by the layout tools: one module, escaped names

def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_netlist(check, path):
    """Ports with their directions, and instances with cell and connections."""
    text = read_text(check, path)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+tss\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        check.cannot(f"no module tss in {path}")
    ports = {}
    instances = {}
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|assign|tri|supply[01])\b", statement):
            if statement.startswith("assign"):
                check.cannot(f"{path}: an assign statement, which the check does not follow: {statement[:60]}")
            continue
        head = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if head:
            for name in re.split(r"[\s,]+", head.group(4).strip()):
                if head.group(2) is None:
                    ports[verilog_name(name)] = head.group(1)
                else:
                    high, low = int(head.group(2)), int(head.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{verilog_name(name)}[{bit}]"] = head.group(1)
            continue
        cell = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not cell:
            check.cannot(f"{path}: statement not understood: {statement[:60]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", cell.group(3)):
            if net.startswith("{"):
                # a bus pin, its most significant bit first
                bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                for index, bit in enumerate(reversed(bits)):
                    if "'" not in bit:
                        pins[f"{pin}[{index}]"] = verilog_name(bit)
            elif net.strip() and "'" not in net:
                pins[pin] = verilog_name(net)
        instances[verilog_name(cell.group(2))] = (cell.group(1).strip(), pins)
    if not instances or not ports:
        check.cannot(f"no ports or no instances in {path}")
    return ports, instances


# GDS

def check_gds(arguments):
    import klayout.db as db

    check = Check("gds")
    inputs = signoff_inputs(check, arguments.report)
    judged = [key for key in inputs if key.endswith(".gds")]
    if len(judged) != 1:
        check.cannot(f"{arguments.report} names {len(judged)} GDS files, not one")
    check.result(sha256(check, arguments.gds) == inputs[judged[0]],
                 f"the GDS is the one that sign-off judged ({judged[0]})")

    units, die = die_area(check, read_text(check, arguments.def_file), arguments.def_file)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        check.cannot(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    check.result(tops == ["tss"], f"one top cell, tss ({some(tops)})")
    if tops:
        box = layout.top_cells()[0].dbbox()
        outline = [value / units for value in die]
        found = [box.left, box.bottom, box.right, box.top]
        check.result(all(abs(a - b) < 1e-3 for a, b in zip(found, outline)),
                     f"bounding box {some(f'{value:g}' for value in found)} um, the die "
                     f"{some(f'{value:g}' for value in outline)} um")
    check.end()


# netlists with and without the physical-only cells

def signal_pins(check, paths):
    """The signal pins of every macro in the cell and macro LEF files."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", read_text(check, path), re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
            masters[name] = {pin for pin, text in pins
                             if not re.search(r"^\s*USE (POWER|GROUND)\s*;", text, re.M)}
    if not masters:
        check.cannot(f"no macros in {some(paths)}")
    return masters


def check_netlist(arguments):
    check = Check("netlist")
    full_ports, full = read_netlist(check, arguments.full)
    logic_ports, logic = read_netlist(check, arguments.logic)
    masters = signal_pins(check, arguments.lef)
    check.result(full_ports == logic_ports, f"the same {len(full_ports)} ports in both netlists")

    # A master without a signal pin is a tap, fill or decap cell, which is
    # how the netlist writer picks the cells that it leaves out. A spare cell
    # with nothing connected is logic and must stay.
    unknown = sorted({cell for cell, _ in full.values() if cell not in masters})
    if unknown:
        check.cannot(f"cells of {arguments.full} in no LEF: {some(unknown)}")
    physical = {name for name, (cell, _) in full.items() if not masters[cell]}
    expected = {name: value for name, value in full.items() if name not in physical}
    cells = sorted({full[name][0] for name in physical})
    bare = sorted(name for name, (_, pins) in expected.items() if not pins)
    print(f"NOTE  {len(full)} instances, {len(physical)} of them physical-only ({some(cells, 6)})")
    if bare:
        print(f"NOTE  {len(bare)} logic instances without connections ({some(bare)})")
    missing = sorted(set(expected) - set(logic))
    extra = sorted(set(logic) - set(expected))
    changed = sorted(name for name in set(expected) & set(logic) if expected[name] != logic[name])
    check.result(not missing, f"every logic instance is in the netlist without physical cells"
                 + (f", missing {len(missing)}: {some(missing)}" if missing else f" ({len(expected)})"))
    check.result(not extra, "no other instance is in it" + (f": {some(extra)}" if extra else ""))
    check.result(not changed, "each has the same cell and connections in both"
                 + (f", not {len(changed)}: {some(changed)}" if changed else ""))
    check.end()


# parasitics

def read_spef(check, path):
    """Each net with its connections, as instance/pin or port names."""
    text = read_text(check, path)
    if not text.startswith("*SPEF"):
        check.cannot(f"{path} is no SPEF file")
    divider = re.search(r'^\*DIVIDER (\S)', text, re.M)
    delimiter = re.search(r'^\*DELIMITER (\S)', text, re.M)
    if not divider or not delimiter:
        check.cannot(f"{path} has no divider or delimiter")
    names = {}
    start = text.find("*NAME_MAP")
    end = text.find("\n*PORTS") if start >= 0 else -1
    if start >= 0:
        for index, name in re.findall(r"^(\*\d+) (\S+)", text[start:end], re.M):
            names[index] = name

    def plain(name):
        name = names.get(name, name)
        return re.sub(r"\\(.)", r"\1", name)

    nets = {}
    blocks = text.split("\n*D_NET ")[1:]
    for block in blocks:
        name = plain(block.split()[0])
        connections = set()
        conn = block.find("*CONN")
        if conn < 0 or block.find("*END") < 0:
            check.cannot(f"{path}: net {name} is cut off")
        for kind, pin in re.findall(r"^\*([PI]) (\S+)", block[conn:block.find("\n*CAP", conn)], re.M):
            if kind == "I":
                head, _, pin_name = pin.rpartition(delimiter.group(1))
                connections.add(f"{plain(head)}/{pin_name}")
            else:
                connections.add(plain(pin))
        nets[name] = connections
    if not nets:
        check.cannot(f"no nets in {path}")
    return nets


def check_spef(arguments):
    check = Check("spef")
    ports, instances = read_netlist(check, arguments.netlist)
    wanted = {}
    for port in ports:
        wanted.setdefault(port, set()).add(port)
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            wanted.setdefault(net, set()).add(f"{name}/{pin}")
    # A net with a single connection has no wire, and sign-off's extraction
    # leaves it out.
    single = {net for net, connections in wanted.items() if len(connections) < 2}
    wanted = {net: connections for net, connections in wanted.items() if net not in single}
    print(f"NOTE  {len(wanted)} nets of two or more connections in {arguments.netlist}, "
          f"{len(single)} of one ({some(sorted(single))})")

    for path in arguments.spef:
        nets = read_spef(check, path)
        missing = sorted(set(wanted) - set(nets))
        extra = sorted(set(nets) - set(wanted))
        changed = sorted(net for net in set(wanted) & set(nets) if wanted[net] != nets[net])
        label = Path(path).name
        check.result(not missing and not extra,
                     f"{label}: {len(nets)} nets, those of the netlist"
                     + (f", without {len(missing)} ({some(missing)})" if missing else "")
                     + (f", with {len(extra)} others ({some(extra)})" if extra else ""))
        check.result(not changed, f"{label}: each net connects the netlist's pins"
                     + (f", not {len(changed)}: {some(changed)}" if changed else ""))
    check.end()


# constraints

def check_sdc(arguments):
    check = Check("sdc")
    try:
        config = tomllib.loads(read_text(check, arguments.config))
    except tomllib.TOMLDecodeError as error:
        check.cannot(f"cannot read {arguments.config}: {error}")
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        check.cannot(f"no modes in {arguments.config}")
    inputs = signoff_inputs(check, arguments.report)
    handoff = Path(arguments.sdc_dir)

    # each mode's files, byte for byte those that sign-off judged
    for mode, files in modes.items():
        for file in files:
            copy = handoff / Path(file).name
            judged = inputs.get(file)
            if judged is None:
                check.result(False, f"{mode}: sign-off recorded no checksum of {file}")
                continue
            ok = copy.is_file() and sha256(check, copy) == judged
            check.result(ok, f"{mode}: {copy.name} is the {file} that sign-off judged")

    # Files that the modes source are not in sign-off's checksums. Every
    # command whose place sign-off recorded must stand there in the copy.
    sources = {}
    for table in sorted(Path(arguments.timing).glob("*/*/sta.tsv")):
        for line in read_text(check, table).splitlines():
            fields = line.split("\t")
            if fields[0] == "call" and len(fields) > 2 and ":" in fields[2]:
                file, number = fields[2].rsplit(":", 1)
                sources.setdefault(Path(file).name, set()).add((int(number), fields[1]))
    if not sources:
        check.cannot(f"no recorded constraint commands under {arguments.timing}")
    for name, calls in sorted(sources.items()):
        copy = handoff / name
        if not copy.is_file():
            check.result(False, f"{name}, which the modes read, is in the hand-off")
            continue
        lines = copy.read_text().splitlines()
        wrong = sorted(f"{command} at line {number}" for number, command in calls
                       if number > len(lines) or not lines[number - 1].lstrip().startswith(command))
        check.result(not wrong, f"{name}: {len(calls)} commands where sign-off read them"
                     + (f", not {some(wrong)}" if wrong else ""))

    # The core period is written into the hand-off, not read from sign-off's
    # vars, so it must be the clk period that sign-off timed in every mode
    # that runs clk at the core period.
    period_file = handoff / "tss_period.tcl"
    if not period_file.is_file():
        check.result(False, f"{period_file.name}, which the modes read, is in the hand-off")
        check.end()
    written = re.findall(r"^set core_period (\d+)\s*$", period_file.read_text(), re.M)
    if len(written) != 1:
        check.cannot(f"{period_file} sets no one core period")
    core_period = int(written[0])
    core_modes = [mode for mode, files in modes.items()
                  if any("set clk_period $core_period" in (handoff / Path(file).name).read_text()
                         for file in files if (handoff / Path(file).name).is_file())]
    timed = {}
    for mode in core_modes:
        for table in sorted(Path(arguments.timing).glob(f"{mode}/*/sta.tsv")):
            for line in read_text(check, table).splitlines():
                fields = line.split("\t")
                if fields[:4] == ["sdc", "create_clock", "-name", "clk"] and fields[4:5] == ["-period"]:
                    timed[f"{mode} {table.parent.name}"] = round(float(fields[5]) * 1000, 3)
    if not core_modes or not timed:
        check.cannot(f"no clk period at the core period under {arguments.timing}")
    wrong = sorted(f"{period:g} ps in {run}" for run, period in timed.items() if period != core_period)
    check.result(not wrong, f"{period_file.name}: core period {core_period} ps, the clk period that sign-off "
                 f"timed in {', '.join(core_modes)} ({len(timed)} runs)" + (f", not {some(wrong)}" if wrong else ""))
    check.end()


# scan chains

def check_chains(arguments):
    check = Check("chains")
    chains = {}
    current = None
    for number, line in enumerate(read_text(check, arguments.chain_file).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 10:
            current = int(fields[1])
            chains[current] = {"in": fields[2], "out": fields[3], "flops": int(fields[5]),
                               "inverts": int(fields[7]), "lockups": int(fields[9]), "stages": []}
        elif fields[0] in ("flop", "lockup") and len(fields) == 5 and current is not None:
            chains[current]["stages"].append(fields)
        elif fields[0] == "end" and current is not None:
            current = None
        else:
            check.cannot(f"{arguments.chain_file} line {number} not understood: {line[:60]}")
    if not chains:
        check.cannot(f"no chains in {arguments.chain_file}")

    # what the scan shift run traced and measured
    scan = Path(arguments.scan_dir)
    traced = {}
    for line in read_text(check, scan / "chains.txt").splitlines():
        chain, flops, inverts = (int(value) for value in line.split())
        traced[chain] = (flops, inverts)
    lockups = {}
    for line in read_text(check, scan / "trace.log").splitlines():
        fields = line.split()
        if len(fields) == 5 and all(field.isdigit() for field in fields):
            lockups[int(fields[0])] = int(fields[3])
    measured = {}
    for level in (1, 0):
        log = read_text(check, scan / f"shift_rst_n_{level}.log")
        if log.strip().splitlines()[-1:] != ["SCAN PASS"]:
            check.cannot(f"the scan shift run {scan}/shift_rst_n_{level}.log did not pass")
        for line in log.splitlines():
            fields = line.split()
            if len(fields) == 7 and all(field.isdigit() for field in fields):
                measured.setdefault(int(fields[0]), set()).add((int(fields[3]), int(fields[4])))
    if not traced or not lockups or not measured:
        check.cannot(f"no chain table in the scan shift run's files in {scan}")

    check.result(sorted(chains) == sorted(traced) == list(range(len(traced))),
                 f"{len(chains)} chains, as traced ({len(traced)})")
    for chain, entry in sorted(chains.items()):
        flops = [stage for stage in entry["stages"] if stage[0] == "flop"]
        latches = [stage for stage in entry["stages"] if stage[0] == "lockup"]
        positions = [int(stage[1]) for stage in flops]
        problems = []
        if (entry["in"], entry["out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            problems.append(f"pins {entry['in']} {entry['out']}")
        if positions != list(range(entry["flops"])):
            problems.append(f"{len(flops)} flops listed for {entry['flops']}")
        if len(latches) != entry["lockups"]:
            problems.append(f"{len(latches)} lockup latches listed for {entry['lockups']}")
        if (entry["flops"], entry["inverts"]) != traced.get(chain):
            problems.append(f"traced as {traced.get(chain)} (flops, inverts)")
        if entry["lockups"] != lockups.get(chain):
            problems.append(f"{lockups.get(chain)} lockups traced")
        if measured.get(chain) != {(entry["flops"], entry["inverts"])}:
            problems.append(f"shifted as {sorted(measured.get(chain, []))} (length, inverts)")
        check.result(not problems, f"chain {chain}: {entry['flops']} flops, {entry['lockups']} lockups, "
                     f"inverts {entry['inverts']}" + (f": {'; '.join(problems)}" if problems else ""))
    names = Counter(stage[2] for entry in chains.values() for stage in entry["stages"])
    repeated = sorted(name for name, count in names.items() if count > 1)
    check.result(not repeated, f"each of {sum(names.values())} cells in one place"
                 + (f", not {some(repeated)}" if repeated else ""))
    check.end()


# abstract

def read_lef_pins(check, path):
    text = read_text(check, path)
    macro = re.search(r"^MACRO tss\s*$(.*?)^END tss\s*$", text, re.M | re.S)
    if not macro:
        check.cannot(f"no macro tss in {path}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.add((layer, tuple(round(float(value), 4) for value in rect.groups())))
        pins[name] = (direction.group(1) if direction else None, shapes)
    obstructions = {}
    body = re.search(r"^  OBS\s*$(.*?)^  END\s*$", macro.group(1), re.M | re.S)
    layer = None
    for line in (body.group(1) if body else "").splitlines():
        found = re.match(r"\s+LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            obstructions.setdefault(layer, []).append([float(value) for value in rect.groups()])
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def read_def_pins(check, text, path, units):
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        check.cannot(f"no PINS section in {path}")
    pins = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not placed or not layers or placed.group(3) != "N":
            check.cannot(f"{path}: pin {name} is unplaced, has no shape, or is turned ({block[:80]})")
        x, y = int(placed.group(1)), int(placed.group(2))
        shapes = set()
        for layer, x1, y1, x2, y2 in layers:
            shapes.add((layer, (round((x + int(x1)) / units, 4), round((y + int(y1)) / units, 4),
                                round((x + int(x2)) / units, 4), round((y + int(y2)) / units, 4))))
        pins[name] = (direction.group(1) if direction else None, shapes)
    return pins


def check_lef(arguments):
    check = Check("lef")
    if arguments.corner not in ("north-east", "south-east", "south-west", "north-west"):
        check.cannot(f"keep-out corner '{arguments.corner}' is none of north-east, south-east, south-west, north-west")
    text = read_text(check, arguments.def_file)
    units, die = die_area(check, text, arguments.def_file)
    size, lef_pins, obstructions = read_lef_pins(check, arguments.lef)
    def_pins = read_def_pins(check, text, arguments.def_file, units)
    if not def_pins or not lef_pins:
        check.cannot("no pins in the DEF or the LEF")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    check.result(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"size {size} um, the die {width:g} x {height:g} um")

    # signal pins
    signals = {name: value for name, value in lef_pins.items() if name not in ("VDD", "VSS")}
    missing = sorted(set(def_pins) - set(signals))
    extra = sorted(set(signals) - set(def_pins))
    check.result(not missing and not extra, f"{len(signals)} signal pins, those of the DEF ({len(def_pins)})"
                 + (f", without {some(missing)}" if missing else "") + (f", with {some(extra)}" if extra else ""))
    moved = sorted(name for name in set(def_pins) & set(signals) if def_pins[name][1] != signals[name][1])
    misdirected = sorted(name for name in set(def_pins) & set(signals) if def_pins[name][0] != signals[name][0])
    check.result(not moved, "each on the DEF's layer and place"
                 + (f", not {len(moved)}: " + some(f"{name} {sorted(signals[name][1])} for {sorted(def_pins[name][1])}"
                                                    for name in moved) if moved else ""))
    check.result(not misdirected, "each with the DEF's direction" + (f", not {some(misdirected)}" if misdirected else ""))

    # obstructions: M1 to M7 closed but for the keep-out
    keepout = float(arguments.keepout)
    east = arguments.corner.endswith("east")
    north = arguments.corner.startswith("north")

    def in_keepout(box):
        across = box[2] > width - keepout + 1e-6 if east else box[0] < keepout - 1e-6
        up = box[3] > height - keepout + 1e-6 if north else box[1] < keepout - 1e-6
        return across and up

    # The north-east corner keeps its lines as they were worded, so that its
    # earlier hand-offs still compare line for line.
    where = "the keep-out" if arguments.corner == "north-east" else f"the {arguments.corner} keep-out"
    for level in range(1, 8):
        layer = f"M{level}"
        boxes = obstructions.get(layer, [])
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        inside = [box for box in boxes if in_keepout(box)]
        pins_area = sum((x2 - x1) * (y2 - y1) for _, (_, shapes) in signals.items()
                        for shape_layer, (x1, y1, x2, y2) in shapes if shape_layer == layer)
        # the obstruction leaves the keep-out and each pin with its clearance open, and little else
        open_area = width * height - keepout * keepout - area
        check.result(not inside and area > 0 and open_area >= pins_area and open_area < 0.01 * width * height,
                     f"{layer} obstruction covers {area:.1f} of {width * height:.1f} um2, "
                     f"none in {where}" + (f", but {some(inside)}" if inside else ""))

    # supply pins on the straps of their own rail
    straps = {}
    special = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for layer, strap_width, x1, y1, x2, y2 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            half = int(strap_width) / 2
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            grow_x, grow_y = (half, 0) if x1 == x2 else (0, half)
            straps.setdefault((net, layer), []).append(
                ((min(x1, x2) - grow_x) / units, (min(y1, y2) - grow_y) / units,
                 (max(x1, x2) + grow_x) / units, (max(y1, y2) + grow_y) / units))
    for net in ("VDD", "VSS"):
        shapes = lef_pins.get(net, (None, set()))[1]
        loose = [shape for shape in shapes if shape[0] not in ("M8", "M9") or not any(
            x1 <= shape[1][0] + 1e-6 and y1 <= shape[1][1] + 1e-6 and shape[1][2] <= x2 + 1e-6
            and shape[1][3] <= y2 + 1e-6 for x1, y1, x2, y2 in straps.get((net, shape[0]), []))]
        check.result(shapes and not loose, f"{net}: {len(shapes)} shapes, each on a {net} strap of M8 or M9"
                     + (f", not {some(sorted(loose))}" if loose else ""))
    check.end()


# timing models

def read_signoff_timing(check, table):
    """Port delays and clocks, reference arrivals and port slacks (ps) of a sign-off run.

    Slacks are kept as the worst of each kind: ("clocked", OUTPUT), from a
    register to an output, ("input", INPUT) from an input to a register, and
    ("through", INPUT, OUTPUT) from an input to an output, each with the
    endpoint of that worst path."""
    delays = {}
    references = {}
    periods = {}
    figures = {"max": {}, "min": {}}
    ends = {"max": {}, "min": {}}
    lines = read_text(check, table).splitlines()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            words = fields[2:]
            clock = next((word.split(":", 1)[1] for word in words if word.startswith("clocks:")), None)
            port = next((word.split(":", 1)[1] for word in words if word.startswith("ports:")), None)
            side = "max" if "-max" in words else "min" if "-min" in words else None
            if clock is None or port is None or side is None:
                check.cannot(f"{table}: port delay not understood: {line[:80]}")
            entry = delays.setdefault(port, {"clock": clock, "direction": fields[1][4:-6]})
            if entry["clock"] != clock:
                check.cannot(f"{table}: port {port} has delays from two clocks")
            entry[side] = float(words[0]) * 1000
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif fields[0] == "clock" and len(fields) > 2:
            periods[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "slack" and len(fields) == 7:
            side, role, is_port, slack, end, start = fields[1:]
            if "/" not in start and is_port == "1":
                key = ("through", start, end)
            elif "/" not in start:
                key = ("input", start)
            elif is_port == "1":
                key = ("clocked", end)
            else:
                continue
            slack = float(slack) * 1000
            if slack < figures[side].get(key, float("inf")):
                figures[side][key] = slack
                ends[side][key] = end
    if lines[-1:] != ["end"] or not delays or not references or not periods:
        check.cannot(f"{table} is cut off, or holds no port delays, reference registers or clocks")
    return delays, references, periods, figures, ends


def read_input_paths(check, path):
    """Slacks of the flat block from each input: to an endpoint, and the worst."""
    paths = {}
    worst = {}
    for line in read_text(check, path).splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("path", "worst"):
            check.cannot(f"{path}: line not understood: {line[:60]}")
        kind, side, start, end, slack = fields
        if kind == "path":
            paths[(side, start, end)] = float(slack)
        else:
            worst[(side, start)] = (end, float(slack))
    return paths, worst


def read_context(check, path, ports):
    """Worst slacks (ps) of the model's top, keyed as in read_signoff_timing."""
    slacks = {}
    for line in read_text(check, path).splitlines():
        found = re.match(r"(\S+) \((\w+)\)\s+(\S+) \((\w+)\)\s+(-?[\d.]+)$", line)
        if not found:
            continue
        start, end, slack = found.group(1), found.group(3), float(found.group(5))
        if end.startswith("u_block/"):
            if start != end[len("u_block/"):]:
                check.cannot(f"{path}: the check at {end} starts at {start}")
            key = ("input", start)
        elif end in ports and start in ports:
            key = ("through", start, end)
        elif end in ports and start.startswith("u_block/"):
            key = ("clocked", end)
        else:
            check.cannot(f"{path}: a path from {start} to {end}, neither on a port nor on the model")
        slacks[key] = min(slacks.get(key, slack), slack)
    if not slacks:
        check.cannot(f"no paths in {path}")
    return slacks


def check_liberty(arguments):
    check = Check(f"liberty {Path(arguments.liberty).name}")
    delays, references, periods, figures, ends = read_signoff_timing(check, arguments.signoff_table)
    paths, worst = read_input_paths(check, arguments.inputs)
    ports = set(delays) | {"rst_n", "trst_n", "clk", "tck"}
    context = {side: read_context(check, f"{arguments.context}.{side}", ports) for side in ("max", "min")}

    # The flat block, timed here as sign-off does, must reach the reference
    # registers when sign-off says.
    arrivals = {}
    for line in read_text(check, arguments.arrivals).splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            check.cannot(f"{arguments.arrivals}: line not understood: {line[:60]}")
        clock, pin, drive, late, early = fields
        arrivals[(clock, drive)] = (float(late), float(early))
    for clock, (pin, mean) in sorted(references.items()):
        if (clock, "driven") not in arrivals or (clock, "ideal") not in arrivals:
            check.cannot(f"no arrivals at {pin} in {arguments.arrivals}")
        late, early = arrivals[(clock, "driven")]
        check.result(abs((late + early) / 2 - mean) <= arguments.reference_tolerance,
                     f"{clock} reaches {pin} at {early:.1f} to {late:.1f} ps, mean {(late + early) / 2:.2f}, "
                     f"sign-off's {mean:.2f}")

    # Sign-off's slack, from the model's in its top. Port delays there count
    # from the clock's source edge, so a register's launch or capture gains
    # the flat block's clock arrival at the reference register, without the
    # clock port's driver as in the top. An input also gains that driver's
    # spread between early and late. A path from an input to an output, or
    # one under set_max_delay, needs neither.
    #
    # The model's arc at an input is the worst path from it. Sign-off's table
    # keeps only the worst path at each endpoint, so where another start beats
    # an input at the endpoint of its worst path, the table gives a later one.
    # That input's figure then moves by the difference of the two paths in the
    # flat block.
    results = {}
    missing = []
    unbounded = set()
    moved = []
    for side in ("max", "min"):
        for key, figure in figures[side].items():
            if key[0] == "input" and key[1] not in delays:
                unbounded.add(key[1])
                continue
            if key[0] == "input":
                end = ends[side][key]
                if (side, key[1], end) not in paths or (side, key[1]) not in worst:
                    check.cannot(f"{arguments.inputs} has no {side} path from {key[1]} to {end}, or no worst one")
                worst_end, worst_slack = worst[(side, key[1])]
                if worst_end != end:
                    shift = worst_slack - paths[(side, key[1], end)]
                    if shift > 0:
                        check.cannot(f"{arguments.inputs}: the worst {side} path from {key[1]} "
                                     f"has more slack than the one to {end}")
                    figure += shift
                    moved.append((shift, f"{key[1]} {'setup' if side == 'max' else 'hold'}", worst_end, end))
            model = context[side].get(key)
            label = " ".join(key[1:]) + (" setup" if side == "max" else " hold")
            if model is None:
                missing.append(label)
                continue
            predicted = model
            clock = delays.get(key[1], {}).get("clock")
            if key[0] != "through" and clock is not None:
                late, early = arrivals[(clock, "ideal")]
                driven_late, driven_early = arrivals[(clock, "driven")]
                if key[0] == "clocked":
                    predicted += late if side == "max" else -early
                else:
                    predicted += (-late if side == "max" else early) + (driven_early - early) - (driven_late - late)
            results.setdefault((key[0], side), []).append((predicted - figure, label, figure, predicted))

    check.result(not missing, f"{sum(len(found) for found in results.values())} port paths of sign-off "
                 f"have arcs in the model" + (f", {len(missing)} have none: {some(missing)}" if missing else ""))
    # An input without a port delay is bounded by set_max_delay
    # -ignore_clock_latency alone, which a model's arcs relative to the clock
    # port cannot carry.
    if unbounded:
        print(f"NOTE  not compared, as no input delay times them: {some(sorted(unbounded))}")
    if not results:
        check.cannot("no port of sign-off's timing to compare")
    if moved:
        print(f"NOTE  {len(moved)} inputs compared on a worst path that sign-off's table does not hold: "
              + some(f"{label} {shift:+.1f} at {worst_end} for {end}" for shift, label, worst_end, end in sorted(moved)))

    # A few inputs may come out more pessimistic in the model than in
    # sign-off. In setup that may cost the top 2% of the port clock's period,
    # and in hold 25 ps, the same share of the core period. The model and the
    # flat sessions time inputs that share a net one at a time, as sign-off
    # does, since the router's timer otherwise widened these gaps.
    for (kind, side), found in sorted(results.items()):
        def under(result):
            if side == "min":
                return arguments.hold_pessimism
            return arguments.setup_pessimism * periods[delays[result[1].split()[0]]["clock"]]

        def allowed(result):
            if kind != "input":
                return abs(result[0]) <= arguments.tolerance
            return -under(result) <= result[0] <= arguments.tolerance
        off = [result for result in found if not allowed(result)]
        noted = [result for result in found if allowed(result) and result[0] < -arguments.tolerance]
        worst = max(found, key=lambda result: abs(result[0]))
        if kind != "input":
            bound = f"at most {arguments.tolerance:g} either way"
        elif side == "max":
            bound = f"at most {arguments.tolerance:g} optimistic, {arguments.setup_pessimism:.0%} of the period pessimistic"
        else:
            bound = f"at most {arguments.tolerance:g} optimistic, {arguments.hold_pessimism:g} pessimistic"
        check.result(not off, f"{kind} {'setup' if side == 'max' else 'hold'}: {len(found)} paths, model minus "
                     f"sign-off {min(r[0] for r in found):+.2f} to {max(r[0] for r in found):+.2f} ps "
                     f"({bound}), worst {worst[1]}, {worst[3]:.1f} for {worst[2]:.1f}"
                     + (f"; {len(off)} outside: {some(f'{r[1]} {r[0]:+.1f}' for r in off)}" if off else ""))
        if noted:
            print(f"NOTE  more pessimistic by over {arguments.tolerance:g} ps: "
                  f"{some((f'{r[1]} {r[0]:+.1f}' for r in sorted(noted)), 6)}")
    check.end()


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)

    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("def_file")
    gds.add_argument("report")
    gds.set_defaults(run=check_gds)

    netlist = views.add_parser("netlist")
    netlist.add_argument("full")
    netlist.add_argument("logic")
    netlist.add_argument("lef", nargs="+")
    netlist.set_defaults(run=check_netlist)

    spef = views.add_parser("spef")
    spef.add_argument("netlist")
    spef.add_argument("spef", nargs="+")
    spef.set_defaults(run=check_spef)

    sdc = views.add_parser("sdc")
    sdc.add_argument("sdc_dir")
    sdc.add_argument("config")
    sdc.add_argument("report")
    sdc.add_argument("timing")
    sdc.set_defaults(run=check_sdc)

    chains = views.add_parser("chains")
    chains.add_argument("chain_file")
    chains.add_argument("scan_dir")
    chains.set_defaults(run=check_chains)

    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("keepout")
    lef.add_argument("corner")
    lef.set_defaults(run=check_lef)

    liberty = views.add_parser("liberty")
    liberty.add_argument("liberty")
    liberty.add_argument("signoff_table")
    liberty.add_argument("arrivals")
    liberty.add_argument("inputs")
    liberty.add_argument("context")
    liberty.add_argument("--tolerance", type=float, default=3.0)
    liberty.add_argument("--setup-pessimism", type=float, default=0.02)
    liberty.add_argument("--hold-pessimism", type=float, default=25.0)
    liberty.add_argument("--reference-tolerance", type=float, default=0.5)
    liberty.set_defaults(run=check_liberty)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
