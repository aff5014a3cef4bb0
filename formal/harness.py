#!/usr/bin/env python3
"""Write the top module of a proof around one module of the design.

The module is placed as u_design with its inputs free. A second module with the
same ports (--copy), or a copy of one instance inside it (--shadow), runs beside
it, and their outputs are asserted equal at each rising edge of clk.
"""

import argparse
import json


def port_list(design, module):
    if module not in design["modules"]:
        raise SystemExit(f"harness.py: module {module} is not in the JSON")
    ports = design["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def declaration(kind, width, name):
    return f"{kind} logic [{width - 1}:0] {name}" if width > 1 else f"{kind} logic {name}"


def pairs(options, flag):
    result = {}
    for item in getattr(options, flag):
        key, _, value = item.partition("=")
        if not value:
            raise SystemExit(f"harness.py: --{flag} {item} has no '='")
        result[key] = value
    return result


def connect(ports, inputs, outputs):
    lines = [f"    .{name} ({inputs(name) if direction == 'input' else outputs(name)})"
             for name, direction, _ in ports]
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--copy", help="a module with the same ports, often a mutant")
    parser.add_argument("--shadow", help="PATH=MODULE, an instance inside u_design and its copy")
    parser.add_argument("--drive", action="append", default=[], help="PORT=EXPR for the copy's input")
    parser.add_argument("--when", action="append", default=[], help="PORT=EXPR, compare only then")
    parser.add_argument("--free", action="append", default=[], help="NAME=WIDTH or NAME=PORT, another free input")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.json) as handle:
        design = json.load(handle)
    ports = port_list(design, options.module)
    drive = pairs(options, "drive")
    when = pairs(options, "when")
    free = pairs(options, "free")

    header = [declaration("input", width, name) for name, direction, width in ports if direction == "input"]
    widths = {name: width for name, _, width in ports}
    for name, width in free.items():
        if not width.isdigit() and width not in widths:
            raise SystemExit(f"harness.py: --free {name} takes the width of {width}, which is no port")
        header.append(declaration("input", int(width) if width.isdigit() else widths[width], name))
    wires = ["  " + declaration("", width, f"design_{name}").strip() + ";"
             for name, direction, width in ports if direction == "output"]
    instances = ["", f"  {options.module} u_design (",
                 connect(ports, lambda name: name, lambda name: f"design_{name}"), "  );"]

    compared = []
    copy_ports = []
    if options.copy:
        copy_ports = ports
        wires += ["  " + declaration("", width, f"copy_{name}").strip() + ";"
                  for name, direction, width in ports if direction == "output"]
        instances += ["", f"  {options.copy} u_copy (",
                      connect(ports, lambda name: drive.get(name, name), lambda name: f"copy_{name}"), "  );"]
        compared = [(name, f"design_{name}", f"copy_{name}")
                    for name, direction, _ in ports if direction == "output"]
    elif options.shadow:
        path, _, module = options.shadow.partition("=")
        copy_ports = port_list(design, module)
        wires += ["  " + declaration("", width, f"shadow_{name}").strip() + ";"
                  for name, direction, width in copy_ports if direction == "output"]
        instances += ["", f"  {module} u_shadow (",
                      connect(copy_ports, lambda name: drive.get(name, f"{path}.{name}"),
                              lambda name: f"shadow_{name}"), "  );"]
        compared = [(name, f"{path}.{name}", f"shadow_{name}")
                    for name, direction, _ in copy_ports if direction == "output"]

    unknown = (set(drive) | set(when)) - {name for name, _, _ in copy_ports}
    if unknown:
        raise SystemExit(f"harness.py: the copy has no port {', '.join(sorted(unknown))}")

    # Included properties come before the instances, so that the copy's inputs can use them.
    body = wires
    for name in options.include:
        body += ["", f'  `include "{name}"']
    body += instances

    if compared:
        body += ["", "  always_ff @(posedge clk) begin"]
        for name, first, second in compared:
            check = f"assert ({first} == {second});"
            if name in when:
                check = f"if ({when[name]}) {check}"
            body.append(f"    {check}")
        body.append("  end")

    with open(options.output, "w") as handle:
        handle.write(f"module {options.name}\n  import tss_pkg::*;\n(\n  ")
        handle.write(",\n  ".join(header))
        handle.write("\n);\n\n")
        handle.write("\n".join(body))
        handle.write("\n\nendmodule\n")


if __name__ == "__main__":
    main()
