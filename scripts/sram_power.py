#!/usr/bin/env python3
"""Expected power of each SRAM macro with its clock gated by its accesses."""
import argparse
import csv
import glob
import gzip
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

SRAMS = [f"u_store/u_{side}_bank_{bank}/u_sram_{half}/u_ram"
         for side in ("left", "right") for bank in range(5) for half in ("even", "odd")]
SRAM_CELL = "fakeram7_256x256"
TOLERANCE = 0.10

# One gate per macro, of the LVT library at the typical corner that sign-off's
# power uses, of the size that the layout places for the clock pin's slew. The
# clock slew is the worst of release run R31.
GATE_CELL = "ICGx5_ASAP7_75t_L"
GATE_LIBRARY = "asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib*"
CLOCK_SLEW_PS = 28.2

# Share of the workload's window that the bench times by ring_clk, whose
# period does not follow clk. That part of the window takes more clk cycles
# at a shorter period. In the workload run it is about 450 ns of 17460 ns
# (18555 cycles at 941 ps, 18583 at 889 ps).
RING_TIMED_SHARE = 0.05

ESTIMATE_COLUMNS = ["instance", "accessed_cycles", "window_cycles", "share", "internal_mw",
                    "switching_mw", "leakage_mw", "total_mw", "edge_internal_mw"]


class Failure(Exception):
    pass


# Liberty reading
def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    for _, _, body in groups(text, "library"):
        return body
    raise Failure(f"{path} holds no library")


def closing_brace(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Failure("unbalanced braces in a Liberty file")


def groups(body, kind=None):
    """Groups directly inside body, as (kind, argument, body)."""
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    position = 0
    while match := header.search(body, position):
        end = closing_brace(body, match.end())
        if kind is None or match.group(1) == kind:
            yield match.group(1), match.group(2).strip().strip('"'), body[match.end():end]
        position = end + 1


def find_group(body, kind, name):
    for _, argument, inner in groups(body, kind):
        if argument == name:
            return inner
    raise Failure(f"no {kind} {name} in the Liberty file")


def attribute(body, name):
    # Only this level counts, so nested groups are cut out first
    pieces = []
    position = 0
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while match := header.search(body, position):
        pieces.append(body[position:match.start()])
        position = closing_brace(body, match.end()) + 1
    pieces.append(body[position:])
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", "".join(pieces))
    return match.group(1).strip() if match else None


def numbers(body, name):
    match = re.search(rf"\b{name}\s*\(([^)]*)\)", body)
    if not match:
        return None
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    fraction = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + fraction * (values[index + 1] - values[index])


def table_value(body, slew, load):
    values = numbers(body, "values")
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    if index_1 is None:
        return values[0][0]
    if index_2 is None:
        return interpolate(index_1[0], values[0], slew)
    by_slew = [interpolate(index_2[0], row, load) for row in values]
    return interpolate(index_1[0], by_slew, slew)


def units(library):
    time = attribute(library, "time_unit")
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", library)
    leakage = attribute(library, "leakage_power_unit")
    # Energy tables are in capacitance times volts squared
    if attribute(library, "voltage_unit") != "1V":
        raise Failure(f"voltage unit {attribute(library, 'voltage_unit')} where 1V is expected")
    scale = {"ns": 1e3, "ps": 1.0, "pf": 1e3, "ff": 1.0, "uw": 1e-3, "nw": 1e-6, "pw": 1e-9, "mw": 1.0}
    time_ps = float(time[:-2]) * scale[time[-2:].lower()]
    capacitance_ff = float(capacitance.group(1)) * scale[capacitance.group(2).lower()]
    leakage_mw = float(leakage[:-2]) * scale[leakage[-2:].lower()]
    return time_ps, capacitance_ff, leakage_mw


def edge_energies(pin, slew, load, related=None):
    """Rise and fall energy of a pin's internal power, supplies summed, at the worst condition."""
    energy = {}
    for _, _, group in groups(pin, "internal_power"):
        if attribute(group, "related_pin") != related:
            continue
        condition = energy.setdefault(attribute(group, "when"), {"rise_power": 0.0, "fall_power": 0.0})
        for edge in condition:
            for _, _, table in groups(group, edge):
                condition[edge] += table_value(table, slew, load)
    rise = max((condition["rise_power"] for condition in energy.values()), default=0.0)
    fall = max((condition["fall_power"] for condition in energy.values()), default=0.0)
    return rise, fall


def sram_view(flow_home):
    path = Path(flow_home) / "platforms/asap7/lib/NLDM" / f"{SRAM_CELL}.lib"
    library = liberty_text(path)
    _, capacitance_ff, _ = units(library)
    cell = find_group(library, "cell", SRAM_CELL)
    clock = find_group(cell, "pin", "clk")
    rise, fall = edge_energies(clock, 0.0, 0.0)
    return {"edge_pj": (rise + fall) / 2 * capacitance_ff / 1e3,
            "clock_pin_ff": float(attribute(clock, "capacitance")) * capacitance_ff}


def gate_power(flow_home, clock_pin_ff, share, period_ns):
    found = sorted(glob.glob(str(Path(flow_home) / "platforms/asap7/lib/NLDM" / GATE_LIBRARY)))
    if not found:
        raise Failure(f"no {GATE_LIBRARY} under {flow_home}")
    library = liberty_text(found[0])
    time_ps, capacitance_ff, leakage_mw = units(library)
    cell = find_group(library, "cell", GATE_CELL)
    slew = CLOCK_SLEW_PS / time_ps
    load = clock_pin_ff / capacitance_ff
    clock_rise, clock_fall = edge_energies(find_group(cell, "pin", "CLK"), slew, load)
    gated_rise, gated_fall = edge_energies(find_group(cell, "pin", "GCLK"), slew, load, related="CLK")

    leakage = {}
    for _, _, group in groups(cell, "leakage_power"):
        key = attribute(group, "when")
        leakage[key] = leakage.get(key, 0.0) + float(attribute(group, "value"))
    clock_fj = (clock_rise + clock_fall) * capacitance_ff
    access_fj = (gated_rise + gated_fall) * capacitance_ff
    return {"cell": GATE_CELL, "library": Path(found[0]).name, "clock_fj": clock_fj, "access_fj": access_fj,
            "mw": (clock_fj + access_fj * share) / period_ns / 1e3 + max(leakage.values(), default=0.0) * leakage_mw,
            "slew_ps": CLOCK_SLEW_PS, "load_ff": clock_pin_ff}


def clock_period(design):
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise Failure(f"the design file has {len(periods)} clk entries, not one")
    return periods[0]


# Sign-off configuration
def load_config(path):
    path = Path(path)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = {}
    for include in config.get("include", []):
        for key, value in load_config(include).items():
            merged.setdefault(key, value)
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def plusargs(arguments):
    config = load_config(arguments.config)
    with open(arguments.design) as file:
        design = json.load(file)
    power = config.get("power", {})

    words = str(power.get("workload", "workload")).split()
    extra = [word for word in words if word.startswith("+")]
    names = [word for word in words if not word.startswith("+")] or ["workload"]
    runs = design["bench"]["plusargs"]
    chosen = next((run for run in runs if all(name in run for name in names)), runs[0])

    window = []
    for key in ("from_ns", "to_ns"):
        if key not in power:
            continue
        value = power[key]
        if isinstance(value, str):
            raise Failure(f"[power] {key} names the figure {value}, which this count cannot follow")
        window.append(f"+access_{key}={float(value)}")

    print(" ".join(chosen.split() + extra + [f"+period_ns={clock_period(design)}"] + window))


# Baseline of a free-clocked sign-off run
def baseline(arguments):
    folder = Path(arguments.signoff)
    with open(folder / "report.json") as file:
        figures = json.load(file)["figures"]
    rows = {}
    with open(folder / "power/instances.tsv", newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["instance"] in SRAMS:
                rows[row["instance"]] = {key: float(row[key]) for key in
                                         ("internal_w", "switching_w", "leakage_w", "total_w")}
    missing = [name for name in SRAMS if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} SRAMs are not in {folder}/power/instances.tsv, first {missing[0]}")
    json.dump({
        "generator": f"scripts/sram_power.py baseline --run {arguments.run}, from that run's sign-off output",
        "run": arguments.run,
        "power_mw": figures["power_mw"],
        "workload_ns": figures["workload_ns"],
        "period_ns": figures["period_ns"],
        "sram": {name: rows[name] for name in SRAMS},
    }, sys.stdout, indent=1)
    print()


# Estimate from the simulation log
def access_counts(log):
    counts = {}
    passed = False
    with open(log) as file:
        for line in file:
            if line.strip() == "BENCH PASS":
                passed = True
            fields = line.split()
            if fields[:2] != ["SRAM", "ACCESS"]:
                continue
            path = fields[2].split(".")
            instance = "/".join(path[path.index("dut") + 1:-1] + ["u_ram"])
            counts[instance] = {"accessed": int(fields[3]), "unknown": int(fields[4]), "cycles": int(fields[5]),
                                "from_ns": float(fields[6]), "to_ns": float(fields[7])}
    if not passed:
        raise Failure(f"{log} has no BENCH PASS")
    if sorted(counts) != sorted(SRAMS):
        raise Failure(f"{log} counts {len(counts)} macros, not the 20 SRAMs")
    return counts


def estimate(arguments):
    counts = access_counts(arguments.log)
    with open(arguments.baseline) as file:
        reference = json.load(file)
    with open(arguments.design) as file:
        period_ns = clock_period(json.load(file))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Window
    # The workload is counted in clock cycles, so the run and the baseline are
    # compared in cycles, each at its own period, within one cycle and what
    # the part timed by ring_clk can add at another period.
    windows = {(count["cycles"], count["from_ns"], count["to_ns"]) for count in counts.values()}
    if len(windows) != 1:
        raise Failure(f"the macros counted over different windows: {sorted(windows)}")
    window_cycles, start_ns, end_ns = windows.pop()
    window_ns = end_ns - start_ns
    reference_cycles = reference["workload_ns"] / reference["period_ns"]
    allowance = 1 + RING_TIMED_SHARE * reference["workload_ns"] * abs(1 / period_ns - 1 / reference["period_ns"])
    if abs(window_ns / period_ns - reference_cycles) > allowance:
        raise Failure(f"the run's window is {window_ns / period_ns:.1f} cycles ({window_ns:.3f} ns at "
                      f"{period_ns} ns) and {reference['run']}'s {reference_cycles:.1f} cycles, more than "
                      f"{allowance:.0f} apart, so the shares would not apply")
    if abs(window_cycles * period_ns - window_ns) > period_ns:
        raise Failure(f"{window_cycles} clock edges do not fill {window_ns:.3f} ns at {period_ns} ns")

    # Baseline at the run's period
    # Internal and switching power follow the clock frequency and leakage does
    # not. The baseline gives no leakage of the block, so the block figure is
    # scaled whole and comes out a little high.
    scale = reference["period_ns"] / period_ns

    # Macros
    view = sram_view(flow_home)
    rows = []
    for name in SRAMS:
        share = counts[name]["accessed"] / window_cycles
        free = reference["sram"][name]
        internal = free["internal_w"] * 1e3 * scale * share
        switching = free["switching_w"] * 1e3 * scale
        leakage = free["leakage_w"] * 1e3
        edge_internal = 2 * counts[name]["accessed"] * view["edge_pj"] / window_ns
        rows.append([name, counts[name]["accessed"], window_cycles, f"{share:.4f}", f"{internal:.4f}",
                     f"{switching:.4f}", f"{leakage:.4f}", f"{internal + switching + leakage:.4f}",
                     f"{edge_internal:.4f}"])

    # Block
    free_internal = sum(reference["sram"][name]["internal_w"] * 1e3 * scale for name in SRAMS)
    reference_mw = reference["power_mw"] * scale
    gated_internal = sum(float(row[4]) for row in rows)
    edge_internal = sum(float(row[8]) for row in rows)
    mean_share = sum(float(row[3]) for row in rows) / len(rows)
    gate = gate_power(flow_home, view["clock_pin_ff"], mean_share, period_ns)
    gates_mw = len(SRAMS) * gate["mw"]
    block = reference_mw - (free_internal - gated_internal) + gates_mw
    unknown = sum(count["unknown"] for count in counts.values())

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sram_estimate.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(ESTIMATE_COLUMNS)
        writer.writerows(rows)

    lines = [
        f"window: {start_ns:.3f} to {end_ns:.3f} ns, {window_cycles} rising clock edges "
        f"({reference['run']}: workload_ns {reference['workload_ns']:.0f})",
    ]
    if scale != 1:
        lines.append(f"{reference['run']}'s internal and switching power and its block figure of "
                     f"{reference['power_mw']:.3f} mW scaled by {scale:.4f} from {reference['period_ns']} ns "
                     f"to {period_ns} ns")
    lines += [
        f"accessed share of the macros: {min(float(row[3]) for row in rows):.4f} to "
        f"{max(float(row[3]) for row in rows):.4f}, mean {mean_share:.4f}; "
        f"edges with ce_in unknown: {unknown}",
        f"SRAM internal power, free-running clocks ({reference['run']}): {free_internal:.3f} mW",
        f"SRAM internal power, gated clocks: {gated_internal:.3f} mW "
        f"(Liberty edge energy {view['edge_pj']:.3f} pJ: {edge_internal:.3f} mW)",
        f"clock gates: {len(SRAMS)} x {gate['cell']} ({gate['library']}), "
        f"{gate['clock_fj']:.2f} fJ on CLK every cycle and {gate['access_fj']:.2f} fJ on GCLK "
        f"per access, at {gate['slew_ps']} ps slew and {gate['load_ff']:.0f} fF: {gates_mw:.3f} mW",
        f"block: {reference_mw:.3f} - {free_internal - gated_internal:.3f} + {gates_mw:.3f} "
        f"= {block:.3f} mW",
        "not counted: the clock nets' switching, which moves from the macro pins to the gate inputs",
    ]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# Check of a sign-off power table against the estimate
def read_estimate(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise Failure(f"estimate {path}: {error.strerror}")
    expected = {}
    for row in rows:
        try:
            value = float(row.get("total_mw") or "nan")
        except ValueError:
            value = math.nan
        if row.get("instance") in SRAMS and math.isfinite(value) and value > 0:
            expected[row["instance"]] = value
    missing = [name for name in SRAMS if name not in expected]
    if missing:
        raise Failure(f"estimate {path} has no usable total for {len(missing)} SRAMs, first {missing[0]}")
    return expected


def check(arguments):
    expected = read_estimate(arguments.estimate)
    try:
        with open(arguments.instances, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if not {"instance", "total_w"} <= set(reader.fieldnames or []):
                raise Failure(f"{arguments.instances} has no instance and total_w columns")
            found = {}
            for row in reader:
                if row["instance"] in expected:
                    found.setdefault(row["instance"], []).append(row["total_w"])
    except OSError as error:
        raise Failure(f"{arguments.instances}: {error.strerror}")

    misses = []
    table = []
    for name in SRAMS:
        values = found.get(name, [])
        if not values:
            misses.append(f"{name}: not in the power table")
            continue
        if len(values) > 1:
            misses.append(f"{name}: {len(values)} rows in the power table")
            continue
        try:
            measured = float(values[0]) * 1e3
        except (TypeError, ValueError):
            measured = math.nan
        if not math.isfinite(measured):
            misses.append(f"{name}: total_w {values[0]!r} is not a number")
            continue
        deviation = measured / expected[name] - 1
        table.append((name, measured, expected[name], deviation))
        if abs(deviation) > TOLERANCE:
            side = "over" if deviation > 0 else "under"
            misses.append(f"{name}: {measured:.4f} mW is {abs(deviation) * 100:.1f}% {side} "
                          f"its estimate of {expected[name]:.4f} mW")

    print(f"{'instance':44} {'power mW':>9} {'estimate':>9} {'change':>8}")
    for name, measured, estimate_mw, deviation in table:
        print(f"{name:44} {measured:9.4f} {estimate_mw:9.4f} {deviation * 100:+7.1f}%")
    for miss in misses:
        print(f"miss: {miss}")
    print("SRAM POWER FAIL" if misses else "SRAM POWER PASS")
    return 1 if misses else 0


# Bad case for the check
def damage(arguments):
    expected = read_estimate(arguments.estimate)
    with open(arguments.estimate, newline="") as file:
        rows = {row["instance"]: row for row in csv.DictReader(file, delimiter="\t")}
    scales = {"u_store/u_right_bank_2/u_sram_even/u_ram": 1.15,
              "u_store/u_left_bank_1/u_sram_even/u_ram": 0.91}
    dropped = "u_store/u_left_bank_3/u_sram_odd/u_ram"
    garbled = "u_store/u_right_bank_4/u_sram_odd/u_ram"

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "instances.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        writer.writerow(["u_cost/u_sum_gate/u_icg", "ICGx1_ASAP7_75t_L", "1.1e-06", "1.2e-06", "2.5e-09", "2.3025e-06"])
        for name in SRAMS:
            if name == dropped:
                continue
            scale = scales.get(name, 1.0)
            parts = [float(rows[name][key]) * scale / 1e3 for key in ("internal_mw", "switching_mw", "leakage_mw")]
            total = "-nan" if name == garbled else f"{expected[name] * scale / 1e3:.6e}"
            writer.writerow([name, SRAM_CELL] + [f"{part:.6e}" for part in parts] + [total])
    (out / "sram_estimate.tsv").write_text(Path(arguments.estimate).read_text())


def window_damage(arguments):
    counts = access_counts(arguments.log)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"{arguments.log} ({len(counts)} macros)"
    with open(arguments.log) as file:
        kept = [line for line in file if line.startswith("SRAM ACCESS ") or line.strip() == "BENCH PASS"]
    (out / "run.log").write_text(f"# written by scripts/sram_power.py window-damage from {source}\n" + "".join(kept))
    design = {"generator": f"scripts/sram_power.py window-damage, clk at {arguments.period_ns} ns",
              "clocks": [{"port": "clk", "period_ns": arguments.period_ns, "target_ns": arguments.period_ns}]}
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("plusargs", help="plusargs of sign-off's power run")
    command.add_argument("config")
    command.add_argument("design")
    command.set_defaults(handler=plusargs)

    command = commands.add_parser("baseline", help="SRAM rows and figures of a free-clocked sign-off run")
    command.add_argument("signoff", help="sign-off output folder")
    command.add_argument("--run", required=True, help="name of the run, such as R31")
    command.set_defaults(handler=baseline)

    command = commands.add_parser("estimate", help="expected power from the access counts")
    command.add_argument("log", help="simulation log with the SRAM ACCESS lines")
    command.add_argument("baseline", help="baseline written by the baseline command")
    command.add_argument("out", help="output folder")
    command.add_argument("--design", required=True, help="design file of the run, for its clk period")
    command.set_defaults(handler=estimate)

    command = commands.add_parser("check", help="sign-off power table against the estimate")
    command.add_argument("instances", help="power/instances.tsv of a sign-off run")
    command.add_argument("estimate", help="sram_estimate.tsv")
    command.set_defaults(handler=check)

    command = commands.add_parser("damage", help="bad case: SRAMs 15%% high, 9%% low, missing and unreadable")
    command.add_argument("estimate")
    command.add_argument("out")
    command.set_defaults(handler=damage)

    command = commands.add_parser("window-damage", help="bad case: the counts of a run given at another period")
    command.add_argument("log", help="simulation log with the SRAM ACCESS lines")
    command.add_argument("period_ns", type=float, help="clk period that the bad case's design file gives")
    command.add_argument("out")
    command.set_defaults(handler=window_damage)

    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments) or 0
    except Failure as failure:
        print(f"sram_power: {failure}")
        if arguments.command == "check":
            print("SRAM POWER FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
