#!/usr/bin/env python3
"""Check a placed utena_spm DEF against the floorplan targets in the layout settings."""

import argparse
import fnmatch
import re
import sys


class CheckError(Exception):
    pass


class SpareError(Exception):
    pass


# Settings

def read_settings(path):
    """Top-level set commands of a Tcl file, lists split into words. Proc bodies
    and loops are skipped, and a braced value may run over several lines."""
    settings = {}
    depth = 0
    pending = None
    with open(path) as handle:
        for line in handle:
            code = "" if line.lstrip().startswith("#") else line
            if pending is not None:
                pending[1].append(code)
                if braces(pending[1]) == 0:
                    name, lines = pending
                    settings[name] = " ".join(lines).strip()[1:-1].split()
                    settings["raw " + name] = " ".join(lines).strip()[1:-1]
                    pending = None
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", code) if depth == 0 else None
            if match and match.group(2).startswith("{") and braces([match.group(2)]) > 0:
                pending = (match.group(1), [match.group(2)])
                continue
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
            depth += braces([code])
    if pending is not None or depth != 0:
        raise CheckError(f"settings: unbalanced braces in {path}")
    return settings


def tcl_list(text):
    """Words of a Tcl list, with braced words kept whole and unbraced."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth == 0:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise CheckError(f"settings: unbalanced list {text!r}")
    if word:
        words.append(word)
    return words


def braces(lines):
    text = "".join(lines).replace("\\\\", "").replace("\\{", "").replace("\\}", "")
    return text.count("{") - text.count("}")


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"settings: {name} is not set")
    try:
        return kind(settings[name])
    except (TypeError, ValueError):
        raise CheckError(f"settings: {name} = {settings[name]!r} is not a {kind.__name__}")


# LEF

def read_lef(path, macros):
    macro = pin = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None


def pin_side(macro, orient, names=None):
    """Side (west or east) that a macro's signal pins face once placed."""
    width = macro["size"][0]
    centers = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or (names and not any(fnmatch.fnmatch(name, n) for n in names)):
            continue
        centers += [(rect[0] + rect[2]) / 2 for rect in pin["rects"]]
    if not centers:
        raise CheckError("LEF: a macro has no signal pins to orient")
    west = sum(centers) / len(centers) < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


# DEF

def split_entries(text):
    return [entry.split() for entry in text.split(";") if entry.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        raise CheckError("DEF: no UNITS section")
    units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise CheckError("DEF: no DIEAREA section")
    design["die"] = tuple(int(value) / units for value in match.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError("DEF: no ROW statements")
    boxes = [(int(x) / units, int(y) / units, (int(x) + int(nx) * int(sx)) / units, int(y) / units)
             for x, y, nx, ny, sx, sy in rows]
    design["rows"] = boxes

    def section(name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"DEF: no {name} section")
        entries = split_entries(match.group(2))
        if len(entries) != int(match.group(1)):
            raise CheckError(f"DEF: {name} declares {match.group(1)} entries, {len(entries)} were read")
        return entries

    components = {}
    for words in section("COMPONENTS"):
        if words[0] != "-":
            raise CheckError(f"DEF: unparsed component {' '.join(words[:4])}")
        entry = {"master": words[2], "placed": False}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry.update(placed=True, x=int(words[i + 2]) / units, y=int(words[i + 3]) / units,
                             orient=words[i + 5])
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in section("PINS"):
        if words[0] != "-":
            raise CheckError(f"DEF: unparsed pin {' '.join(words[:4])}")
        entry = {"net": None, "use": "SIGNAL", "layers": set(), "placed": False, "direction": None}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "LAYER":
                entry["layers"].add(words[i + 1])
            elif word in ("PLACED", "FIXED"):
                entry.update(placed=True, x=int(words[i + 2]) / units, y=int(words[i + 3]) / units)
        pins[words[1]] = entry
    design["pins"] = pins

    nets = {}
    for words in section("NETS"):
        if words[0] != "-":
            raise CheckError(f"DEF: unparsed net {' '.join(words[:4])}")
        connections = []
        layers = set()
        i = 2
        while i < len(words) and words[i] != "+":
            if words[i] != "(" or words[i + 3] != ")":
                raise CheckError(f"DEF: unparsed connection in net {words[1]}")
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        for j, word in enumerate(words[i:]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layers.add(words[i + j + 1])
        nets[words[1]] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special = {}
    for words in section("SPECIALNETS"):
        layers = set()
        use = None
        for i, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layers.add(words[i + 1])
            elif word == "USE":
                use = words[i + 1]
        special[words[1]] = {"use": use, "layers": layers}
    design["special"] = special
    return design


# Checks

def plain(name):
    return name.replace("\\", "")


def bank_of(name):
    """Bank and half of an SRAM, from u_left_bank_3/u_sram_odd or g_bank[3].u_left_bank/u_sram_odd."""
    match = re.search(r"u_(left|right)_bank_(\d+)/u_sram_(even|odd)/", name)
    if match:
        return f"{match.group(1)}_bank_{match.group(2)}", match.group(3)
    match = re.search(r"\[(\d+)\]\.u_(left|right)_bank/u_sram_(even|odd)/", name)
    if match:
        return f"{match.group(2)}_bank_{match.group(1)}", match.group(3)
    return None


def spare_kinds(settings):
    words = setting(settings, "spare_kinds", list)
    if not words or len(words) % 3:
        raise CheckError("settings: spare_kinds is not a list of kind, master and count")
    try:
        return {kind: (master, int(count)) for kind, master, count in zip(words[::3], words[1::3], words[2::3])}
    except ValueError:
        raise CheckError("settings: spare_kinds has a count that is not a number")


def spare_of(name, master, settings):
    """Group and kind of a cell named as a spare, or None for any other cell.
    A name with the spare prefix that is no spare's, or a master other than
    its kind's, raises SpareError."""
    prefix = setting(settings, "spare_prefix")
    name = plain(name)
    if not name.startswith(prefix):
        return None
    kinds = spare_kinds(settings)
    match = re.fullmatch(re.escape(prefix) + r"g(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))", name)
    if not match or (match.group(3) and match.group(3) not in kinds):
        raise SpareError(f"{name} ({master}, no spare name)")
    group = match.group(1)
    kind = match.group(2) or match.group(3)
    wanted = setting(settings, "spare_tie_master") if kind == "tie" else kinds[kind][0]
    if master != wanted:
        raise SpareError(f"{name} ({master}, the {kind} master is {wanted})")
    return group, kind


def check_outline(design, settings, misses):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = setting(settings, "aspect_ratio", float)
    print(f"outline: die {width:.2f} x {height:.2f} um, {width / height:.2f}:1, settings {1 / aspect:.2f}:1")
    if abs(height / width - aspect) > 0.03:
        misses.append(f"outline: die {width:.2f} x {height:.2f} um is {width / height:.2f}:1, not {1 / aspect:.2f}:1")
    if "die_height_max" in settings and height > setting(settings, "die_height_max", float):
        misses.append(f"outline: die height {height:.2f} um is above {settings['die_height_max']} um")
    if "core_size" in settings:
        margin = 2 * setting(settings, "core_margin", float)
        try:
            core_width, core_height = (float(value) for value in settings["core_size"])
        except ValueError:
            raise CheckError(f"settings: core_size = {settings['core_size']!r} is not a width and a height")
        if abs(width - core_width - margin) > 0.001 or abs(height - core_height - margin) > 0.001:
            misses.append(f"outline: die {width:.2f} x {height:.2f} um is not the {core_width + margin:.2f} x "
                          f"{core_height + margin:.2f} um of the core size in the settings")


def check_macro_rows(design, macros, settings, misses):
    """Bank tiles in the rows and slots of the settings, and the PHYs in their column."""
    if "raw bank_slot_rows" not in settings:
        raise CheckError("settings: bank_slot_rows is not set as a braced list")
    rows = [[bank for bank in tcl_list(row) if bank] for row in tcl_list(settings["raw bank_slot_rows"])]
    sram_master = setting(settings, "sram_master")
    srams = {plain(name): component for name, component in design["components"].items()
             if component["master"] == sram_master and component["placed"]}
    pairs = bank_pairs(srams)
    margin = setting(settings, "core_margin", float)
    step = 2.16
    core_y0, core_y1 = design["die"][1] + margin, design["die"][3] - margin
    bottoms = []
    for index, banks in enumerate(rows):
        row_y = set()
        west_x = []
        for bank in banks:
            pair = pairs.get(bank, {})
            if len(pair) != 2:
                misses.append(f"macro rows: {bank} is not placed as a pair")
                continue
            row_y.update(round(component["y"], 3) for component in pair.values())
            west_x.append((min(component["x"] for component in pair.values()), bank))
        if len(row_y) > 1:
            misses.append(f"macro rows: row {index} ({' '.join(banks)}) stands at {len(row_y)} heights")
        if west_x != sorted(west_x):
            misses.append(f"macro rows: row {index} runs {' '.join(bank for _, bank in sorted(west_x))} "
                          f"from west to east, not {' '.join(banks)}")
        bottoms.append(min(row_y) if row_y else None)
    placed = [y for y in bottoms if y is not None]
    if placed != sorted(placed, reverse=True):
        misses.append("macro rows: the rows of bank_slot_rows do not run from north to south")
    print("macro rows: " + ", ".join(f"row {index} at {y:.2f} um" for index, y in enumerate(bottoms) if y is not None))
    if setting(settings, "bank_row_placement") == "edges" and placed:
        height = macros[sram_master]["size"][1]
        if core_y1 - (placed[0] + height) > step:
            misses.append(f"macro rows: the north row ends {core_y1 - placed[0] - height:.2f} um below the core's edge")
        if placed[-1] - core_y0 > step:
            misses.append(f"macro rows: the south row starts {placed[-1] - core_y0:.2f} um above the core's edge")

    phy_master = setting(settings, "phy_master")
    phys = {plain(name): component for name, component in design["components"].items()
            if component["master"] == phy_master and component["placed"]}
    left, right = phys.get("u_phy_left"), phys.get("u_phy_right")
    if left is None or right is None:
        misses.append("macro rows: u_phy_left and u_phy_right are not both placed")
        return
    if left["y"] <= right["y"]:
        misses.append("macro rows: u_phy_left is not north of u_phy_right")
    if setting(settings, "phy_placement") == "paired":
        pitch = setting(settings, "phy_pair_pitch", float)
        if abs(left["y"] - right["y"] - pitch) > step / 2:
            misses.append(f"macro rows: the PHYs stand {left['y'] - right['y']:.2f} um apart, not {pitch:g} um")
    print(f"macro rows: PHYs at {left['y']:.2f} and {right['y']:.2f} um")


def check_utilization(design, macros, settings, misses):
    x0 = min(box[0] for box in design["rows"])
    y0 = min(box[1] for box in design["rows"])
    x1 = max(box[2] for box in design["rows"])
    y1 = max(box[3] for box in design["rows"]) + row_height(design, macros)
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"LEF: no size for {component['master']}")
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    target = setting(settings, "target_utilization", float)
    low = setting(settings, "placed_utilization_min", float)
    high = setting(settings, "placed_utilization_max", float)
    print(f"utilization: placed {100 * utilization:.1f}% of the core, floorplan target {100 * target:.0f}%")
    if not low <= utilization <= high:
        misses.append(f"utilization: placed {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")


def row_height(design, macros):
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL"):
            return macros[component["master"]]["size"][1]
    raise CheckError("DEF: no tap cells, so the row height is unknown")


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_phy_keepout(design, macros, settings, misses):
    halo = setting(settings, "phy_halo", float)
    phy_master = setting(settings, "phy_master")
    phys = {name: component for name, component in design["components"].items() if component["master"] == phy_master}
    if len(phys) != 2:
        misses.append(f"PHY: {len(phys)} instances of {phy_master} found, 2 expected")
    for phy_name, phy in phys.items():
        if not phy["placed"]:
            misses.append(f"PHY: {plain(phy_name)} is not placed")
            continue
        px0, py0, px1, py1 = component_box(phy, macros)
        px0, py0, px1, py1 = px0 - halo, py0 - halo, px1 + halo, py1 + halo
        intruders = []
        for name, component in design["components"].items():
            if name == phy_name or not component["placed"]:
                continue
            x0, y0, x1, y1 = component_box(component, macros)
            if x0 < px1 and px0 < x1 and y0 < py1 and py0 < y1:
                intruders.append(plain(name))
        if intruders:
            misses.append(f"PHY: {len(intruders)} instances inside {plain(phy_name)} or its {halo:g} um halo, "
                          f"such as {', '.join(intruders[:3])}")
        lane_side = pin_side(macros[phy_master], phy["orient"], ["lane*", "lclk*"])
        if lane_side != "west":
            misses.append(f"PHY: lane pins of {plain(phy_name)} face {lane_side}, not west")


PIN_SIDES = (
    ("west", ("lane_left_*", "lane_right_*")),
    ("east", ("m_axis_*",)),
    ("north", ("clk",)),
    ("south", ("ring_*", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*")),
)


def check_pin_sides(design, misses):
    dx0, dy0, dx1, dy1 = design["die"]
    tolerance = 1.0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            misses.append(f"pins: {name} is not placed")
            continue
        sides = []
        if abs(pin["x"] - dx0) < tolerance:
            sides.append("west")
        if abs(pin["x"] - dx1) < tolerance:
            sides.append("east")
        if abs(pin["y"] - dy0) < tolerance:
            sides.append("south")
        if abs(pin["y"] - dy1) < tolerance:
            sides.append("north")
        wanted = [side for side, patterns in PIN_SIDES if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            misses.append(f"pins: {name} belongs to no edge")
        elif wanted[0] not in sides:
            misses.append(f"pins: {name} is on the {'/'.join(sides) or 'inside'} edge, not {wanted[0]}")


def check_macros(design, macros, settings, misses):
    sram_master = setting(settings, "sram_master")
    placed = {}
    for name, component in design["components"].items():
        if component["master"] not in (sram_master, setting(settings, "phy_master")):
            continue
        if component.get("orient") not in ("N", "FN"):
            misses.append(f"macros: {plain(name)} is {component.get('orient', 'unplaced')}, only N (R0) and FN (MY) are allowed")
        if component["master"] == sram_master:
            placed[plain(name)] = component
    if len(placed) != 20:
        misses.append(f"macros: {len(placed)} instances of {sram_master} found, 20 expected")
    for bank, pair in sorted(bank_pairs(placed).items()):
        if len(pair) != 2:
            misses.append(f"macros: {bank} has {len(pair)} SRAMs, 2 expected")
            continue
        west, east = sorted(pair.values(), key=lambda component: component["x"])
        if pin_side(macros[sram_master], west["orient"]) != "east" or pin_side(macros[sram_master], east["orient"]) != "west":
            misses.append(f"macros: the SRAM pins of {bank} do not face its channel")


def bank_pairs(srams):
    pairs = {}
    for name, component in srams.items():
        bank = bank_of(name)
        if bank:
            pairs.setdefault(bank[0], {})[bank[1]] = component
    return pairs


def check_channel_density(design, macros, settings, misses):
    limit = setting(settings, "place_density", float)
    sram_master = setting(settings, "sram_master")
    srams = {plain(name): component for name, component in design["components"].items()
             if component["master"] == sram_master}
    for bank, pair in sorted(bank_pairs(srams).items()):
        if len(pair) != 2:
            continue
        boxes = sorted(component_box(component, macros) for component in pair.values())
        x0, y0, x1, y1 = boxes[0][2], boxes[0][1], boxes[1][0], boxes[0][3]
        row_area = sum(max(0.0, min(box[2], x1) - max(box[0], x0)) for box in design["rows"] if y0 <= box[1] < y1)
        row_area *= row_height(design, macros)
        cell_area = 0.0
        for component in design["components"].values():
            if not component["placed"] or component["master"] in (sram_master, setting(settings, "phy_master")):
                continue
            cx0, cy0, cx1, cy1 = component_box(component, macros)
            overlap = max(0.0, min(cx1, x1) - max(cx0, x0)) * max(0.0, min(cy1, y1) - max(cy0, y0))
            cell_area += overlap
        if row_area == 0:
            misses.append(f"channels: {bank} has no rows")
            continue
        density = cell_area / row_area
        print(f"channel {bank}: {100 * density:.0f}% placement density")
        if density > limit:
            misses.append(f"channels: {bank} is {100 * density:.0f}% full, above {100 * limit:.0f}%")


def check_scan(design, macros, settings, misses):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    driver = {}
    for net_name, net in nets.items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = net_name
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net_name] = (owner, pin)
            elif owner in components:
                master = macros.get(components[owner]["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver[net_name] = (owner, pin)

    # Cells that a trace passes, by what it follows
    # Placement repair may put a clock inverter (CKINVDC) or a hold buffer on
    # a scan hop, so data traces pass them too, as the tree step's restitch
    # and the scan shift trace do.
    passes = {
        "data": ("BUF", "INV", "CKINV", "HB"),
        "clock": ("BUF", "INV", "ICG", "CKINV", "CKBUF"),
        "enable": ("BUF", "INV", "CKINV", "CKBUF", "HB"),
    }

    def trace(owner, pin, follow):
        """Trace an input pin back through the cells that follow passes, counting inverters."""
        inversions = 0
        for _ in range(64):
            net = pin_net.get((owner, pin))
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return owner, pin, inversions
            master = components[owner]["master"]
            if not master.startswith(passes[follow]):
                return owner, pin, inversions
            inversions += master.startswith(("INV", "CKINV"))
            pin = "CLK" if "CLK" in macros[master]["pins"] else "A"
        return None

    def source(owner, pin, follow):
        found = trace(owner, pin, follow)
        return found[:2] if found else None

    # Only the registers that drive a PHY input stay out of the chains
    phy_master = setting(settings, "phy_master")
    phy_drivers = set()
    for name, component in components.items():
        if component["master"] != phy_master:
            continue
        for pin, info in macros[phy_master]["pins"].items():
            if info.get("direction") == "INPUT":
                start = source(name, pin, "data")
                if start is not None and start[0] != "PIN":
                    phy_drivers.add(start[0])
    # Spare cells
    # An unused spare flop has every input on its group's tie net and its
    # output open, and stays off the chains. Once an ECO takes it into use it
    # is an ordinary chain member.
    prefix = setting(settings, "spare_prefix")
    spares = {}
    wrong = []
    for name, component in components.items():
        try:
            found = spare_of(name, component["master"], settings)
        except SpareError as error:
            wrong.append(str(error))
            continue
        if found:
            spares[name] = found
    if wrong:
        misses.append(f"spares: {len(wrong)} cells with the spare prefix are no spares, such as {wrong[0]}")
    unused = set()
    for name, (group, kind) in spares.items():
        if kind != "flop":
            continue
        signals = {pin: info["direction"] for pin, info in macros[components[name]["master"]]["pins"].items()
                   if info["use"] not in ("POWER", "GROUND")}
        tied = all(pin_net.get((name, pin)) == f"{prefix}g{group}_low"
                   for pin, direction in signals.items() if direction == "INPUT")
        open_output = not any((name, pin) in pin_net for pin, direction in signals.items() if direction == "OUTPUT")
        if tied and open_output:
            unused.add(name)
    spare_flops = sum(kind == "flop" for group, kind in spares.values())
    print(f"spares: cells {len(spares)}, groups {len({group for group, kind in spares.values()})}, "
          f"unused flops {len(unused)}, flops in use {spare_flops - len(unused)}")

    flops = [name for name, component in components.items()
             if component["master"].startswith(("SDF", "DFF")) and name not in unused]
    unscanned = [plain(name) for name in flops
                 if not components[name]["master"].startswith("SDFH") and name not in phy_drivers]
    if unscanned:
        misses.append(f"scan: {len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
    scanned_phy_drivers = [plain(name) for name in phy_drivers if components[name]["master"].startswith("SDFH")]
    if scanned_phy_drivers:
        misses.append(f"scan: {len(scanned_phy_drivers)} registers that drive PHY inputs are scan flops, "
                      f"such as {scanned_phy_drivers[0]}")
    scan_flops = [name for name in flops if components[name]["master"].startswith("SDFH")]

    # Every scan enable comes from one AND of scan_en and test_mode, through
    # buffers and an even number of inverters
    def enable_source(owner, pin):
        found = trace(owner, pin, "enable")
        return found[:2] if found and found[2] % 2 == 0 else None

    enable_ports = {("PIN", setting(settings, "scan_enable_port")), ("PIN", setting(settings, "test_mode_port"))}
    bypassed = []
    for name in scan_flops:
        start = enable_source(name, "SE")
        gate = start[0] if start is not None else None
        if (gate not in components or not components[gate]["master"].startswith("AND2")
                or {enable_source(gate, pin) for pin in ("A", "B")} != enable_ports):
            bypassed.append(plain(name))
    if bypassed:
        misses.append(f"scan: {len(bypassed)} scan flops take their scan enable from elsewhere than "
                      f"the AND of scan_en and test_mode, such as {bypassed[0]}")

    successor = {}
    for name in scan_flops:
        start = source(name, "SI", "data")
        if start is None:
            misses.append(f"scan: the scan input of {plain(name)} is not driven")
            continue
        key = start if start[0] == "PIN" else start[0]
        if key in successor:
            misses.append(f"scan: {plain(name)} and {plain(successor[key])} share one scan source")
        successor[key] = name

    # Each scan_out is driven by its AND gate, through the port's buffers
    ends = {}
    for port in design["pins"]:
        if not port.startswith("scan_out"):
            continue
        net = pin_net.get(("PIN", port))
        for _ in range(8):
            owner, pin = driver.get(net, (None, None))
            if owner in components and components[owner]["master"].startswith("BUF"):
                net = pin_net.get((owner, "A"))
                continue
            break
        if owner in components and components[owner]["master"].startswith("AND2"):
            ends[port] = [source(owner, pin, "data") for pin in ("A", "B")]

    chains = {}
    chained = set()
    ring_chain = setting(settings, "ring_chain", int)
    core_chains = setting(settings, "core_chains", int)
    for chain in range(core_chains + 1):
        key = ("PIN", f"scan_in[{chain}]")
        members = []
        while key in successor and len(members) <= len(scan_flops):
            members.append(successor[key])
            key = successor[key]
        chains[chain] = members
        chained.update(members)
        if not members:
            misses.append(f"scan: chain {chain} has no flops after scan_in[{chain}]")
            continue
        end = ends.get(f"scan_out[{chain}]")
        if end is None:
            misses.append(f"scan: scan_out[{chain}] is not driven by an AND gate")
        elif (members[-1], "QN") not in end or ("PIN", setting(settings, "test_mode_port")) not in end:
            misses.append(f"scan: scan_out[{chain}] is not the AND of the chain end and test_mode")
        if fnmatch.fnmatchcase(plain(members[-1]), setting(settings, "synchronizer_first_stage")):
            misses.append(f"scan: chain {chain} ends on synchronizer stage {plain(members[-1])}")
        wanted = setting(settings, "ring_clock") if chain == ring_chain else setting(settings, "core_clock")
        foreign = [plain(name) for name in members if source(name, "CLK", "clock") != ("PIN", wanted)]
        if foreign:
            misses.append(f"scan: chain {chain} holds {len(foreign)} flops not clocked by {wanted}, such as {foreign[0]}")
    loose = [plain(name) for name in scan_flops if name not in chained]
    if loose:
        misses.append(f"scan: {len(loose)} scan flops are on no chain, such as {', '.join(sorted(loose)[:5])}")
    lengths = [len(chains[chain]) for chain in range(core_chains)]
    print("scan: chain lengths " + " ".join(str(len(chains[chain])) for chain in sorted(chains)))
    if lengths and max(lengths) - min(lengths) > setting(settings, "chain_balance", int):
        misses.append(f"scan: core chains range from {min(lengths)} to {max(lengths)} flops")


def check_layers(design, settings, misses):
    if setting(settings, "signal_max_layer") != "M7":
        misses.append(f"layers: signal_max_layer is {settings['signal_max_layer']}, not M7")
    supply_layers = set(setting(settings, "supply_layers", list))
    if supply_layers != {"M8", "M9"}:
        misses.append(f"layers: supply_layers are {' '.join(sorted(supply_layers))}, not M8 M9")
    for name, net in design["nets"].items():
        if net["layers"] & supply_layers:
            misses.append(f"layers: signal net {plain(name)} is routed on {' '.join(sorted(net['layers'] & supply_layers))}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layers"] & supply_layers:
            misses.append(f"layers: signal pin {name} is on {' '.join(sorted(pin['layers']))}")
    for name, net in design["special"].items():
        if net["use"] not in ("POWER", "GROUND") and net["layers"] & supply_layers:
            misses.append(f"layers: special net {plain(name)} of use {net['use']} is on the supply layers")
    if not any(net["layers"] & supply_layers for net in design["special"].values()):
        misses.append("layers: no supply net is routed on M8 or M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings (Tcl), a derivative's after the base's")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    misses = []
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        design = read_def(args.def_file)
        missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
        if missing:
            raise CheckError(f"LEF: no view of {', '.join(missing[:5])}")
        check_outline(design, settings, misses)
        check_utilization(design, macros, settings, misses)
        check_macro_rows(design, macros, settings, misses)
        check_phy_keepout(design, macros, settings, misses)
        check_pin_sides(design, misses)
        check_macros(design, macros, settings, misses)
        check_channel_density(design, macros, settings, misses)
        check_scan(design, macros, settings, misses)
        check_layers(design, settings, misses)
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"{args.def_file}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
