"""Top of one tss instance with the block's own ports, for timing its model.

usage: context_netlist.py NETLIST.v OUT.v
"""
import re
import sys

netlist, out_file = sys.argv[1:3]
text = re.sub(r"//[^\n]*", "", open(netlist).read())
module = re.search(r"\bmodule\s+tss\s*\(.*?\);(.*?)\bendmodule", text, re.S)
if not module:
    sys.exit(f"context_netlist: no module tss in {netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(1), re.M)
if not ports:
    sys.exit(f"context_netlist: no ports in {netlist}")

names = [name for _, _, name in ports]
lines = [f"module tss_context ({', '.join(names)});"]
lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
lines.append(f"  tss u_block ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"context: {len(names)} ports")
