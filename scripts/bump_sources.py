#!/usr/bin/env python3
"""Write the bump feed points of the power grid for sign-off's IR analysis.

Usage: bump_sources.py FINAL.def OUT.toml

The block is fed from a bump array of 50 um pitch per rail, VDD and VSS
staggered by half a pitch in both directions, so that neighbouring bumps of
the two rails stand 35 um apart. The array is aligned to the PHYs, which
draw 30 mA each through the middles of their M7 supply pins. In the first
PHY's column a VSS bump stands at the height of the pin middles, over the
PHY's VSS pins at 30 and 40 um, and VDD bumps stand 25 um above and below
it, over the VDD pins at 5 and 15 um. Both PHYs share one column. The second
PHY's pin middles lie a whole number of half pitches away, give or take a
little, so a row of one rail or the other crosses them too, and the array
takes the mean of the two offsets on the half pitch. In the 4:3 layout the
PHYs are a little less than four pitches apart, both under rows of one rail.
In the 2:1 layout they are two and a half pitches apart, one under a VSS row
and the other under a VDD row. Each bump feeds the M9 straps of its net that
lie under its 16 um pad, at the pad's centre line.

The current of a PHY pin reaches the grid through the nearest M8 strap of
its rail. The rail whose row stands over a PHY has its bumps within a few
microns, and the other rail's bumps stand 25 um away, so the rows are given
to the rails such that the rail without a row over a PHY is the one whose M8
strap passes nearer that PHY's pin middles. Of the two ways, the one with
the smaller largest such distance is taken, and VSS over the first PHY on a
tie.

The file records the die it was made for, and the script refuses to write
over a file made for another die, so that one layout's bumps never replace
another's.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0
LAYER = "M9"
PHY_MASTER = "slink_phy"
PHY_WIDTH = 45.0
PHY_HEIGHT = 110.0
# The PHY's supply pins run its whole height; sign-off draws its current at
# their middles. VSS pins stand at 10, 20, 30 and 40 um from its west edge.
PHY_PIN_MIDDLE = 55.0
PHY_VSS_X = 35.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"\n\s*- {net} .*?;\n", special, re.S)
        if not block:
            raise SystemExit(f"{path}: no special net {net}")
        found = re.findall(rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)",
                           block.group(0))
        found = [(x0, y0, y1) for x0, y0, x1, y1 in found if x1 in ("*", x0)]
        if not found:
            raise SystemExit(f"{path}: net {net} has no {LAYER} straps")
        straps[net] = [(float(x) / units, float(y0) / units, float(y1) / units)
                       for x, y0, y1 in found]
        rows = re.findall(rf"M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block.group(0))
        rows = [(float(y) / units, float(width) / units) for width, x0, y, x1, y1 in rows if y1 in ("*", y)]
        if not rows:
            raise SystemExit(f"{path}: net {net} has no M8 straps")
        straps["M8 " + net] = rows
    phys = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(
            rf"\n\s*- (\S+) {PHY_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        phys.append((name, float(x) / units, float(y) / units))
    if len(phys) != 2:
        raise SystemExit(f"{path}: expected two {PHY_MASTER} instances, found {len(phys)}")
    return die, straps, phys


def array_offset(phys):
    """Offset of the VSS sites from the origin, in x and y, aligned to the PHYs."""
    x = phys[0][1] + PHY_VSS_X
    half = PITCH / 2
    residues = [(y + PHY_PIN_MIDDLE) % PITCH for _, _, y in phys]
    base = residues[0]
    unwrapped = [base + ((r - base + half / 2) % half - half / 2) for r in residues]
    for (name, _, _), residue, aligned in zip(phys, residues, unwrapped):
        print(f"{name}: pin middles {abs(residue - base - round((residue - base) / half) * half):.2f} um "
              f"from the first PHY's rows, {abs(aligned - sum(unwrapped) / len(unwrapped)):.2f} um from the array's")
    return x % PITCH, (sum(unwrapped) / len(unwrapped)) % PITCH


def strap_distance(rows, y):
    """Distance from a height to the nearest edge of an M8 strap, 0 inside one."""
    return min(max(0.0, abs(y - centre) - width / 2) for centre, width in rows)


def rail_over(offset, y):
    """The rail whose bump row stands nearest the height y, VSS rows at offset."""
    distance = (y - offset) % PITCH
    return "VSS" if min(distance, PITCH - distance) <= PITCH / 4 else "VDD"


def row_choice(vss_y, phys, straps):
    """VSS row offset that leaves each PHY's other rail with the nearer strap."""
    options = []
    for offset in (vss_y, (vss_y + PITCH / 2) % PITCH):
        far = []
        for name, _, y in phys:
            other = "VDD" if rail_over(offset, y + PHY_PIN_MIDDLE) == "VSS" else "VSS"
            far.append(strap_distance(straps["M8 " + other], y + PHY_PIN_MIDDLE))
        options.append((max(far), offset, far))
    # min keeps the first of equal options, VSS over the first PHY
    best = min(options, key=lambda option: option[0])
    for (name, _, y), distance in zip(phys, best[2]):
        print(f"{name}: {rail_over(best[1], y + PHY_PIN_MIDDLE)} row over the pin middles, "
              f"the other rail's M8 strap {distance:.2f} um from them")
    return best[1]


def bumps(die, phys, straps):
    width, height = die[2] - die[0], die[3] - die[1]
    vss_x, vss_y = array_offset(phys)
    vss_y = row_choice(vss_y, phys, straps)
    grid = {}
    for net, (x_start, y_start) in (("VSS", (vss_x, vss_y)),
                                    ("VDD", ((vss_x + PITCH / 2) % PITCH, (vss_y + PITCH / 2) % PITCH))):
        grid[net] = [(x_start + PITCH * i, y_start + PITCH * j)
                     for i in range(int(width // PITCH) + 1)
                     for j in range(int(height // PITCH) + 1)
                     if x_start + PITCH * i < width and y_start + PITCH * j < height]
    for name, x, y in phys:
        over = {net: sum(1 for bx, by in centres
                         if x <= bx <= x + PHY_WIDTH and y <= by <= y + PHY_HEIGHT)
                for net, centres in grid.items()}
        print(f"{name}: {over['VDD']} VDD and {over['VSS']} VSS bumps over its body")
    return grid


def feed_points(grid, straps):
    points = {}
    for net, centres in grid.items():
        found = []
        for bx, by in centres:
            for x, y0, y1 in straps[net]:
                if abs(x - bx) <= PAD / 2 and y0 <= by <= y1:
                    found.append((round(x, 3), round(by, 3)))
        if not found:
            raise SystemExit(f"no {net} strap lies under any bump")
        points[net] = sorted(set(found))
    return points


def die_line(die):
    return "# die " + " ".join(f"{value:g}" for value in die)


def main(arguments):
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    die, straps, phys = read_def(arguments[0])
    try:
        recorded = [line.rstrip("\n") for line in open(arguments[1]) if line.startswith("# die ")]
    except FileNotFoundError:
        recorded = []
    if recorded and recorded[0] != die_line(die):
        raise SystemExit(f"{arguments[1]} was made for another outline ({recorded[0][2:]}), "
                         f"not {die_line(die)[2:]} of {arguments[0]}")
    points = feed_points(bumps(die, phys, straps), straps)
    lines = ["# Bump feed points for the IR analysis, generated by scripts/bump_sources.py",
             die_line(die), "", "[power]"]
    for net, found in points.items():
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in found)
        lines.append(f"sources.{net} = [{entries}]")
    open(arguments[1], "w").write("\n".join(lines) + "\n")
    print(" ".join(f"{net}: {len(found)} points" for net, found in points.items()))


if __name__ == "__main__":
    main(sys.argv[1:])
