#!/usr/bin/env python3
"""Read the hand-off views of utena_spm back, each in a fresh session of the router.

Usage: check_handoff.py --session "COMMAND" --work DIR --netlist V --def DEF --tech-lef LEF
         --lef LEF --ss LIB --tt LIB --ff LIB --driver-library PATTERN --budgets SDC
         --signoff-timing DIR --covered M1 ... M7 --design JSON
"""

import argparse
import fnmatch
import glob
import json
import math
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "utena_spm"
CHIP = "utena_spm_chip"
SUPPLIES = {"VDD", "VSS"}
FILL_PATTERN = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.MULTILINE)

# Port groups as the chip sees them: name, direction, clock, ports
PORT_GROUPS = (
    ("m_axis inputs", "input", "clk", "m_axis_*"),
    ("m_axis outputs", "output", "clk", "m_axis_*"),
    ("ring inputs", "input", "ring_clk", "ring_in_*"),
    ("ring outputs", "output", "ring_clk", "ring_out_*"),
)
PORT_CORNERS = ("SS", "FF")

# The chip's budgets count from the clock at the block's pin, the block's own
# from the clock arrival at its reference register, which sign-off prints as
# the midpoint m of the register's early and late arrival. So sign-off's
# setup slack is the chip's less m at an input and more m at an output, and
# its hold slack the reverse. Both of sign-off's slacks of a group also move
# by w, half the reference register's early-to-late spread, which inputs lose
# and outputs gain. Half the difference of the setup and hold shifts is free
# of w. With the model written from sign-off's own parasitics it came within
# 2.3 ps at SS and FF on the routed layout, so it is held to 6 ps, well short
# of the 20 ps that a moved group shows.
# The derates alone put w at (late - early) / 2 of m, and slower late edges
# raise it, to 7% of m on clk and up to 11% on ring_clk, so w must lie
# between one and two times the derates' share, give or take the same 6 ps.
AGREEMENT_PS = 6.0
UNCONSTRAINED = 1e20

LEF_SESSION = """\
read_lef {tech_lef}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  error "no master {top}"
}}
puts "handoff-check units [[ord::get_db_tech] getDbUnitsPerMicron]"
puts "handoff-check size [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "handoff-check pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "handoff-check obstruction [[$box getTechLayer] getName]"
}}
puts "handoff-check done"
"""

LIB_SESSION = """\
read_liberty {lib}
puts "handoff-check cells [llength [get_lib_cells -quiet */{top}]]"
foreach pin [get_lib_pins -quiet */{top}/*] {{
  puts "handoff-check pin [get_name $pin]"
}}
read_verilog {wrapper}
link_design handoff_check
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports m_axis_tready]
set_output_delay 0 -clock clk [get_ports m_axis_tvalid]
set port [get_ports m_axis_tvalid]
puts "handoff-check clock_to_output [expr {{max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}}]"
set path [find_timing_paths -from [get_ports m_axis_tready] -path_delay max]
puts "handoff-check setup [expr {{{period} - [get_property $path slack]}}]"
puts "handoff-check done"
"""

WRAPPER = f"""\
module handoff_check (clk, m_axis_tready, m_axis_tvalid);
  input clk;
  input m_axis_tready;
  output m_axis_tvalid;
  {TOP} u_block (.clk(clk), .m_axis_tready(m_axis_tready), .m_axis_tvalid(m_axis_tvalid));
endmodule
"""

PORT_SESSION = """\
read_lef {tech_lef}
read_lef {lef}
read_liberty {driver_library}
read_liberty {lib}
read_verilog {wrapper}
link_design {chip}

# The chip has no view of the block's registers, so a budget counts from the
# clock at the block's pin.
proc at_mean_arrival {{clock}} {{
  return [list -clock $clock]
}}
with_output_to_variable log {{ read_sdc {budgets} }}
puts -nonewline $log
if {{[regexp {{\\[(WARNING|ERROR) STA-[0-9]+\\]}} $log]}} {{
  error "the budgets name objects that the chip lacks"
}}
set_propagated_clock [all_clocks]

foreach port [get_ports {{{ports}}}] {{
  puts "handoff-check slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}}
puts "handoff-check done"
"""

# Budget lines that reach the chip. Case analysis and the exceptions name the
# block's inside, and the derates on the SRAM and PHY cells have no cell to
# act on.
BUDGET_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell",
                   "set_load", "set_input_delay", "set_output_delay")


def netlist_ports(netlist):
    text = Path(netlist).read_text()
    found = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        return None, [], text
    ports = {}
    declarations = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              found.group(1), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            declarations.append((direction, width, name))
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update((f"{name}[{bit}]", direction) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports[name] = direction
    return ports, declarations, text


def run_session(session, work, name, script, timeout):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    try:
        result = subprocess.run(session + [str(path)], capture_output=True, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, f"{name}: no answer after {timeout} s"
    except OSError as error:
        return None, f"{name}: {error}"
    log.write_text(result.stdout + result.stderr)
    facts = [line.split()[1:] for line in result.stdout.splitlines()
             if line.startswith("handoff-check ")]
    if result.returncode != 0:
        return None, f"{name}: session ended with {result.returncode}, see {log}"
    if ["done"] not in facts:
        return None, f"{name}: session did not finish, see {log}"
    return facts, None


def compare_pins(label, pins, ports):
    misses = []
    missing = sorted(ports - pins)
    extra = sorted(pins - ports)
    if missing:
        misses.append(f"{label}: {len(missing)} ports without a pin, first {missing[0]}")
    if extra:
        misses.append(f"{label}: {len(extra)} pins that are no port, first {extra[0]}")
    return misses


def abstract_shapes(facts):
    """Units per um, size and pin shapes of the abstract, in its database units."""
    units = [int(fact[1]) for fact in facts if fact[0] == "units"]
    size = [tuple(map(int, fact[1:3])) for fact in facts if fact[0] == "size"]
    if len(units) != 1 or len(size) != 1:
        return None
    shapes = {}
    for fact in facts:
        if fact[0] == "pin":
            shapes.setdefault(fact[1], []).append((fact[2], *map(int, fact[3:7])))
    return units[0], size[0], shapes


def check_lef(facts, ports, covered):
    misses = []
    abstract = abstract_shapes(facts)
    if not abstract:
        return ["lef: no size"]
    units, (width, height), shapes = abstract
    width, height = width / units, height / units
    shapes = {name: [(layer, *(value / units for value in box)) for layer, *box in boxes]
              for name, boxes in shapes.items()}
    obstructions = {fact[1] for fact in facts if fact[0] == "obstruction"}
    misses += compare_pins("lef", set(shapes) - SUPPLIES, set(ports))
    for supply in sorted(SUPPLIES - set(shapes)):
        misses.append(f"lef: no {supply} pin")

    # Each signal pin must be reachable at the edge on a covered layer
    for name in sorted(set(shapes) - SUPPLIES):
        if not any(layer in covered and (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height)
                   for layer, x0, y0, x1, y1 in shapes[name]):
            misses.append(f"lef: pin {name} has no shape on the edge on {covered[0]} to {covered[-1]}")
    if obstructions != set(covered):
        misses.append(f"lef: obstructions on {' '.join(sorted(obstructions))}, "
                      f"expected {' '.join(covered)}")
    layers = sorted({shape[0] for name in shapes for shape in shapes[name]})
    supply_layers = sorted({shape[0] for name in SUPPLIES & set(shapes) for shape in shapes[name]})
    print(f"lef: {width} x {height} um, {len(set(shapes) - SUPPLIES)} signal pins and "
          f"{len(SUPPLIES & set(shapes))} supply pins on {' '.join(layers)} "
          f"(supplies on {' '.join(supply_layers)}), obstructions on {' '.join(sorted(obstructions))}")
    return misses


def check_lib(corner, facts, ports):
    misses = []
    cells = [fact for fact in facts if fact[0] == "cells"]
    if not cells or cells[0][1] != "1":
        return [f"{corner}: no cell {TOP}"], None
    pins = {fact[1] for fact in facts if fact[0] == "pin"}
    misses += compare_pins(corner, pins, set(ports))
    figures = {fact[0]: float(fact[1]) for fact in facts if fact[0] in ("clock_to_output", "setup")}
    if len(figures) != 2:
        misses.append(f"{corner}: no clock-to-output or setup figure")
        return misses, None
    print(f"{corner}: {len(pins)} pins, m_axis_tvalid clock-to-output {figures['clock_to_output']:.1f} ps, "
          f"m_axis_tready setup {figures['setup']:.1f} ps")
    return misses, figures


# Abstract against the routed DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Units per um, die and pin shapes of a DEF, or an error."""
    units = die = None
    pins = {}
    declared = None
    name = None
    boxes = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        if len(corners) != 2:
                            return None, f"{path}:{number}: a die that is no rectangle"
                        (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in corners)
                        die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    elif words[:1] == ["PINS"]:
                        declared = int(words[1])
                    continue
                if not words or words[:2] in (["+", "PORT"], ["+", "NET"], ["+", "SPECIAL"],
                                              ["+", "DIRECTION"], ["+", "USE"]):
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                if words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                    pins.setdefault(name, set())
                    boxes = []
                elif words[:2] == ["+", "LAYER"] and name:
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) != 2:
                        return None, f"{path}:{number}: unparsed pin shape"
                    boxes.append((words[2], *(int(value) for corner in corners for value in corner)))
                elif words[:1] == ["+"] and words[1:2] and words[1] in ("FIXED", "PLACED", "COVER") and name:
                    placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                    if not placed or placed.group(3) not in ORIENTATIONS:
                        return None, f"{path}:{number}: unparsed pin placement"
                    x, y = int(placed.group(1)), int(placed.group(2))
                    turn = ORIENTATIONS[placed.group(3)]
                    for layer, x0, y0, x1, y1 in boxes:
                        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                        pins[name].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                    boxes = []
                else:
                    return None, f"{path}:{number}: unparsed line in PINS"
            else:
                return None, f"{path}: no END PINS"
    except (OSError, ValueError, IndexError) as error:
        return None, f"{path}: {error}"
    if not units or not die:
        return None, f"{path}: no UNITS or DIEAREA"
    if declared != len(pins) or any(not shapes for shapes in pins.values()):
        return None, f"{path}: {declared} pins declared, {len(pins)} read, some may lack shapes"
    return (units, die, pins), None


def check_against_def(facts, design):
    misses = []
    abstract = abstract_shapes(facts)
    if not abstract:
        return ["lef-def: no size in the abstract"]
    lef_units, (width, height), lef_pins = abstract
    def_units, (x0, y0, x1, y1), pins = design

    # Both in the DEF's units, from the die's lower left corner
    def to_def(value):
        scaled = value * def_units / lef_units
        return round(scaled) if abs(scaled - round(scaled)) < 1e-6 else scaled

    lef_pins = {name: {(layer, *(to_def(value) for value in box)) for layer, *box in boxes}
                for name, boxes in lef_pins.items()}
    pins = {name: {(layer, bx0 - x0, by0 - y0, bx1 - x0, by1 - y0) for layer, bx0, by0, bx1, by1 in boxes}
            for name, boxes in pins.items()}

    def shapes(count):
        return f"{count} shape" + ("" if count == 1 else "s")

    def um(*values, between=" "):
        return between.join(f"{value / def_units:g}" for value in values)

    if (to_def(width), to_def(height)) != (x1 - x0, y1 - y0):
        misses.append(f"lef-def: size {um(to_def(width), to_def(height), between=' x ')} um, "
                      f"the DEF's die is {um(x1 - x0, y1 - y0, between=' x ')} um")
    misses += [f"lef-def: {line}" for line in compare_pins("pins", set(lef_pins), set(pins))]

    # The abstract joins the mesh's straps to the supply pins, so a supply pin
    # may carry more shapes than the DEF's, never fewer.
    alike = extra_supply = 0
    for name in sorted(set(pins) & set(lef_pins)):
        missing = sorted(pins[name] - lef_pins[name])
        extra = sorted(lef_pins[name] - pins[name])
        alike += len(pins[name] & lef_pins[name])
        if missing:
            layer, *box = missing[0]
            misses.append(f"lef-def: pin {name} lacks {shapes(len(missing))} of the DEF, "
                          f"first {layer} {um(*box)} um")
        if extra and name not in SUPPLIES:
            layer, *box = extra[0]
            misses.append(f"lef-def: pin {name} has {shapes(len(extra))} that the DEF lacks, "
                          f"first {layer} {um(*box)} um")
        elif extra:
            extra_supply += len(extra)
    print(f"lef-def: die {um(x1 - x0, y1 - y0, between=' x ')} um, {len(pins)} DEF pins, {alike} shapes alike, "
          f"{extra_supply} more supply shapes in the abstract")
    return misses


# Port timing as a chip sees it

def chip_wrapper(declarations):
    names = [name for _, _, name in declarations]
    lines = [f"module {CHIP} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chip_budgets(path, period):
    """The budget lines of an SDC that reach the chip, and its -early and -late derates."""
    try:
        text = Path(path).read_text().replace("\\\n", " ")
    except OSError as error:
        return None, None, f"budgets: {error}"
    # The core period is set in a file that the constraints read, which does
    # not reach the chip, so it comes from the design file.
    kept = [f"set core_period {period:g}"]
    derates = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set" and "at_mean_arrival" in line:
            kept.append(line)
        elif words[0] in BUDGET_COMMANDS:
            if words[0] == "set_timing_derate":
                if "[" in line:
                    continue
                if len(words) != 3 or words[1] not in ("-early", "-late"):
                    return None, None, f"budgets: unparsed derate '{line.strip()}'"
                derates[words[1][1:]] = float(words[2])
            kept.append(line)
    if not any(line.split()[0] in ("set_input_delay", "set_output_delay") for line in kept[1:]):
        return None, None, f"budgets: no port delay in {path}"
    if set(derates) != {"early", "late"}:
        return None, None, f"budgets: no -early and -late derate in {path}"
    return "\n".join(kept) + "\n", derates, None


def group_ports(ports):
    return {name: sorted(port for port, direction in ports.items()
                         if direction == port_direction and fnmatch.fnmatchcase(port, pattern))
            for name, port_direction, _, pattern in PORT_GROUPS}


def chip_slacks(facts, groups):
    slacks = {}
    for fact in facts:
        if fact[0] == "slack":
            slacks[fact[1]] = (float(fact[2]), float(fact[3]))
    found = {}
    for name, members in groups.items():
        for side, index in (("setup", 0), ("hold", 1)):
            values = [slacks[port][index] for port in members if port in slacks]
            values = [value for value in values if abs(value) < UNCONSTRAINED]
            if values:
                found[name, side] = min(values)
    return found


def signoff_slacks(path, groups):
    """Sign-off's worst slack per port group and side in ps, and the reference arrival per clock."""
    inputs = {port: name for name, members in groups.items() for port in members
              if name.endswith("inputs")}
    outputs = {port: name for name, members in groups.items() for port in members
               if name.endswith("outputs")}
    found = {}
    references = {}
    ended = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = True
                elif fields[0] == "reference":
                    if len(fields) != 4:
                        return None, None, f"{path}:{number}: unparsed reference line"
                    references[fields[1]] = float(fields[3]) * 1000
                elif fields[0] == "slack":
                    # slack, max or min, check, output flag, slack in ns, endpoint, startpoint
                    if (len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1")
                            or not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", fields[4])):
                        return None, None, f"{path}:{number}: unparsed slack line"
                    side = "setup" if fields[1] == "max" else "hold"
                    if fields[3] == "1":
                        group = outputs.get(fields[5])
                    else:
                        group = inputs.get(fields[6])
                    if group:
                        slack = float(fields[4]) * 1000
                        found[group, side] = min(slack, found.get((group, side), math.inf))
    except OSError as error:
        return None, None, f"{path}: {error}"
    if not ended:
        return None, None, f"{path}: no end line, so sign-off had not finished writing it"
    return found, references, None


def compare_ports(corner, chip, signoff, references, derates):
    misses = []
    spread = (derates["late"] - derates["early"]) / 2
    print(f"ports {corner}: slacks in ps, chip against sign-off; reference arrival m; "
          f"centre error and half spread w after taking m out")
    print(f"  {'group':<15} {'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8} "
          f"{'m':>7} {'error':>6} {'w':>6} {'w from':>7} {'to':>6}")
    for name, direction, clock, _ in PORT_GROUPS:
        keys = [(name, side) for side in ("setup", "hold")]
        lacking = [f"{side} {where}" for where, figures in (("from the chip", chip), ("from sign-off", signoff))
                   for group, side in keys if (group, side) not in figures]
        if lacking or clock not in references:
            misses.append(f"ports {corner} {name}: no {', '.join(lacking) or 'reference arrival of ' + clock}")
            continue
        reference = references[clock]
        sign = -1 if direction == "input" else 1
        setup_shift = signoff[name, "setup"] - chip[name, "setup"] - sign * reference
        hold_shift = signoff[name, "hold"] - chip[name, "hold"] + sign * reference
        error = (setup_shift - hold_shift) / 2
        half_spread = sign * (setup_shift + hold_shift) / 2
        low, high = spread * reference - AGREEMENT_PS, 2 * spread * reference + AGREEMENT_PS
        print(f"  {name:<15} {chip[name, 'setup']:8.1f} {signoff[name, 'setup']:8.1f} "
              f"{chip[name, 'hold']:8.1f} {signoff[name, 'hold']:8.1f} {reference:7.1f} "
              f"{error:6.1f} {half_spread:6.1f} {low:7.1f} {high:6.1f}")
        if abs(error) > AGREEMENT_PS:
            misses.append(f"ports {corner} {name}: the chip's slacks are centred {abs(error):.1f} ps from "
                          f"sign-off's once the {reference:.1f} ps reference arrival is taken out, "
                          f"over {AGREEMENT_PS:g} ps")
        if not low <= half_spread <= high:
            misses.append(f"ports {corner} {name}: sign-off's setup and hold move together by "
                          f"{half_spread:.1f} ps from the chip's, outside {low:.1f} to {high:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--driver-library", required=True, help="glob with {corner}, SS or FF")
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder of the mode")
    parser.add_argument("--covered", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="design file, for the clk period")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    session = shlex.split(arguments.session)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    # Clock period in ps
    try:
        with open(arguments.design) as file:
            periods = [clock["period_ns"] for clock in json.load(file)["clocks"] if clock["port"] == "clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_handoff: no clocks in {arguments.design}: {error}")
        return 1
    if len(periods) != 1:
        print(f"check_handoff: {len(periods)} clk entries in {arguments.design}, not one")
        return 1
    period = round(periods[0] * 1000, 3)

    # Netlist
    ports, declarations, text = netlist_ports(arguments.netlist)
    if not ports:
        print(f"check_handoff: no module {TOP} with ports in {arguments.netlist}")
        return 1
    fills = len(FILL_PATTERN.findall(text))
    if fills:
        misses.append(f"netlist: {fills} tap, fill or decap cells")
    print(f"netlist: {len(ports)} ports, {fills} tap, fill or decap cells")

    # Abstract
    tech_lef, lef = Path(arguments.tech_lef).resolve(), Path(arguments.lef).resolve()
    facts, error = run_session(session, work, "lef", LEF_SESSION.format(tech_lef=tech_lef, lef=lef, top=TOP),
                               arguments.timeout)
    misses += [error] if error else check_lef(facts, ports, arguments.covered)

    # Abstract against the routed DEF
    design, def_error = def_pins(arguments.def_file)
    if def_error or error:
        misses.append(f"lef-def: {def_error or 'no abstract to compare'}")
    else:
        misses += check_against_def(facts, design)

    # Timing models, one session each
    (work / "wrapper.v").write_text(WRAPPER)
    figures = {}
    for corner in ("ss", "tt", "ff"):
        lib = Path(getattr(arguments, corner)).resolve()
        facts, error = run_session(session, work, corner, LIB_SESSION.format(
            lib=lib, top=TOP, wrapper=work / "wrapper.v", period=period), arguments.timeout)
        if error:
            misses.append(error)
            continue
        corner_misses, figures[corner] = check_lib(corner, facts, ports)
        misses += corner_misses

    # The fast model must launch earlier than the slow one
    if figures.get("ss") and figures.get("ff"):
        slow, fast = figures["ss"]["clock_to_output"], figures["ff"]["clock_to_output"]
        if not fast < slow:
            misses.append(f"m_axis_tvalid clock-to-output is {fast:.1f} ps at FF against {slow:.1f} ps at SS, "
                          "so the FF model is no faster")
    else:
        misses.append("no clock-to-output to compare at SS and FF")

    # Port timing in a chip against sign-off, one session a corner
    budgets, derates, error = chip_budgets(arguments.budgets, period)
    groups = group_ports(ports)
    if error:
        misses.append(f"ports: {error}")
    elif not all(groups.values()):
        misses.append(f"ports: no netlist port in {', '.join(name for name, members in groups.items() if not members)}")
    else:
        (work / "chip.v").write_text(chip_wrapper(declarations))
        (work / "chip.sdc").write_text(budgets)
        patterns = " ".join(sorted({pattern for *_, pattern in PORT_GROUPS}))
        for corner in PORT_CORNERS:
            libraries = glob.glob(arguments.driver_library.format(corner=corner))
            if len(libraries) != 1:
                misses.append(f"ports {corner}: {len(libraries)} driver libraries match {arguments.driver_library}")
                continue
            lib = Path(getattr(arguments, corner.lower())).resolve()
            facts, error = run_session(session, work, f"ports_{corner.lower()}", PORT_SESSION.format(
                tech_lef=tech_lef, lef=lef, driver_library=Path(libraries[0]).resolve(), lib=lib,
                wrapper=work / "chip.v", chip=CHIP, budgets=work / "chip.sdc", ports=patterns),
                arguments.timeout)
            if error:
                misses.append(f"ports {corner}: {error}")
                continue
            try:
                chip = chip_slacks(facts, groups)
            except (ValueError, IndexError):
                misses.append(f"ports {corner}: unparsed slack in {work / f'ports_{corner.lower()}.log'}")
                continue
            signoff, references, error = signoff_slacks(Path(arguments.signoff_timing) / corner / "sta.tsv", groups)
            if error:
                misses.append(f"ports {corner}: {error}")
                continue
            misses += compare_ports(corner, chip, signoff, references, derates)

    for miss in misses:
        print(f"check_handoff: {miss}")
    print("check_handoff: " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
