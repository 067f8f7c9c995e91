#!/usr/bin/env python3
"""Writes an SDC with the project's own sourced constraint files inlined.

Usage: flatten_sdc.py INPUT OUTPUT
       flatten_sdc.py --config SIGNOFF_CONFIG --mode MODE OUTPUT

A hand-off SDC must stand alone, so each 'source constraints/NAME.sdc' line
is replaced by that file, read from the project's root, recursively. Other
source lines are kept as they are. With --config, the input is every SDC
that the sign-off configuration (with its included files) gives the mode,
in its order, so that the hand-off carries the constraints that the layout
was signed off with.
"""
import argparse
import re
import sys
import tomllib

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


def config_modes(path, seen=()):
    if path in seen:
        sys.exit(f"{path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    modes = list(config.get("mode", []))
    for name in includes:
        modes.extend(config_modes(name, seen + (path,)))
    return modes


parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2])
parser.add_argument("--config")
parser.add_argument("--mode")
parser.add_argument("paths", nargs="+")
args = parser.parse_args()

if args.config:
    if not args.mode or len(args.paths) != 1:
        sys.exit(__doc__.strip())
    found = [mode for mode in config_modes(args.config) if mode.get("name") == args.mode]
    if len(found) != 1:
        sys.exit(f"{args.config}: {len(found)} modes named {args.mode}, expected one")
    inputs = found[0].get("sdc", [])
    if isinstance(inputs, str):
        inputs = [inputs]
    if not inputs:
        sys.exit(f"{args.config}: mode {args.mode} names no SDC")
    output = args.paths[0]
    text = [f"# Mode {args.mode} of {args.config}: {' '.join(inputs)}\n"]
    for path in inputs:
        text.append(f"# {path}\n")
        text.extend(flatten(path, []))
        text.append(f"# end of {path}\n")
else:
    if args.mode or len(args.paths) != 2:
        sys.exit(__doc__.strip())
    inputs, output = args.paths[:1], args.paths[1]
    text = flatten(inputs[0], [])

if any(SOURCE.match(line) for line in text):
    sys.exit(f"{' '.join(inputs)}: a sourced file is left")
with open(output, "w") as file:
    file.writelines(text)
