#!/usr/bin/env python3
"""Hold a routed DEF to the PHY keep-outs.

Usage: check_keepouts.py ROUTED.def

No cell may lie inside a PHY or its halo, and no wire of a net that does not
reach that PHY may cross the PHY or its halo on M1 to M7. A net that reaches
the PHY may, since its pin access runs through the halo. Exits 1 on any miss,
and on a DEF it cannot read.
"""

import re
import sys

PHY_MASTER = "slink_phy"
LAYERS = {f"M{n}" for n in range(1, 8)}
PHY_SIZE = (45.0, 110.0)


def fail(text):
    print(f"check_keepouts: {text}")
    sys.exit(1)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"no {name} section")
    return text[start:end + 1]


def main(arguments):
    if len(arguments) != 1:
        fail("usage: check_keepouts.py ROUTED.def")
    try:
        text = open(arguments[0]).read()
    except OSError as error:
        fail(str(error))
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail("no UNITS line")
    units = float(found.group(1))

    # PHYs with their halos
    components = section(text, "COMPONENTS")
    zones = {}
    for name, x, y, orient, halo in re.findall(
            rf"\n\s*- (\S+) {PHY_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
            r"(?: \+ HALO (\d+) \d+ \d+ \d+)?", components):
        width, height = PHY_SIZE if orient in ("N", "S", "FN", "FS") else PHY_SIZE[::-1]
        x, y = float(x) / units, float(y) / units
        margin = float(halo or 0) / units
        zones[name] = (x - margin, y - margin, x + width + margin, y + height + margin)
    if len(zones) != 2:
        fail(f"expected two {PHY_MASTER} instances, found {len(zones)}")
    misses = []

    # Cells
    for name, master, x, y in re.findall(
            r"\n\s*- (\S+) (\S+) \+ (?:[A-Z ]+\+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if master == PHY_MASTER:
            continue
        px, py = float(x) / units, float(y) / units
        for phy, (x0, y0, x1, y1) in zones.items():
            if x0 < px < x1 and y0 < py < y1:
                misses.append(f"cell {name} ({master}) at ({px}, {py}) inside {phy} or its halo")

    # Wires
    nets = section(text, "NETS")
    count = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split(None, 1)[0]
        reached = set(re.findall(r"\( (\S+) \S+ \)", block.split("+", 1)[0]))
        count += 1
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", block):
            if layer not in LAYERS:
                continue
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            xs, ys = [], []
            for x, y in coords:
                xs.append(float(x) / units if x != "*" else xs[-1])
                ys.append(float(y) / units if y != "*" else ys[-1])
            box = (min(xs), min(ys), max(xs), max(ys))
            for phy, (x0, y0, x1, y1) in zones.items():
                if phy in reached:
                    continue
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    misses.append(f"net {name} on {layer} crosses {phy} or its halo at {box}")
    if count == 0:
        fail("no nets read")

    for miss in misses[:20]:
        print(miss)
    print(f"{arguments[0]}: {count} nets, {len(zones)} PHYs, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
