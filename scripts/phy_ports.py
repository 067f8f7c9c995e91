#!/usr/bin/env python3
"""Worst setup and hold slack at the PHY ports, from sign-off's timing tables.

Usage: phy_ports.py SIGNOFF_DIR [PENDING_LIST [KEY]] [--setup-target PS] [--hold-target PS]

With the pending list, a missed target listed there as KEY:NAME is
reported as open instead of failing. KEY is phy-ports unless a
derivative's checks name their own (phy-ports-wide). The targets default
to those of release 1.1.
"""

import argparse
import math
import os
import re
import sys

PHYS = ("u_phy_left", "u_phy_right")
MODE = "func"
CORNERS = ("SS", "FF")
CHECKS = {"max": "setup", "min": "hold"}

# Groups that the PHY drives are matched on the startpoint, the others on the endpoint
INTO = "PHY to intake"
OUT = "intake to PHY"
GROUPS = (
    ("rx_word", INTO, True),
    ("rx_valid", INTO, False),
    ("link_up", INTO, False),
    ("pop", OUT, False),
    ("lane_ctrl", OUT, True),
)


# Target of release 1.1: setup into each PHY at SS, with its FF hold kept
SETUP_TARGET = 60.0
HOLD_TARGET = 8.7


class CheckError(Exception):
    pass


def group_patterns():
    patterns = []
    for phy in PHYS:
        for group, direction, bus in GROUPS:
            index = r"\[\d+\]" if bus else ""
            patterns.append((phy, group, direction, re.compile(f"{re.escape(phy)}/{group}{index}")))
    return patterns


def read_slacks(path, patterns):
    """Worst path of each PHY pin group and check, from one corner's sta.tsv."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    worst = {}
    last = ""
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            last = line.rstrip("\n")
            fields = last.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: unreadable slack line, {len(fields)} fields: {last}")
            _, side, role, port, value, endpoint, startpoint = fields
            try:
                slack = float(value)
            except ValueError:
                slack = math.nan
            if side not in CHECKS or port not in ("0", "1") or not math.isfinite(slack) \
                    or not role or not endpoint or not startpoint:
                raise CheckError(f"{path}:{number}: unreadable slack line: {last}")

            for phy, group, direction, pattern in patterns:
                pin = startpoint if direction == INTO else endpoint
                if not pattern.fullmatch(pin):
                    continue
                if role != CHECKS[side]:
                    raise CheckError(f"{path}:{number}: {role} check on a PHY port path: {last}")
                # An endpoint has one line for each path group that reaches it, so the least slack is kept
                for key in ((phy, group, CHECKS[side]), (pin, CHECKS[side])):
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, startpoint, endpoint)

    # Sign-off writes the end line last, so a file without it was cut short
    if last != "end":
        raise CheckError(f"{path}: no end line, the file is incomplete")
    return worst


def cell(found, phy, direction):
    if found is None:
        return f"{'none':>7}"
    slack, startpoint, endpoint = found
    pin = startpoint if direction == INTO else endpoint
    return f"{1000 * slack:7.1f}  {pin[len(phy) + 1:]}"


def open_targets(pending, key):
    names = set()
    if pending is None:
        return names
    with open(pending, encoding="utf-8") as rows:
        for row in rows:
            found = re.match(re.escape(key) + r":(\S+)", row)
            if found:
                names.add(found.group(1))
    return names


def input_windows(phy, slacks):
    """Setup at SS and hold at FF on each PHY input pin, and the window they leave."""
    pins = sorted({key[0] for key in slacks["SS"] if len(key) == 2 and key[0].startswith(phy + "/")
                   and key[1] == "setup" and not re.search(r"/(rx_word|rx_valid|link_up)", key[0])})
    if not pins:
        raise CheckError(f"{phy}: no input pin with a setup path at SS")
    print()
    print(f"{'input pin':<16} {'setup SS':>9} {'hold FF':>8} {'window':>7}")
    for pin in pins:
        # A pin without one of its paths is a miss of the group table above
        setup = slacks["SS"].get((pin, "setup"))
        hold = slacks["FF"].get((pin, "hold"))
        if setup is None or hold is None:
            print(f"{pin[len(phy) + 1:]:<16} {'none' if setup is None else f'{1000 * setup[0]:.1f}':>9} "
                  f"{'none' if hold is None else f'{1000 * hold[0]:.1f}':>8} {'none':>7}")
            continue
        setup_ps, hold_ps = 1000 * setup[0], 1000 * hold[0]
        print(f"{pin[len(phy) + 1:]:<16} {setup_ps:9.1f} {hold_ps:8.1f} {setup_ps + hold_ps:7.1f}")


def check(signoff_dir, pending=None, pending_key="phy-ports", setup_target=SETUP_TARGET, hold_target=HOLD_TARGET):
    timing_dir = os.path.join(signoff_dir, "timing", MODE)
    if not os.path.isdir(timing_dir):
        raise CheckError(f"{timing_dir} is missing")
    patterns = group_patterns()
    slacks = {}
    for corner in CORNERS:
        corner_dir = os.path.join(timing_dir, corner)
        if not os.path.isdir(corner_dir):
            raise CheckError(f"{corner_dir} is missing")
        slacks[corner] = read_slacks(os.path.join(corner_dir, "sta.tsv"), patterns)

    columns = [(kind, corner) for kind in CHECKS.values() for corner in CORNERS]
    misses = []
    targets = []
    print(f"PHY port slack in ps, mode {MODE}, from {signoff_dir}")
    for phy in PHYS:
        print()
        print(phy)
        rows = [["group", "direction"] + [f"{kind} {corner}" for kind, corner in columns]]
        worst_paths = {}
        for group, direction, _ in GROUPS:
            row = [group, direction]
            for kind, corner in columns:
                found = slacks[corner].get((phy, group, kind))
                row.append(cell(found, phy, direction))
                if found is None:
                    misses.append(f"{phy} {group}: no {kind} path at {corner}")
                    continue
                if found[0] < 0:
                    misses.append(f"{phy} {group}: {kind} slack {1000 * found[0]:.1f} ps at {corner}")
                key = (direction, kind)
                if key not in worst_paths or found[0] < worst_paths[key][0]:
                    worst_paths[key] = found + (corner,)
            rows.append(row)
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

        print()
        for direction in (INTO, OUT):
            for kind in CHECKS.values():
                if (direction, kind) in worst_paths:
                    slack, startpoint, endpoint, corner = worst_paths[(direction, kind)]
                    print(f"worst {kind}, {direction}: {1000 * slack:.1f} ps at {corner}, "
                          f"from {startpoint} to {endpoint}")

        setup = worst_paths.get((OUT, "setup"))
        hold = worst_paths.get((OUT, "hold"))
        if setup is not None and hold is not None:
            print(f"target: setup into the PHY at least {setup_target:.1f} ps with hold at least "
                  f"{hold_target:.1f} ps")
            if 1000 * setup[0] < setup_target or 1000 * hold[0] < hold_target:
                targets.append(f"{phy}: setup into the PHY {1000 * setup[0]:.1f} ps at {setup[3]}, "
                               f"hold {1000 * hold[0]:.1f} ps at {hold[3]}, under the target")
        input_windows(phy, slacks)

    print()
    listed = open_targets(pending, pending_key)
    for target in targets:
        if "setup_target" in listed:
            print(f"open: {target}")
        else:
            misses.append(target)
    for miss in misses:
        print(f"miss: {miss}")
    print("PHY PORTS FAIL" if misses else "PHY PORTS PASS")
    return 1 if misses else 0


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2].removeprefix("Usage: "))
    parser.add_argument("signoff_dir")
    parser.add_argument("pending", nargs="?")
    parser.add_argument("key", nargs="?", default="phy-ports")
    parser.add_argument("--setup-target", type=float, default=SETUP_TARGET)
    parser.add_argument("--hold-target", type=float, default=HOLD_TARGET)
    options = parser.parse_args(arguments)
    try:
        return check(options.signoff_dir, options.pending, options.key, options.setup_target, options.hold_target)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}")
        print("PHY PORTS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
