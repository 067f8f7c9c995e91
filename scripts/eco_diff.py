#!/usr/bin/env python3
"""Metal-only functional change from the routed base and the patched synthesized netlist."""
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque
from itertools import combinations

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")) + \
    sorted(glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*")) + \
    [f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeram7_256x256.lib", "views/slink_phy_ss.lib"]
FUNCTIONAL_ZERO = ("scan_en", "test_mode")
MIN_MINORITY = 8
GATE_PINS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"],
             "or2": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"]}
MAX_COST = 6
MAX_SUPPORT = 6


def fail(message):
    print(f"eco_diff: {message}", file=sys.stderr)
    sys.exit(1)


# Spare kinds from the flow settings
def spare_settings(path="flow/settings.tcl"):
    text = open(path).read()
    prefix = re.search(r"^set spare_prefix (\S+)", text, re.M)
    block = re.search(r"^set spare_kinds \{(.*?)\}", text, re.M | re.S)
    if not prefix or not block:
        fail(f"no spare_prefix or spare_kinds in {path}")
    kinds = {}
    for line in block.group(1).strip().splitlines():
        kind, master, _count = line.split()
        kinds[kind] = master
    return prefix.group(1), kinds


# Liberty
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell = [], None
        with opener(path, "rt") as file:
            for line in file:
                if "{" in line:
                    group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
                    stack.append(group.groups() if group else ("", ""))
                    if group and group[1] == "cell":
                        cell = cells.setdefault(group[2], {"pins": {}, "seq": False}) if group[2] in wanted else None
                    elif group and cell is not None and len(stack) == 3:
                        if group[1] in ("pin", "bus"):
                            cell["pins"][group[2]] = {}
                        elif group[1] in ("ff", "latch", "statetable"):
                            cell["seq"] = True
                elif len(stack) == 3 and cell is not None and stack[2][0] in ("pin", "bus"):
                    attribute = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        cell["pins"][stack[2][1]][attribute[1]] = attribute[2].strip()
                for _ in range(line.count("}")):
                    stack.pop()
        if stack:
            fail(f"{path} ends inside a group")
    missing = wanted - set(cells)
    if missing:
        fail(f"no Liberty model for {', '.join(sorted(missing))}")
    return cells


def parse_function(text):
    """Liberty function as a tree of ("var", name), ("const", bit), ("not", x), ("and" | "or" | "xor", [x..])"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def chain(operator, symbols, operand):
        terms = [operand()]
        while peek() in symbols or (operator == "and" and peek() not in (None, "+", "|", "^", ")", "'")):
            if peek() in symbols:
                take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else (operator, terms)

    def parse_or():
        return chain("or", ("+", "|"), parse_xor)

    def parse_xor():
        return chain("xor", ("^",), parse_and)

    def parse_and():
        return chain("and", ("*", "&"), parse_unary)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            term = ("const", int(token))
        else:
            term = ("var", token)
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return function_inputs(tree[1])
    return set().union(*(function_inputs(term) for term in tree[1]))


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"p_{tree[1]}"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + symbol.join(python_text(term) for term in tree[1]) + ")"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} " + " ".join(smt_text(term, names) for term in tree[1]) + ")"


compiled = {}


def compile_function(text):
    if text not in compiled:
        tree = parse_function(text)
        inputs = sorted(function_inputs(tree))
        function = eval(f"lambda M, {''.join(f'p_{name}, ' for name in inputs)}: {python_text(tree)}")
        compiled[text] = (function, inputs, tree)
    return compiled[text]


# Verilog netlist
class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.tokens = re.findall(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+)|(\S)", text)
        self.position = 0
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.parse()

    def next(self):
        escaped, word, number, symbol = self.tokens[self.position]
        self.position += 1
        return escaped or word or number or symbol

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"expected '{token}', found '{found}' at token {self.position}")

    def parse(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word == "module":
                while self.next() != ";":
                    pass
            elif word == "endmodule":
                break
            elif word in ("input", "output", "wire", "inout"):
                self.declaration(word)
            elif word == "assign":
                fail("assign statements are not handled")
            else:
                name = self.next()
                self.expect("(")
                pins = {}
                while True:
                    token = self.next()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"unexpected '{token}' in instance {name}")
                    pin = self.next()
                    self.expect("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    for index, bit in enumerate(bits if len(bits) > 1 else []):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.expect(";")
                self.instances[name] = (word, pins)

    def peek(self):
        escaped, word, number, symbol = self.tokens[self.position]
        return escaped or word or number or symbol

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
        while True:
            name = self.next()
            bits = [name] if msb is None else [f"{name}[{index}]" for index in self.range(msb, lsb)]
            if msb is not None:
                self.buses[name] = bits
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind
            if self.next() == ";":
                break

    @staticmethod
    def range(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{token}[{index}]"]
        return self.buses.get(token, [token])


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


# Simulation model: gates in order, anchors and sinks
class Model:
    def __init__(self, netlist, cells, skip_prefix):
        self.netlist = netlist
        self.anchors = {}
        self.sinks = {}
        self.driver = {}
        self.gates = {}
        self.registers = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.anchors[port] = ("port", port)
                self.driver[port] = ("port", port)
            else:
                self.sinks[("port", port)] = port
        for name, (master, pins) in netlist.instances.items():
            if name.startswith(skip_prefix):
                continue
            cell = cells[master]
            functional = {pin: info for pin, info in cell["pins"].items()
                          if info.get("direction") == "output" and "function" in info}
            is_register = cell["seq"] and any("IQ" in info["function"] for info in functional.values())
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                direction = cell["pins"].get(base_pin, {}).get("direction")
                if direction is None:
                    fail(f"{master} has no pin {base_pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if is_register:
                        self.anchors[net] = ("register", register_name(name))
                        self.registers[register_name(name)] = name
                    elif pin in functional:
                        function, inputs, tree = compile_function(functional[pin]["function"])
                        self.gates[net] = (name, function, [pins[input] for input in inputs], tree, inputs)
                    else:
                        self.anchors[net] = ("macro", name, pin)
                elif is_register:
                    if pin == "D":
                        self.sinks[("register", register_name(name))] = net
                else:
                    if not functional or cell["seq"]:
                        self.sinks[("macro", name, pin)] = net
        self.order = self.topological()

    def topological(self):
        fanout = defaultdict(list)
        waiting = {}
        for net, (_name, _function, inputs, *_rest) in self.gates.items():
            waiting[net] = sum(1 for input in inputs if input in self.gates)
            for input in inputs:
                if input in self.gates:
                    fanout[input].append(net)
        ready = deque(net for net, count in waiting.items() if count == 0)
        order = []
        while ready:
            net = ready.popleft()
            order.append(net)
            for load in fanout[net]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.gates):
            fail(f"combinational loop through {len(self.gates) - len(order)} gates")
        return order

    def simulate(self, seed, patterns, extra=()):
        total = patterns + len(extra)
        mask = (1 << total) - 1
        values = {}
        for net, key in self.anchors.items():
            if held_zero(key):
                values[net] = 0
                continue
            value = random.Random(f"{seed}:{key}").getrandbits(total)
            for offset, assignment in enumerate(extra):
                if key in assignment:
                    bit = 1 << (patterns + offset)
                    value = value | bit if assignment[key] else value & ~bit
            values[net] = value
        for net in self.order:
            _name, function, inputs, *_rest = self.gates[net]
            try:
                values[net] = function(mask, *[values[input] for input in inputs])
            except KeyError as missing:
                fail(f"net {missing} is undriven ({self.gates[net][0]})")
        return values

    def smt_cone(self, net, tag):
        """SMT-LIB definitions of a net's cone; anchors are shared by key between models"""
        members, queue = set(), [net]
        while queue:
            current = queue.pop()
            if current in members:
                continue
            members.add(current)
            if current in self.gates:
                queue.extend(self.gates[current][2])
            elif current not in self.anchors:
                fail(f"net {current} is undriven")
        anchors, lines = {}, []
        for current in members:
            if current in self.anchors:
                key = self.anchors[current]
                anchors[key] = anchor_symbol(key)
        symbols = {current: anchors[self.anchors[current]] for current in members if current in self.anchors}
        for current in self.order:
            if current in members:
                _name, _function, inputs, tree, pins = self.gates[current]
                symbols[current] = f"|{tag}:{current}|"
                names = {pin: symbols[input] for pin, input in zip(pins, inputs)}
                lines.append(f"(define-fun {symbols[current]} () Bool {smt_text(tree, names)})")
        return anchors, lines, symbols[net]


def held_zero(key):
    return key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in FUNCTIONAL_ZERO


def anchor_symbol(key):
    return "|a:" + ":".join(str(part) for part in key) + "|"


def anchor_constants(keys):
    lines = []
    for key in sorted(keys, key=str):
        if held_zero(key):
            lines.append(f"(define-fun {anchor_symbol(key)} () Bool false)")
        else:
            lines.append(f"(declare-const {anchor_symbol(key)} Bool)")
    return lines


def differences(left, left_net, right, right_net, samples, seed):
    """Anchor assignments on which two nets differ, from the SMT solver; empty when they are equal"""
    left_anchors, left_lines, left_symbol = left.smt_cone(left_net, "l")
    right_anchors, right_lines, right_symbol = right.smt_cone(right_net, "r")
    anchors = left_anchors | right_anchors
    free = sorted((key for key in anchors if not held_zero(key)), key=str)
    lines = anchor_constants(anchors) + left_lines + right_lines
    lines.append(f"(assert (distinct {left_symbol} {right_symbol}))")
    generator = random.Random(seed)
    for sample in range(samples):
        lines += ["(push 1)", '(echo "sample")']
        # Later samples pin a random fifth of the anchors, so the solver returns varied assignments.
        if sample:
            for key in generator.sample(free, len(free) // 5):
                lines.append(f"(assert (= {anchor_symbol(key)} {generator.choice(['true', 'false'])}))")
        lines += ["(check-sat)", "(get-value (" + " ".join(anchor_symbol(key) for key in free) + "))", "(pop 1)"]
    script = "\n".join(lines) + "\n"
    try:
        result = subprocess.run(["z3", "-smt2", "-in", "-T:120"], input=script, capture_output=True, text=True, timeout=180)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the SMT solver did not run: {error}")
    blocks = result.stdout.split("sample\n")[1:]
    if len(blocks) != samples or not all(block.startswith(("sat", "unsat")) for block in blocks):
        fail(f"the SMT solver gave no answer for {left_net}: {result.stdout[-300:]} {result.stderr[-300:]}")
    if blocks[0].startswith("unsat"):
        return []
    found = []
    for block in blocks:
        if block.startswith("sat"):
            values = dict(re.findall(r"\((\|[^|]*\|) (true|false)\)", block))
            found.append({key: int(values[anchor_symbol(key)] == "true") for key in free})
    return found


def new_register_nets(model, registers):
    return [net for net, key in model.anchors.items() if key[0] == "register" and key[1] in registers]


def tainted_nets(model, starts):
    fanout = defaultdict(list)
    for net, gate in model.gates.items():
        for input in gate[2]:
            fanout[input].append(net)
    queue = list(starts)
    tainted = set(queue)
    while queue:
        for load in fanout[queue.pop()]:
            if load not in tainted:
                tainted.add(load)
                queue.append(load)
    return tainted


# Matching patched nets to base nets
class Matcher:
    def __init__(self, base, first, second):
        self.first, self.second = first, second
        self.mask = (1 << first["patterns"]) - 1
        self.index = defaultdict(list)
        for net, value in first["base"].items():
            if self.informative(value):
                self.index[value].append(net)
        self.base = base

    def informative(self, value):
        ones = value.bit_count()
        return MIN_MINORITY <= ones <= self.mask.bit_length() - MIN_MINORITY

    def rank(self, net):
        if self.base.anchors.get(net, ("",))[0] == "register":
            return 0
        name = self.base.driver[net][0]
        master = self.base.netlist.instances.get(name, ("port",))[0]
        return 2 if re.match(r"(BUF|HB)", master) else 1

    def lookup(self, first, second):
        """Base nets equal to a value, and to its complement, on both pattern sets"""
        if not self.informative(first):
            return [], []
        found = []
        for flip in (0, self.mask):
            nets = [net for net in self.index.get(first ^ flip, []) if self.second["base"][net] == second ^ flip]
            found.append(sorted(nets, key=lambda net: (self.rank(net), net)))
        return found


def walk_cone(patched, matcher, tainted, new_registers, sink_net, limit=300):
    leaves, gates, seen = {}, [], set()
    queue = deque([sink_net])
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        key = patched.anchors.get(net)
        if key and key[0] == "register" and key[1] in new_registers:
            leaves[net] = key[1]
            continue
        # A net that depends on a new register can equal a base net only on the patterns.
        if net not in tainted:
            positive, complement = matcher.lookup(matcher.first["patched"][net], matcher.second["patched"][net])
            if positive or complement:
                leaves[net] = None
                continue
        if net not in patched.gates:
            fail(f"cone of {sink_net} reaches {net} ({key}), which matches no base net")
        gates.append(net)
        queue.extend(patched.gates[net][2])
        if len(gates) > limit:
            fail(f"cone of {sink_net} passes {limit} gates without reaching base nets")
    return leaves, gates


# Smallest tree of spare gates for a truth table, with don't-care rows
def map_function(target, care, literals, mask):
    best = dict(literals)
    by_cost = [list(best)]

    def hit():
        return next((value for value in best if (value ^ target) & care == 0), None)

    for cost in range(1, MAX_COST + 1):
        if hit() is not None:
            break
        found = {}

        def add(value, recipe):
            if value not in best and value not in found:
                found[value] = recipe

        for value in by_cost[cost - 1]:
            add(mask ^ value, ("inv", value))
        for left_cost in range(cost // 2 + 1):
            right_cost = cost - 1 - left_cost
            if left_cost > right_cost:
                break
            for position, left in enumerate(by_cost[left_cost]):
                for right in by_cost[right_cost][position + 1:] if left_cost == right_cost else by_cost[right_cost]:
                    add(mask ^ (left & right), ("nand2", left, right))
                    add(mask ^ (left | right), ("nor2", left, right))
                    add(left & right, ("and2", left, right))
                    add(left | right, ("or2", left, right))
        # Spare groups hold two NAND2 and NOR2 but one AND2 and OR2, so the inverting gates
        # are tried first at equal cost.
        # AO22 takes only literals and at most one gate, or the search explodes.
        if cost <= 2:
            operands = [(value, 0) for value in by_cost[0]] + [(value, 1) for value in (by_cost[1] if cost == 2 else [])]
            pairs = [(a, b, ca + cb) for a, ca in operands for b, cb in operands if a < b and ca + cb <= cost - 1]
            for first, second, first_cost in pairs:
                for third, fourth, second_cost in pairs:
                    if first_cost + second_cost == cost - 1 and (first, second) < (third, fourth):
                        add((first & second) | (third & fourth), ("ao22", first, second, third, fourth))
        best.update(found)
        by_cost.append(list(found))
    value = hit()
    return (value, best) if value is not None else (None, None)


def build_gates(value, best, literal_nets, change, masters):
    recipe = best[value]
    if recipe[0] == "literal":
        return literal_nets[value]
    inputs = [build_gates(operand, best, literal_nets, change, masters) for operand in recipe[1:]]
    for gate in change["gates"]:
        if gate["kind"] == recipe[0] and list(gate["inputs"].values()) == inputs:
            return gate["output"]
    index = len(change["gates"])
    change["gates"].append({"name": f"eco_gate_{index}", "kind": recipe[0], "master": masters[recipe[0]],
                            "inputs": dict(zip(GATE_PINS[recipe[0]], inputs)), "output": f"eco_net_{index}"})
    return f"eco_net_{index}"


def rows(columns, patterns_mask):
    """Truth-table rows of the given columns over the patterns: {row: mask of patterns}"""
    table = {0: patterns_mask}
    for index, column in enumerate(columns):
        table = {row | bit << index: part & (column if bit else patterns_mask ^ column)
                 for row, part in table.items() for bit in (0, 1)}
    return {row: part for row, part in table.items() if part}


def function_of(columns, target, patterns_mask):
    """On-set and care rows of target as a function of columns, or None where it is no function of them"""
    on = care = 0
    for row, part in rows(columns, patterns_mask).items():
        if target & part not in (0, part):
            return None
        care |= 1 << row
        if target & part:
            on |= 1 << row
    return on, care


def fit_sink(sink_net, candidates, required, target, patterns_mask):
    """Smallest set of candidates, with every required one, that the sink is a function of"""
    optional = [index for index in range(len(candidates)) if index not in required]
    for size in range(0, MAX_SUPPORT + 1 - len(required)):
        for chosen in combinations(optional, size):
            support = sorted(required + list(chosen))
            found = function_of([candidates[index]["value"] for index in support], target, patterns_mask)
            if found:
                return support, found
    fail(f"no support of {MAX_SUPPORT} nets or fewer found for {sink_net}")


# Applying a change to the base
def apply_change(base, change, kinds):
    netlist = Netlist.__new__(Netlist)
    netlist.ports, netlist.buses = base.ports, base.buses
    netlist.instances = dict(base.instances)
    for flop in change["flops"]:
        netlist.instances[flop["register"]] = (kinds["flop"], {"CLK": flop["clock"], "D": flop["d"], "QN": flop["qn"]})
    for gate in change["gates"]:
        netlist.instances[gate["name"]] = (kinds[gate["kind"]], dict(gate["inputs"], Y=gate["output"]))
    for connection in change["connections"]:
        if connection["instance"] not in netlist.instances:
            fail(f"no base instance {connection['instance']}")
        master, pins = netlist.instances[connection["instance"]]
        netlist.instances[connection["instance"]] = (master, dict(pins, **{connection["pin"]: connection["net"]}))
    return netlist


def self_check(base, patched, change, cells, spare_prefix, kinds, args, extra):
    rebuilt = Model(apply_change(base.netlist, change, kinds), cells, spare_prefix)
    rebuilt_values = rebuilt.simulate(args.seed + 2, args.patterns, extra)
    patched_values = patched.simulate(args.seed + 2, args.patterns, extra)
    failures = [key for key in patched.sinks
                if key not in rebuilt.sinks or rebuilt_values[rebuilt.sinks[key]] != patched_values[patched.sinks[key]]]
    failures += [key for key in rebuilt.sinks if key not in patched.sinks]
    new_registers = set(patched.registers) - set(base.registers)
    reached = tainted_nets(rebuilt, [gate["output"] for gate in change["gates"]] + [flop["qn"] for flop in change["flops"]])
    reached |= {connection["net"] for connection in change["connections"]}
    tainted = tainted_nets(patched, new_register_nets(patched, new_registers))
    suspects = [key for key, net in patched.sinks.items() if key in rebuilt.sinks and key not in failures
                and (net in tainted or rebuilt.sinks[key] in reached or key[1] in new_registers)]
    counterexamples = []
    for key in suspects:
        found = differences(rebuilt, rebuilt.sinks[key], patched, patched.sinks[key], 4, args.seed)
        if found:
            failures.append(key)
            counterexamples += found
    return failures, counterexamples


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


def clock_of(register, patched, base):
    """Base clock net of a register that shares the new register's patched clock, nearest by name"""
    _master, pins = patched.netlist.instances[patched.registers[register]]
    clock = pins["CLK"]
    neighbours = []
    for name, instance in patched.registers.items():
        if name in base.registers and patched.netlist.instances[instance][1]["CLK"] == clock:
            common = len(os.path.commonprefix([name, register]))
            distance = abs(bit_index(name) - bit_index(register))
            neighbours.append((-common, distance, name))
    if not neighbours:
        fail(f"no base register shares the clock of {register}")
    neighbour = min(neighbours)[-1]
    instance = base.registers[neighbour]
    return base.netlist.instances[instance][1]["CLK"], f"{instance}/CLK"


def derive(base, patched, args, kinds, extra):
    first = {"patterns": args.patterns, "base": base.simulate(args.seed, args.patterns, extra),
             "patched": patched.simulate(args.seed, args.patterns, extra)}
    second = {"base": base.simulate(args.seed + 1, args.patterns, extra),
              "patched": patched.simulate(args.seed + 1, args.patterns, extra)}
    patterns_mask = (1 << (args.patterns + len(extra))) - 1
    new_registers = sorted(set(patched.registers) - set(base.registers))
    tainted = tainted_nets(patched, new_register_nets(patched, new_registers))

    changed = []
    for key, net in sorted(patched.sinks.items(), key=str):
        if key not in base.sinks:
            changed.append(key)
        elif first["base"][base.sinks[key]] != first["patched"][net]:
            changed.append(key)
        elif net in tainted:
            found = differences(base, base.sinks[key], patched, net, 16, args.seed)
            if found:
                return None, found
    matcher = Matcher(base, first, second)

    change = {"base": args.base, "patched": args.patched, "sinks": changed, "flops": [], "gates": [],
              "connections": [], "base_inputs": []}
    flop_nets = {register: f"eco_qn_{index}" for index, register in enumerate(new_registers)}
    for key in changed:
        sink_net = patched.sinks[key]
        leaves, cone = walk_cone(patched, matcher, tainted, set(new_registers), sink_net)
        candidates = []
        if key in base.sinks:
            old = base.sinks[key]
            positive, complement = matcher.lookup(first["base"][old], second["base"][old])
            if not positive or positive[0] != old:
                positive = [old] + [net for net in positive if net != old]
            candidates.append({"value": first["base"][old], "positive": positive, "complement": complement})
        for net, register in leaves.items():
            if register:
                candidates.append({"value": first["patched"][net], "positive": [flop_nets[register]], "complement": []})
            else:
                positive, complement = matcher.lookup(first["patched"][net], second["patched"][net])
                candidates.append({"value": first["patched"][net], "positive": positive, "complement": complement})
        required = [index for index, candidate in enumerate(candidates) if candidate["positive"][:1] and
                    candidate["positive"][0].startswith("eco_qn_")]
        support, (on, care) = fit_sink(sink_net, candidates, required, first["patched"][sink_net], patterns_mask)
        width = 1 << len(support)
        table_mask = (1 << width) - 1
        literals, literal_nets = {}, {}
        for position, index in enumerate(support):
            variable = sum(1 << row for row in range(width) if row >> position & 1)
            for value, nets in ((variable, candidates[index]["positive"]), (table_mask ^ variable, candidates[index]["complement"])):
                if nets and value not in literals:
                    literals[value] = ("literal",)
                    literal_nets[value] = nets[0]
        value, best = map_function(on, care, literals, table_mask)
        if value is None:
            fail(f"no tree of {MAX_COST} spare gates or fewer for {key}")
        output = build_gates(value, best, literal_nets, change, kinds)
        if key[0] == "register" and key[1] in new_registers:
            clock, reference = clock_of(key[1], patched, base)
            change["flops"].append({"register": key[1], "kind": "flop", "master": kinds["flop"], "clock": clock,
                                    "clock_reference": reference, "d": output, "qn": flop_nets[key[1]]})
        elif key[0] == "register":
            instance = base.registers[key[1]]
            change["connections"].append({"instance": instance, "pin": "D", "old_net": base.sinks[key], "net": output})
        elif key[0] == "macro":
            change["connections"].append({"instance": key[1], "pin": key[2], "old_net": base.sinks[key], "net": output})
        else:
            fail(f"a change of output port {key[1]} is not handled")

    used = sorted({net for gate in change["gates"] for net in gate["inputs"].values()} |
                  {connection["net"] for connection in change["connections"]} | {flop["d"] for flop in change["flops"]})
    for net in used:
        if not net.startswith("eco_"):
            driver = base.driver[net]
            change["base_inputs"].append({"net": net, "driver": f"{driver[0]}/{driver[1]}" if driver[0] != "port" else f"port {driver[1]}"})
    return change, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("patched", help="synthesized netlist of the changed RTL")
    parser.add_argument("change", help="change description (JSON), written, or read with --check")
    parser.add_argument("--check", action="store_true", help="only check an existing change description")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    spare_prefix, kinds = spare_settings()
    base_netlist, patched_netlist = Netlist(args.base), Netlist(args.patched)
    masters = {master for master, _pins in base_netlist.instances.values()}
    masters |= {master for master, _pins in patched_netlist.instances.values()} | set(kinds.values())
    cells = read_liberty(LIBERTY, masters)
    base_nets = {net for _master, pins in base_netlist.instances.values() for net in pins.values()}
    if any(net.startswith("eco_") for net in base_nets) or any(name.startswith("eco_") for name in base_netlist.instances):
        fail("the base already holds eco_ names")
    base = Model(base_netlist, cells, spare_prefix)
    patched = Model(patched_netlist, cells, spare_prefix)

    # Rare conditions get patterns of their own from the SMT solver, found where a check fails.
    extra = []
    for _round in range(6):
        if args.check:
            change = json.load(open(args.change))
        else:
            change, found = derive(base, patched, args, kinds, extra)
            if change is None:
                extra += found
                continue
        failures, found = self_check(base, patched, change, cells, spare_prefix, kinds, args, extra)
        if not failures or args.check:
            break
        extra += found
    else:
        fail("no change passed the self-check after six rounds")
    if failures:
        for key in failures[:20]:
            print(f"eco_diff: {':'.join(map(str, key))} differs from the patched netlist", file=sys.stderr)
        fail(f"self-check failed at {len(failures)} sinks")

    change["activation_patterns"] = len(extra)
    if not args.check:
        with open(args.change, "w") as file:
            json.dump(change, file, indent=2)
            file.write("\n")
    counts = defaultdict(int)
    for gate in change["gates"]:
        counts[gate["kind"]] += 1
    print(f"self-check passed: {len(change['sinks'])} changed sinks, {len(change['flops'])} flops, "
          f"gates {dict(sorted(counts.items()))}, {len(extra)} activation patterns")


if __name__ == "__main__":
    main()
