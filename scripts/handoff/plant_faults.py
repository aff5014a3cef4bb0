"""Copies of hand-off views with one known fault each, for the checks' failing runs.

usage: plant_faults.py VIEW INPUT OUTPUT [TABLE PATHS]
  gds      a shape on M1 one micron outside the die
  lef      the first M4 pin one track (48 nm) up
  netlist  the first logic instance taken out
  spare    the first logic instance without connections (a spare tie cell) taken out
  spef     the first net's parasitics taken out
  sdc      the functional clock period 50 ps longer than the core period (INPUT and OUTPUT are folders)
  chains   the last flop of chain 5 moved to the end of chain 6, with the chains' headers to match
  hidden   the setup arc of one input 15 ps optimistic in a timing model, where the input's worst path
           ends elsewhere than sign-off's table (TABLE) names, as the flat block's paths (PATHS) show
"""
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"plant_faults: {message}")


def plant_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    box = top.bbox()
    metal = layout.layer(19, 0)
    step = int(1.0 / layout.dbu)
    top.shapes(metal).insert(db.Box(box.right + step, box.bottom, box.right + 2 * step, box.bottom + step))
    layout.write(target)


def plant_lef(source, target):
    text = Path(source).read_text()
    pin = re.search(r"^  PIN (?!VDD\b|VSS\b)(\S+)\n(?:(?!  END).*\n)*?\s+LAYER M4 ;\n"
                    r"(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M)
    if not pin:
        fail(f"no M4 pin in {source}")
    x1, y1, x2, y2 = (float(value) for value in pin.group(3, 4, 5, 6))
    moved = f"{pin.group(2)}RECT {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
    Path(target).write_text(text[:pin.start(2)] + moved + text[pin.end():])
    print(f"moved pin {pin.group(1)}")


def plant_netlist(source, target):
    text = Path(source).read_text()
    cell = re.search(r"^ (\w+) (\\\S+ |\w+) \(\.\w+\(.*?\);\n", text, re.M | re.S)
    if not cell:
        fail(f"no instance in {source}")
    Path(target).write_text(text[:cell.start()] + text[cell.end():])
    print(f"removed instance {cell.group(2).strip()}")


def plant_spare(source, target):
    text = Path(source).read_text()
    cell = re.search(r"^ (\w+) (\\\S+ |\w+) \(\);\n", text, re.M)
    if not cell:
        fail(f"no instance without connections in {source}")
    Path(target).write_text(text[:cell.start()] + text[cell.end():])
    print(f"removed instance {cell.group(2).strip()}, which has no connections")


def plant_spef(source, target):
    text = Path(source).read_text()
    start = text.find("\n*D_NET ")
    end = text.find("\n*END", start)
    if start < 0 or end < 0:
        fail(f"no net in {source}")
    print(f"removed the first net of the file, {text[start:end].split()[1]} in its name map")
    Path(target).write_text(text[:start] + text[end + len("\n*END"):])


def plant_sdc(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    mode = Path(target) / "tss_func.sdc"
    text = mode.read_text()
    period = "set clk_period $core_period\n"
    if text.count(period) != 1:
        fail(f"no one clk_period of $core_period in {mode}")
    mode.write_text(text.replace(period, "set clk_period [expr {$core_period + 50}]\n"))
    print(f"functional clock period 50 ps longer than the core period in {mode.name}")


def plant_chains(source, target):
    lines = Path(source).read_text().splitlines()
    chains = {}
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = [index, None]
        elif line == "end":
            chains[current][1] = index
    if 5 not in chains or 6 not in chains:
        fail(f"no chains 5 and 6 in {source}")
    last = max(index for index in range(*chains[5]) if lines[index].startswith("  flop "))
    moved = lines[last]
    fields = moved.split()
    count = sum(1 for index in range(*chains[6]) if lines[index].startswith("  flop "))
    fields[1] = str(count)
    lines.insert(chains[6][1], "  " + " ".join(fields))
    del lines[last]

    # The headers follow, so the file agrees with itself and only the scan
    # shift run can tell.
    for chain, change in ((5, -1), (6, 1)):
        header = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
        words = lines[header].split()
        words[5] = str(int(words[5]) + change)
        words[7] = str(1 - int(words[7]))
        lines[header] = " ".join(words)
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"moved {fields[2]} from chain 5 to chain 6")


def signoff_input_ends(table):
    ends = {}
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7 or fields[:2] != ["slack", "max"] or fields[3] != "0" or "/" in fields[6]:
            continue
        slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        if slack < ends.get(start, ("", float("inf")))[1]:
            ends[start] = (end, slack)
    return {start: end for start, (end, slack) in ends.items()}


def plant_hidden(source, target, table, input_paths, amount=15.0):
    paths = {}
    worst = {}
    for line in Path(input_paths).read_text().splitlines():
        kind, side, start, end, slack = line.split("\t")
        if side != "max":
            continue
        if kind == "path":
            paths[(start, end)] = float(slack)
        else:
            worst[start] = (end, float(slack))

    # The input whose worst path lies furthest below the one that sign-off's
    # table holds. Compared with the table's figure alone, its optimistic
    # model then still reads as pessimistic.
    gaps = []
    for start, end in signoff_input_ends(table).items():
        if start in worst and worst[start][0] != end and (start, end) in paths:
            gaps.append((worst[start][1] - paths[(start, end)], start, worst[start][0], end))
    if not gaps:
        fail(f"no input in {input_paths} whose worst path ends elsewhere than {table} names")
    gap, port, worst_end, end = min(gaps)
    if gap > -amount:
        fail(f"no input whose worst path is more than {amount:g} ps below the table's, {port} has {gap:+.1f}")

    text = Path(source).read_text()
    if 'time_unit : "1ps";' not in text:
        fail(f"{source} does not count time in ps")
    pin = re.search(rf'^    pin\("{re.escape(port)}"\) {{\n(?:(?!    }}\n).*\n)*?    }}\n', text, re.M)
    if not pin:
        fail(f"no pin {port} in {source}")
    arc = re.search(r"^      timing\(\) {\n(?:(?!      }\n).*\n)*?        timing_type : setup_rising;\n"
                    r"(?:(?!      }\n).*\n)*?      }\n", pin.group(), re.M)
    if not arc:
        fail(f"no setup arc at {port} in {source}")

    def earlier(values):
        return re.sub(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", lambda number: f"{round(float(number.group()) - amount, 2):g}",
                      values.group())

    tables, count = re.subn(r"values\(.*?\);", earlier, arc.group(), flags=re.S)
    if count != 2:
        fail(f"setup arc at {port} in {source} has {count} tables, not a rise and a fall one")
    start = pin.start() + arc.start()
    Path(target).write_text(text[:start] + tables + text[start + len(arc.group()):])
    Path(target).with_suffix(".port").write_text(port + "\n")
    print(f"setup of {port} {amount:g} ps optimistic, whose worst path ends at {worst_end}, "
          f"{-gap:.1f} ps below the table's to {end}")


PLANTERS = {"gds": plant_gds, "lef": plant_lef, "netlist": plant_netlist, "spare": plant_spare, "spef": plant_spef,
            "sdc": plant_sdc, "chains": plant_chains, "hidden": plant_hidden}

if __name__ == "__main__":
    if len(sys.argv) != (6 if sys.argv[1:2] == ["hidden"] else 4) or sys.argv[1] not in PLANTERS:
        sys.exit(__doc__)
    PLANTERS[sys.argv[1]](*sys.argv[2:])
