#!/usr/bin/env python3
"""Read the hand-off views of utena_spm back, each in a fresh session of the router.

Usage: check_handoff.py --session "COMMAND" --work DIR --netlist V --tech-lef LEF
         --lef LEF --ss LIB --tt LIB --ff LIB --covered M1 ... M7
"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "utena_spm"
SUPPLIES = {"VDD", "VSS"}
FILL_PATTERN = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.MULTILINE)
PERIOD = 941.0

LEF_SESSION = """\
read_lef {tech_lef}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  error "no master {top}"
}}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "handoff-check size [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "handoff-check pin [$mterm getName] [[$box getTechLayer] getName] [expr {{double([$box xMin]) / $dbu}}] [expr {{double([$box yMin]) / $dbu}}] [expr {{double([$box xMax]) / $dbu}}] [expr {{double([$box yMax]) / $dbu}}]"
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


def top_ports(netlist):
    text = Path(netlist).read_text()
    found = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        return None, text
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                   found.group(1), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports, text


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


def check_lef(facts, ports, covered):
    misses = []
    size = [fact for fact in facts if fact[0] == "size"]
    if len(size) != 1:
        return ["lef: no size"]
    width, height = map(float, size[0][1:3])
    shapes = {}
    for fact in facts:
        if fact[0] == "pin":
            shapes.setdefault(fact[1], []).append((fact[2], *map(float, fact[3:7])))
    obstructions = {fact[1] for fact in facts if fact[0] == "obstruction"}
    misses += compare_pins("lef", set(shapes) - SUPPLIES, ports)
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
    misses += compare_pins(corner, pins, ports)
    figures = {fact[0]: float(fact[1]) for fact in facts if fact[0] in ("clock_to_output", "setup")}
    if len(figures) != 2:
        misses.append(f"{corner}: no clock-to-output or setup figure")
        return misses, None
    print(f"{corner}: {len(pins)} pins, m_axis_tvalid clock-to-output {figures['clock_to_output']:.1f} ps, "
          f"m_axis_tready setup {figures['setup']:.1f} ps")
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--covered", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    session = shlex.split(arguments.session)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    # Netlist
    ports, text = top_ports(arguments.netlist)
    if not ports:
        print(f"check_handoff: no module {TOP} with ports in {arguments.netlist}")
        return 1
    fills = len(FILL_PATTERN.findall(text))
    if fills:
        misses.append(f"netlist: {fills} tap, fill or decap cells")
    print(f"netlist: {len(ports)} ports, {fills} tap, fill or decap cells")

    # Abstract
    facts, error = run_session(session, work, "lef", LEF_SESSION.format(
        tech_lef=Path(arguments.tech_lef).resolve(), lef=Path(arguments.lef).resolve(), top=TOP),
        arguments.timeout)
    misses += [error] if error else check_lef(facts, ports, arguments.covered)

    # Timing models, one session each
    (work / "wrapper.v").write_text(WRAPPER)
    figures = {}
    for corner in ("ss", "tt", "ff"):
        lib = Path(getattr(arguments, corner)).resolve()
        facts, error = run_session(session, work, corner, LIB_SESSION.format(
            lib=lib, top=TOP, wrapper=work / "wrapper.v", period=PERIOD), arguments.timeout)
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

    for miss in misses:
        print(f"check_handoff: {miss}")
    print("check_handoff: " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
