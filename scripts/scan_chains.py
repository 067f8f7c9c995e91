#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced for the scan shift testbench.

Usage: scan_chains.py trace SETTINGS NETLIST OUT_DIR
       scan_chains.py damage SETTINGS NETLIST DAMAGED_NETLIST EXPECTED_LINES
"""

import os
import re
import sys

from check_floorplan import CheckError, SpareError, read_settings, spare_kinds, spare_of

CHAINS = 9
TEST_MODE_PORT = "test_mode"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L",
               "rd_out", "rx_word", "rx_valid", "link_up"}

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
SCAN_FLOP_INPUTS = ("CLK", "D", "SE", "SI")
AND_GATE = re.compile(r"^AND2x")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|\S")


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.inputs = set()
        self.instances = {}
        self.driver = {}
        self.shorted = set()
        self.output_gates = {}
        self.parse()

    def parse(self):
        position = 0
        for match in re.finditer(r";", self.text):
            statement = self.text[position:match.start()]
            start = position
            position = match.end()
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "wire", "output", "inout", "endmodule"):
                continue
            if tokens[0] == "input":
                self.declare_inputs(tokens[1:])
                continue
            if tokens[0] == "assign":
                raise SystemExit(f"scan_chains: assign statements are not handled: {statement.strip()[:80]}")
            self.add_instance(tokens, start + len(statement) - len(statement.lstrip()), match.end())

    def declare_inputs(self, tokens):
        width = None
        for token in tokens:
            bus = re.fullmatch(r"\[(\d+):(\d+)\]", token)
            if bus:
                width = (int(bus.group(1)), int(bus.group(2)))
            elif token != ",":
                if width:
                    low, high = sorted(width)
                    self.inputs.update(f"{token}[{bit}]" for bit in range(low, high + 1))
                else:
                    self.inputs.add(token)

    def add_instance(self, tokens, start, end):
        if len(tokens) < 3 or tokens[2] != "(":
            raise SystemExit(f"scan_chains: cannot read the statement starting {' '.join(tokens[:4])}")
        master, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            nets = []
            index += 2
            while True:
                token = tokens[index]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
            pins[pin] = nets
            if tokens[index] == ",":
                index += 1
        instance = Instance(master, name, pins, start, end)
        self.instances[name] = instance
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net in self.driver:
                        self.shorted.add(net)
                    self.driver[net] = instance

    def single_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise ChainError(f"{instance.name} has no single net on {pin}")
        return nets[0]

    def source_port(self, net):
        """Input port behind a net and the inversions on the way, or None."""
        inversions = 0
        for _ in range(64):
            if net in self.inputs:
                return net, inversions
            instance = self.driver.get(net)
            if instance is None:
                return None
            if INVERTER.match(instance.master):
                inversions += 1
            elif not BUFFER.match(instance.master):
                return None
            net = self.single_net(instance, "A")
        return None

    def enabled_by_test_mode(self, net):
        source = self.source_port(net)
        return source is not None and source[0] == TEST_MODE_PORT and source[1] % 2 == 0

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, and its inversion parity."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        gate_passed = False
        visited = set()
        while net != f"scan_in[{chain}]":
            if net in self.inputs:
                raise ChainError(f"scan_out[{chain}] traces back to input {net}")
            if net in visited:
                raise ChainError(f"scan_out[{chain}] traces back into a loop at {net}")
            visited.add(net)
            if net in self.shorted:
                raise ChainError(f"net {net} on chain {chain} has more than one driver")
            instance = self.driver.get(net)
            if instance is None:
                raise ChainError(f"net {net} on chain {chain} has no driver")
            if BUFFER.match(instance.master):
                net = self.single_net(instance, "A")
            elif INVERTER.match(instance.master):
                inversions += 1
                net = self.single_net(instance, "A")
            elif SCAN_FLOP.match(instance.master) and net in instance.pins.get("QN", []):
                flops.append(instance.name)
                inversions += 1
                net = self.single_net(instance, "SI")
            elif AND_GATE.match(instance.master) and not flops and not gate_passed:
                inputs = [(pin, self.single_net(instance, pin)) for pin in ("A", "B")]
                gated = [(pin, net) for (pin, net), (_, other) in zip(inputs, inputs[::-1])
                         if self.enabled_by_test_mode(other)]
                if len(gated) != 1:
                    raise ChainError(f"output gate {instance.name} of chain {chain} is not gated by {TEST_MODE_PORT}")
                gate_passed = True
                pin, net = gated[0]
                self.output_gates[chain] = (instance, pin)
            else:
                raise ChainError(f"chain {chain} passes {instance.master} {instance.name}")
        if not gate_passed:
            raise ChainError(f"chain {chain} has no output gate")
        flops.reverse()
        return flops, inversions % 2

    def scan_flops(self):
        return [name for name, instance in self.instances.items() if SCAN_FLOP.match(instance.master)]

    def spare_group(self, instance, settings):
        """Group of a spare flop, or None for any other cell."""
        try:
            found = spare_of(instance.name, instance.master, settings)
        except SpareError:
            return None
        return found[0] if found and found[1] == "flop" else None

    def unused_spare(self, instance, settings):
        """True for a spare flop with every input on its group's tie net and its output open."""
        group = self.spare_group(instance, settings)
        if group is None:
            return False
        tie = f"{settings['spare_prefix']}g{group}_low"
        return (all(instance.pins.get(pin) == [tie] for pin in SCAN_FLOP_INPUTS)
                and not any(nets for pin, nets in instance.pins.items() if pin in OUTPUT_PINS))


def trace_all(netlist, settings):
    results = []
    seen = {}
    for chain in range(CHAINS):
        try:
            flops, parity = netlist.trace(chain)
            results.append((chain, flops, parity, None))
        except ChainError as error:
            results.append((chain, [], 0, str(error)))
            continue
        for flop in flops:
            seen.setdefault(flop, []).append(chain)
    shared = sorted(flop for flop, chains in seen.items() if len(chains) > 1)
    unchained = sorted(set(netlist.scan_flops()) - set(seen))
    spares = [flop for flop in unchained if netlist.unused_spare(netlist.instances[flop], settings)]
    unchained = [flop for flop in unchained if flop not in spares]
    chained_spares = [flop for flop in seen if netlist.spare_group(netlist.instances[flop], settings) is not None]
    return results, shared, unchained, spares, chained_spares


def spare_line(unused, used):
    return f"spare flops: {unused} unused off the chains, {used} on chains"


def write_trace(settings, path, out_dir):
    netlist = Netlist(path)
    results, shared, unchained, unused_spares, used_spares = trace_all(netlist, settings)
    os.makedirs(out_dir, exist_ok=True)

    lengths = []
    parities = []
    lines = []
    for chain, flops, parity, problem in results:
        if problem:
            lengths.append("-1")
            parities.append("1'b0")
            lines.append(f"chain {chain}: broken, {problem}")
        else:
            lengths.append(str(len(flops)))
            parities.append(f"1'b{parity}")
            lines.append(f"chain {chain}: {len(flops)} flops, parity {parity}, first {flops[0]}, last {flops[-1]}")
    strays = [f"on more than one chain: {flop}" for flop in shared]
    strays += [f"on no chain: {flop}" for flop in unchained]
    spares = spare_line(len(unused_spares), len(used_spares))

    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as svh:
        svh.write(f"// Chain table of {path}, written by scripts/scan_chains.py\n")
        svh.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(lengths)}}};\n")
        svh.write(f"localparam bit CHAIN_PARITY [{CHAINS}] = '{{{', '.join(parities)}}};\n")
        svh.write(f"localparam int STRAY_FLOPS = {len(shared) + len(unchained)};\n")
    with open(os.path.join(out_dir, "chains.txt"), "w") as table:
        table.write("\n".join(lines + strays + [spares]) + "\n")
    print("\n".join(lines + [spares]))
    if strays:
        print(f"{len(strays)} scan flops are on no chain or on more than one")


# Changes of the damaged copy
# Chains 2 and 5 swap the scan inputs of their middle flops, which the trace
# sees. Chain 7 loses scan_en at its middle flop, which only the shift shows.
# Chain 8 gains an inverter before its output gate. That is no fault, and
# the chain must still pass, on an odd parity that no real chain has yet.
# Chain 3 takes a spare flop into use in its middle and must pass as well.
# Beside it stand a real flop on no chain and a group of two spare flops,
# one unused and one of a master that is no spare's. The trace must report
# the real flop and the wrong spare as strays, and the unused spare as a spare.
SWAPPED_CHAINS = (2, 5)
DISABLED_CHAIN = 7
INVERTED_CHAIN = 8
SPARE_CHAIN = 3
STRAY_FLOP = "damage_unchained_reg"
WRONG_SPARE_MASTER = "SDFHx2_ASAP7_75t_L"


def replace_pin(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"(\.%s\s*\()[^()]*(\))" % pin)
    changed, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), statement)
    if count != 1:
        raise SystemExit(f"scan_chains: no single {pin} pin on {instance.name}")
    return changed


def write_damaged(settings, path, out_path, expected_path):
    netlist = Netlist(path)
    results, _, _, base_unused, base_used = trace_all(netlist, settings)
    broken = {flop for chain, flops, _, _ in results if chain in SWAPPED_CHAINS for flop in flops}
    base_used = [flop for flop in base_used if flop not in broken]
    edits = {}

    middles = []
    for chain in SWAPPED_CHAINS:
        flops, _ = netlist.trace(chain)
        middles.append(netlist.instances[flops[len(flops) // 2]])
    first, second = middles
    first_si = netlist.single_net(first, "SI")
    second_si = netlist.single_net(second, "SI")
    edits[first.name] = (first, replace_pin(netlist.text, first, "SI", second_si))
    edits[second.name] = (second, replace_pin(netlist.text, second, "SI", first_si))

    flops, _ = netlist.trace(DISABLED_CHAIN)
    target = netlist.instances[flops[len(flops) // 2]]
    edits[target.name] = (target, replace_pin(netlist.text, target, "SE", "1'b0"))

    netlist.trace(INVERTED_CHAIN)
    gate, pin = netlist.output_gates[INVERTED_CHAIN]
    flipped = f"scan_parity_flip_{INVERTED_CHAIN}"
    inverter = (f"wire {flipped};\n"
                f" INVx1_ASAP7_75t_L {flipped}_inverter (.A({netlist.single_net(gate, pin)}),\n"
                f"    .Y({flipped}));\n ")
    edits[gate.name] = (gate, inverter + replace_pin(netlist.text, gate, pin, flipped))

    flops, _ = netlist.trace(SPARE_CHAIN)
    target = netlist.instances[flops[len(flops) // 2]]
    clock = netlist.single_net(target, "CLK")
    enable = netlist.single_net(target, "SE")
    groups = [int(group) for group in re.findall(r"\b%sg(\d+)_" % re.escape(settings["spare_prefix"]), netlist.text)]
    used_group, unused_group = max(groups, default=-1) + 1, max(groups, default=-1) + 2
    used = f"{settings['spare_prefix']}g{used_group:02d}_flop_0"
    unused = f"{settings['spare_prefix']}g{unused_group:02d}"
    low = f"{unused}_low"
    scan_hop = f"{used}_scan"
    master = spare_kinds(settings)["flop"][0]
    added = (f"wire {scan_hop};\n"
             f" wire {low};\n"
             f" {master} {used} (.CLK({clock}),\n    .D({netlist.single_net(target, 'D')}),\n"
             f"    .QN({scan_hop}),\n    .SE({enable}),\n    .SI({netlist.single_net(target, 'SI')}));\n"
             f" {master} {STRAY_FLOP} (.CLK({clock}),\n    .D(1'b0),\n    .SE({enable}),\n    .SI(1'b0));\n"
             f" {settings['spare_tie_master']} {unused}_tie (.L({low}));\n")
    for index, flop_master in enumerate((master, WRONG_SPARE_MASTER)):
        added += f" {flop_master} {unused}_flop_{index} (.CLK({low}),\n    .D({low}),\n    .SE({low}),\n    .SI({low}));\n"
    edits[target.name] = (target, added + " " + replace_pin(netlist.text, target, "SI", scan_hop))

    # Lines that the trace of the damaged copy must give, and must not
    with open(expected_path, "w") as expected:
        expected.write(f"present on no chain: {STRAY_FLOP}\n"
                       f"present on no chain: {unused}_flop_1\n"
                       f"present {spare_line(len(base_unused) + 1, len(base_used) + 1)}\n"
                       f"absent on no chain: {unused}_flop_0\n"
                       f"absent on no chain: {used}\n")

    pieces = []
    position = 0
    for instance, statement in sorted(edits.values(), key=lambda edit: edit[0].start):
        pieces.append(netlist.text[position:instance.start])
        pieces.append(statement)
        position = instance.end
    pieces.append(netlist.text[position:])
    with open(out_path, "w") as out:
        out.write("".join(pieces))
    print(" ".join(str(chain) for chain in sorted(SWAPPED_CHAINS + (DISABLED_CHAIN,))))


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__.strip())
    try:
        settings = read_settings(arguments[1])
        for name in ("spare_prefix", "spare_kinds", "spare_tie_master"):
            if name not in settings:
                raise CheckError(f"settings: {name} is not set")
    except (OSError, CheckError) as error:
        raise SystemExit(f"scan_chains: {error}")
    if len(arguments) == 4 and arguments[0] == "trace":
        write_trace(settings, arguments[2], arguments[3])
    elif len(arguments) == 5 and arguments[0] == "damage":
        write_damaged(settings, arguments[2], arguments[3], arguments[4])
    else:
        raise SystemExit(__doc__.strip())


if __name__ == "__main__":
    main(sys.argv[1:])
