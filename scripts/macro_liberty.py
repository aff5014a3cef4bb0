"""Writes run-time copies of the SRAM Liberty files without internal power.

Usage: python3 macro_liberty.py OUT_DIR LIB...

The locked macro powers stand for each macro's whole dynamic power, so the
clock-pin energy that the kit's views charge would count it twice. Timing,
leakage and every other group stay as they are.
"""

import os
import re
import sys

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

for path in sys.argv[2:]:
    text = open(path).read()
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    if removed == 0:
        sys.exit(f"macro_liberty: no internal power group in {path}")
    name = os.path.basename(path)
    with open(os.path.join(out_dir, name), "w") as out:
        out.write(f"/* {name} without its internal_power groups, written by scripts/macro_liberty.py */\n")
        out.write("".join(kept))
    print(f"macro_liberty: {name}, {removed} internal power groups removed")
