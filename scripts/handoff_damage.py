#!/usr/bin/env python3
"""Damaged copies of hand-off inputs, which check_handoff.py must reject."""

import argparse
import re
import sys
from pathlib import Path


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def damage_abstract(arguments):
    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    resized = moved = 0
    in_pin = False
    for index, line in enumerate(lines):
        size = re.match(r"^(\s*SIZE )(\S+) BY (\S+)( ;.*)$", line, re.DOTALL)
        if size and not resized:
            width, height = float(size.group(2)) - arguments.shrink, float(size.group(3)) - arguments.shrink
            lines[index] = f"{size.group(1)}{number(width)} BY {number(height)}{size.group(4)}"
            resized = 1
        if re.match(rf"^\s*PIN {re.escape(arguments.pin)}\s*$", line):
            in_pin = True
        elif re.match(rf"^\s*END {re.escape(arguments.pin)}\s*$", line):
            in_pin = False
        rect = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$", line, re.DOTALL)
        if in_pin and rect:
            x0, y0, x1, y1 = map(float, rect.group(2, 3, 4, 5))
            lines[index] = (f"{rect.group(1)}{number(x0 + arguments.move)} {number(y0)} "
                            f"{number(x1 + arguments.move)} {number(y1)}{rect.group(6)}")
            moved += 1
    if not resized or not moved:
        print(f"handoff_damage: no SIZE or no shape of pin {arguments.pin} in {arguments.source}")
        return 1
    Path(arguments.target).write_text("".join(lines))
    return 0


def shift_budgets(arguments):
    shifted = 0
    out = []
    for line in Path(arguments.source).read_text().splitlines(keepends=True):
        if re.match(r"^\s*set_(input|output)_delay\b", line) and arguments.ports in line:
            line, count = re.subn(r"(-(?:max|min) )(-?[0-9.]+)",
                                  lambda found: f"{found.group(1)}{number(float(found.group(2)) + arguments.shift)}",
                                  line)
            shifted += count
        out.append(line)
    if not shifted:
        print(f"handoff_damage: no budget names {arguments.ports} in {arguments.source}")
        return 1
    Path(arguments.target).write_text("".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("source")
    abstract.add_argument("target")
    abstract.add_argument("--pin", required=True)
    abstract.add_argument("--move", type=float, required=True, help="um along x")
    abstract.add_argument("--shrink", type=float, required=True, help="um off the width and the height")
    abstract.set_defaults(run=damage_abstract)

    budgets = commands.add_parser("budgets")
    budgets.add_argument("source")
    budgets.add_argument("target")
    budgets.add_argument("--ports", required=True, help="text in the port list of the delays to shift")
    budgets.add_argument("--shift", type=float, required=True, help="added to -max and -min")
    budgets.set_defaults(run=shift_budgets)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
