#!/usr/bin/env python3
"""Writes an SDC with the project's own sourced constraint files inlined.

Usage: flatten_sdc.py INPUT OUTPUT

A hand-off SDC must stand alone, so each 'source constraints/NAME.sdc' line
is replaced by that file, read from the project's root, recursively. Other
source lines are kept as they are.
"""
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def flatten(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    lines = []
    for line in open(path):
        found = SOURCE.match(line)
        if found:
            lines.append(f"# {found.group(1)}\n")
            lines.extend(flatten(found.group(1), seen + [path]))
            lines.append(f"# end of {found.group(1)}\n")
        else:
            lines.append(line)
    return lines


if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
text = flatten(sys.argv[1], [])
if any(SOURCE.match(line) for line in text):
    sys.exit(f"{sys.argv[1]}: a sourced file is left")
with open(sys.argv[2], "w") as output:
    output.writelines(text)
