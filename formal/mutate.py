#!/usr/bin/env python3
"""Copy an RTL file with its module renamed and one piece of text changed.

Each text given must occur exactly once in the file, so that a change of the
RTL stops the proof instead of leaving a copy that is no mutant.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="OLD=NEW")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()

    old_name, _, new_name = options.module.partition("=")
    changes = [(f"module {old_name}", f"module {new_name}")] + options.replace
    for old, new in changes:
        pattern = re.escape(old) + (r"\b" if old[-1].isalnum() else "")
        count = len(re.findall(pattern, text))
        if count != 1:
            sys.exit(f"mutate.py: {options.source} has {count} copies of '{old}', expected exactly one")
        text = re.sub(pattern, lambda match: new, text)

    with open(options.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
