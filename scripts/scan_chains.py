#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced for the scan shift testbench.

Usage: scan_chains.py trace NETLIST OUT_DIR
       scan_chains.py damage NETLIST DAMAGED_NETLIST
"""

import os
import re
import sys

CHAINS = 9
TEST_MODE_PORT = "test_mode"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L",
               "rd_out", "rx_word", "rx_valid", "link_up"}

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx")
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


def trace_all(netlist):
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
    return results, shared, unchained


def write_trace(path, out_dir):
    netlist = Netlist(path)
    results, shared, unchained = trace_all(netlist)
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

    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as svh:
        svh.write(f"// Chain table of {path}, written by scripts/scan_chains.py\n")
        svh.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(lengths)}}};\n")
        svh.write(f"localparam bit CHAIN_PARITY [{CHAINS}] = '{{{', '.join(parities)}}};\n")
        svh.write(f"localparam int STRAY_FLOPS = {len(shared) + len(unchained)};\n")
    with open(os.path.join(out_dir, "chains.txt"), "w") as table:
        table.write("\n".join(lines + strays) + "\n")
    print("\n".join(lines))
    if strays:
        print(f"{len(strays)} scan flops are on no chain or on more than one")


# Changes of the damaged copy
# Chains 2 and 5 swap the scan inputs of their middle flops, which the trace
# sees. Chain 7 loses scan_en at its middle flop, which only the shift shows.
# Chain 8 gains an inverter before its output gate. That is no fault, and
# the chain must still pass, on an odd parity that no real chain has yet.
SWAPPED_CHAINS = (2, 5)
DISABLED_CHAIN = 7
INVERTED_CHAIN = 8


def replace_pin(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"(\.%s\s*\()[^()]*(\))" % pin)
    changed, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), statement)
    if count != 1:
        raise SystemExit(f"scan_chains: no single {pin} pin on {instance.name}")
    return changed


def write_damaged(path, out_path):
    netlist = Netlist(path)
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
    if len(arguments) == 3 and arguments[0] == "trace":
        write_trace(arguments[1], arguments[2])
    elif len(arguments) == 3 and arguments[0] == "damage":
        write_damaged(arguments[1], arguments[2])
    else:
        raise SystemExit(__doc__.strip())


if __name__ == "__main__":
    main(sys.argv[1:])
