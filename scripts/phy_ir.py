#!/usr/bin/env python3
"""Static drop at each PHY's supply pins, from sign-off's voltage files.

Usage: phy_ir.py check SIGNOFF_DIR DEF
       phy_ir.py damage SIGNOFF_DIR DAMAGED_DIR

Sign-off's voltage files give one row for each supply terminal of each
instance, at the node where its current is drawn.
"""

import csv
import os
import re
import shutil
import sys

PHY_MASTER = "slink_phy"
SUPPLY_VOLTS = 0.7
LIMIT_PCT = 2.0
DRAW_MA = 30.0
RAILS = {"VDD": "power", "VSS": "ground"}


class CheckError(Exception):
    pass


def read_phys(def_path):
    """Names of the placed PHY instances."""
    phys = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+.*\+\s+(?:FIXED|PLACED)\s" % PHY_MASTER)
    with open(def_path) as lines:
        for line in lines:
            found = pattern.search(line)
            if found:
                phys.append(found.group(1))
    if len(phys) != 2:
        raise CheckError(f"{def_path}: {len(phys)} placed {PHY_MASTER} instances, expected 2")
    return sorted(phys)


def read_voltages(path, instances):
    """Voltages at the supply terminals of the given instances, by instance."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    found = {name: [] for name in instances}
    with open(path) as stream:
        reader = csv.reader(stream)
        header = [field.strip().lower() for field in next(reader, [])]
        expected = ["instance", "terminal", "layer", "x location", "y location", "voltage"]
        if header != expected:
            raise CheckError(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                raise CheckError(f"{path}:{number}: unreadable row {row}")
            if row[0] in found:
                try:
                    found[row[0]].append((row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unreadable row {row}")
    return found


def read_draw(path):
    """Power of each PHY instance in watts, from sign-off's instance table."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    draw = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row.get("cell") == PHY_MASTER:
                draw[row["instance"]] = float(row["total_w"])
    return draw


def check(signoff_dir, def_path):
    phys = read_phys(def_path)
    draw = read_draw(os.path.join(signoff_dir, "power", "instances.tsv"))
    voltages = {rail: read_voltages(os.path.join(signoff_dir, "ir", f"{rail}.voltage.csv"), phys)
                for rail in RAILS}
    misses = []
    for name in phys:
        watts = draw.get(name)
        if watts is None:
            misses.append(f"{name}: no power in sign-off's instance table")
            milliamps = 0.0
        else:
            milliamps = 1000.0 * watts / SUPPLY_VOLTS
            if milliamps < 0.99 * DRAW_MA:
                misses.append(f"{name}: draws {milliamps:.1f} mA in sign-off's power, not {DRAW_MA:.0f} mA")
        print(f"{name}: drawing {milliamps:.1f} mA")
        for rail, kind in RAILS.items():
            nodes = [node for node in voltages[rail][name] if node[0] == rail]
            if not nodes:
                misses.append(f"{name} {rail}: no voltage at its {rail} pins")
                continue
            drops = [(SUPPLY_VOLTS - volts if kind == "power" else volts, layer, x, y)
                     for _, layer, x, y, volts in nodes]
            worst, layer, x, y = max(drops)
            percent = 100.0 * worst / SUPPLY_VOLTS
            print(f"  {rail}: drop {1000 * worst:.2f} mV, {percent:.2f}% at ({x:.3f}, {y:.3f}) on {layer}, "
                  f"{len(nodes)} node(s) (at most {LIMIT_PCT:.0f}%)")
            if percent > LIMIT_PCT:
                misses.append(f"{name} {rail}: drop {percent:.2f}% is over {LIMIT_PCT:.0f}%")
    for miss in misses:
        print(f"miss: {miss}")
    print("PHY IR FAIL" if misses else "PHY IR PASS")
    return 1 if misses else 0


def damage(signoff_dir, damaged_dir):
    """A copy in which every VDD node sags by 3% and one PHY draws nothing."""
    os.makedirs(os.path.join(damaged_dir, "ir"), exist_ok=True)
    os.makedirs(os.path.join(damaged_dir, "power"), exist_ok=True)
    shutil.copy(os.path.join(signoff_dir, "ir", "VSS.voltage.csv"), os.path.join(damaged_dir, "ir"))
    with open(os.path.join(signoff_dir, "ir", "VDD.voltage.csv")) as source, \
            open(os.path.join(damaged_dir, "ir", "VDD.voltage.csv"), "w", newline="") as target:
        reader = csv.reader(source)
        writer = csv.writer(target)
        header = next(reader)
        writer.writerow(header)
        volt_column = len(header) - 1
        for row in reader:
            if row:
                row[volt_column] = f"{float(row[volt_column]) - 0.03 * SUPPLY_VOLTS:.6f}"
            writer.writerow(row)
    dropped = False
    with open(os.path.join(signoff_dir, "power", "instances.tsv")) as source, \
            open(os.path.join(damaged_dir, "power", "instances.tsv"), "w") as target:
        for line in source:
            if not dropped and f"\t{PHY_MASTER}\t" in line:
                dropped = True
                continue
            target.write(line)
    return 0


def main(arguments):
    try:
        if arguments[:1] == ["check"] and len(arguments) == 3:
            return check(*arguments[1:])
        if arguments[:1] == ["damage"] and len(arguments) == 3:
            return damage(*arguments[1:])
        print(__doc__.strip(), file=sys.stderr)
        return 2
    except (CheckError, OSError, StopIteration, IndexError) as error:
        print(f"error: {error}")
        print("PHY IR FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
