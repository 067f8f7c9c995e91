#!/usr/bin/env python3
"""Design file of a speed grade: another layout's, at the period of its constraints."""
import json
import re
import sys

source, constraints, output = sys.argv[1:4]
flow_config = sys.argv[4]
flow_constraints = sys.argv[5:]

# The grade's constraints hold its period, in ps, as the one value that the
# clock and its bounds follow
found = re.findall(r"^set core_period ([0-9.]+)\s*$", open(constraints).read(), re.MULTILINE)
if len(found) != 1:
    sys.exit(f"{constraints}: expected one 'set core_period' line, found {len(found)}")
period_ns = float(found[0]) / 1000.0

design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit(f"{source}: clk is not the first clock")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"] = {"config": flow_config, "sdc": flow_constraints}

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
