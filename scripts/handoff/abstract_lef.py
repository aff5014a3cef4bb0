"""Abstract LEF of tss for the SoC, from the layout tool's abstract and the final DEF.

usage: abstract_lef.py RAW.lef FINAL.def TECH.lef KEEPOUT_UM CORNER OUT.lef
  CORNER  the keep-out's corner of the die: north-east, south-east, south-west or north-west
"""
import re
import sys

import klayout.db as db

# bump plan of the power grid, as in scripts/power_sources.py
PITCH = 40.0
FIRST = 20.0
LANDING = 16.0

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CORNERS = ("north-east", "south-east", "south-west", "north-west")


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = db.Box(*[int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])
    start = text.find("\nSPECIALNETS")
    if start < 0:
        fail(f"no SPECIALNETS in {path}")
    special = text[start:text.index("\nEND SPECIALNETS", start)]

    # supply straps by net and layer
    straps = {(net, layer): db.Region() for net in ("VDD", "VSS") for layer in SUPPLY_LAYERS}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            straps[(net, layer)].insert(box.enlarged(half if x1 == x2 else 0, half if y1 == y2 else 0))
    for key, region in straps.items():
        if region.is_empty():
            fail(f"no {key[1]} straps of {key[0]} in {path}")
    return units, die, straps


def read_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        head = re.match(r"LAYER (\S+)\s*$", line)
        if head:
            layer = head.group(1)
            continue
        pitch = re.match(r"\s+PITCH ([\d.]+)", line)
        if layer and pitch and layer not in pitches:
            pitches[layer] = float(pitch.group(1))
    return pitches


def read_raw(path):
    """Header lines up to the macro, and each signal pin's block and shapes."""
    lines = open(path).read().split("\n")
    header = []
    for line in lines:
        if line.startswith("MACRO"):
            break
        if not line.startswith("#"):
            header.append(line)
    pins = []
    current = None
    for line in lines:
        start = re.match(r"  PIN (\S+)$", line)
        if start:
            current = {"name": start.group(1), "lines": [line], "shapes": []}
            layer = None
            continue
        if current is None:
            continue
        current["lines"].append(line)
        layer_line = re.match(r"\s+LAYER (\S+) ;", line)
        if layer_line:
            layer = layer_line.group(1)
        rect = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            current["shapes"].append((layer, [float(value) for value in rect.groups()]))
        if line == f"  END {current['name']}":
            pins.append(current)
            current = None
    return header, pins


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids():
        box = polygon.bbox()
        if polygon.area() != box.area():
            fail(f"a shape that is not a rectangle: {polygon}")
        boxes.append(box)
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def rect_line(box, units, indent):
    return f"{indent}RECT {box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g} ;"


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    raw_lef, def_file, tech_lef, keepout_um, corner, out_lef = sys.argv[1:7]
    if corner not in CORNERS:
        fail(f"keep-out corner '{corner}' is none of {', '.join(CORNERS)}")
    units, die, straps = read_def(def_file)
    pitches = read_pitches(tech_lef)
    header, pins = read_raw(raw_lef)
    signal_pins = [pin for pin in pins if pin["name"] not in ("VDD", "VSS")]
    if not signal_pins:
        fail(f"no signal pins in {raw_lef}")

    def dbu(value):
        return int(round(value * units))

    keepout = dbu(float(keepout_um))
    left = die.right - keepout if corner.endswith("east") else die.left
    bottom = die.top - keepout if corner.startswith("north") else die.bottom
    keepout_box = db.Box(left, bottom, left + keepout, bottom + keepout)

    # landings of the bumps, by rail
    landings = {"VDD": [], "VSS": []}
    column = 0
    x = FIRST
    while x <= die.right / units:
        row = 0
        y = FIRST
        while y <= die.top / units:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            half = LANDING / 2
            landings[net].append(db.Box(dbu(x - half), dbu(y - half), dbu(x + half), dbu(y + half)))
            y += PITCH
            row += 1
        x += PITCH
        column += 1

    # supply pins, one port for each landing
    supply_ports = {"VDD": [], "VSS": []}
    supply_shapes = {layer: db.Region() for layer in SUPPLY_LAYERS}
    for net in ("VDD", "VSS"):
        for landing in landings[net]:
            port = []
            for layer in reversed(SUPPLY_LAYERS):
                pieces = straps[(net, layer)] & db.Region(landing)
                if pieces.is_empty():
                    continue
                supply_shapes[layer] += pieces
                port.append((layer, rectangles(pieces)))
            if port:
                supply_ports[net].append(port)
        if not supply_ports[net]:
            fail(f"no {net} strap lies under a {net} landing")

    # obstructions
    # M1 to M7 are closed over the die but for the keep-out. Each signal pin
    # is left open one track pitch around, so the top's wire can reach it.
    obstructions = {}
    for layer in SIGNAL_LAYERS:
        region = db.Region(die) - db.Region(keepout_box)
        clearance = dbu(pitches.get(layer, 0.0))
        for pin in signal_pins:
            for pin_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if pin_layer == layer:
                    region -= db.Region(db.Box(dbu(x1), dbu(y1), dbu(x2), dbu(y2)).enlarged(clearance, clearance))
        obstructions[layer] = rectangles(region)
    # M8 and M9 carry the supply straps, which are pins under the landings
    # and obstructions elsewhere.
    for layer in SUPPLY_LAYERS:
        region = (straps[("VDD", layer)] + straps[("VSS", layer)]) - supply_shapes[layer]
        obstructions[layer] = rectangles(region)

    # the LEF
    out = [line for line in header if line.strip()]
    out += ["", "MACRO tss", "  CLASS BLOCK ;", "  FOREIGN tss 0 0 ;", "  ORIGIN 0 0 ;",
            f"  SIZE {die.width() / units:g} BY {die.height() / units:g} ;"]
    for pin in signal_pins:
        out += pin["lines"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for port in supply_ports[net]:
            out.append("    PORT")
            for layer, boxes in port:
                out.append(f"      LAYER {layer} ;")
                out += [rect_line(box, units, "        ") for box in boxes]
            out.append("    END")
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out += [rect_line(box, units, "      ") for box in obstructions[layer]]
    out += ["  END", "END tss", "", "END LIBRARY", ""]
    with open(out_lef, "w") as lef:
        lef.write("\n".join(out))
    print(f"abstract: {len(signal_pins)} signal pins, {len(supply_ports['VDD'])} VDD and "
          f"{len(supply_ports['VSS'])} VSS landings, "
          f"{sum(len(boxes) for boxes in obstructions.values())} obstruction rectangles")


if __name__ == "__main__":
    main()
