#!/usr/bin/env python3
# Functional ECO patch of the routed top from its base netlist and the netlist of the changed RTL.
# Usage: eco_patch.py --base build/das_top/final.v --reference REF/synth.v --liberty SLOW.lib
#            --json patch.json --netlist patched.v

import argparse
import hashlib
import itertools
import json
import re
import sys
import time
from collections import defaultdict, deque

SPARE_LOGIC = ["sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1",
               "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_buf_2"]
SPARE_FLOP = "sg13g2_sdfrbp_1"
MUX = "sg13g2_mux2_1"
BUFFER = "sg13g2_buf_2"


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    """Nested groups as (type, arguments, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif i + 1 < count and tokens[i + 1] == ":":
            end = i + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end
        elif i + 1 < count and tokens[i + 1] == "(":
            end = i + 2
            while tokens[end] != ")":
                end += 1
            arguments = [word.strip('"') for word in tokens[i + 2:end] if word != ","]
            i = end + 1
            if i < count and tokens[i] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i += 1
        else:
            i += 1
    return root


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.latch = False
        self.gate = None

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.flop:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "comb"
        return "box"


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(liberty_tokens(open(path).read()))
        for library in root[3]:
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = CellType(group[1][0])
                roles = {}
                for kind, arguments, attributes, _ in group[3]:
                    if kind in ("pin", "bus"):
                        name = arguments[0]
                        direction = attributes.get("direction", "")
                        if direction == "output":
                            cell.outputs.append(name)
                            function = attributes.get("function", attributes.get("state_function"))
                            if function:
                                cell.functions[name] = function
                        elif direction in ("input", "inout"):
                            cell.inputs.append(name)
                        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                                     "clock_gate_out_pin"):
                            if attributes.get(role) == "true":
                                roles[role] = name
                    elif kind == "ff":
                        cell.flop = dict(attributes, state=arguments[0], inverse=arguments[1])
                    elif kind == "latch":
                        cell.latch = True
                if "clock_gating_integrated_cell" in group[2]:
                    cell.gate = roles
                cells[cell.name] = cell
    return cells


# Boolean functions on bit-parallel words

def function_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)


def function_python(text, variables):
    """Python expression of a Liberty function, with NOT written as M ^ x and M the all-ones word."""
    tokens = function_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(M ^ " + unary() + ")"
        value = primary()
        while peek() == "'":
            take()
            value = "(M ^ " + value + ")"
        return value

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
            return value
        if token in ("0", "1"):
            return "0" if token == "0" else "M"
        variables.add(token)
        return "v_" + re.sub(r"\W", "_", token)

    return disjunction()


def compile_function(text, order=None):
    """A function of (M, *values) in the given variable order, and that order."""
    variables = set()
    body = function_python(text, variables)
    order = list(order) if order is not None else sorted(variables)
    arguments = ", ".join(["M"] + ["v_" + re.sub(r"\W", "_", name) for name in order])
    return eval(f"lambda {arguments}: {body}"), order


# Netlists

class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.span = (start, start)
        self.pins = {}


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.wire_end = 0


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|"
                           r"/\*.*?\*/|[()\[\]{},;.:=#]", re.S)


def read_verilog(path):
    """A flat structural netlist: ports, wires and cell instances with one net a pin bit."""
    text = open(path).read()
    netlist = Netlist(path, text)
    tokens = [(match.group(), match.start(), match.end()) for match in VERILOG_TOKEN.finditer(text)
              if not match.group().startswith(("//", "/*"))]

    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        separator = " " if name.startswith("\\") else ""
        return [f"{name}{separator}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(j):
        word = tokens[j][0]
        if word == "{":
            result = []
            j += 1
            while tokens[j][0] != "}":
                part, j = expression(j)
                result += part
                if tokens[j][0] == ",":
                    j += 1
            return result, j + 1
        if word == ")":
            return [], j
        if re.match(r"\d+'", word):
            width, literal = word.split("'")
            literal = literal.lstrip("sS")
            value = int(literal[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[literal[0].lower()])
            return [f"1'b{(value >> index) & 1}" for index in range(int(width) - 1, -1, -1)], j + 1
        j += 1
        if j < len(tokens) and tokens[j][0] == "[":
            msb = int(tokens[j + 1][0])
            if tokens[j + 2][0] == ":":
                return bits(word, msb, int(tokens[j + 3][0])), j + 5
            return bits(word, msb, msb), j + 3
        if word in netlist.widths:
            return bits(word, *netlist.widths[word]), j
        return [word], j

    i = 0
    while i < len(tokens):
        word = tokens[i][0]
        if word == "module":
            j = i + 2
            while tokens[j][0] != ";":
                if tokens[j][0] not in "(),":
                    netlist.ports.append(tokens[j][0])
                j += 1
            i = j + 1
        elif word in ("input", "output", "inout", "wire"):
            j = i + 1
            span = None
            if tokens[j][0] == "[":
                span = (int(tokens[j + 1][0]), int(tokens[j + 3][0]))
                j += 5
            while tokens[j][0] != ";":
                if tokens[j][0] != ",":
                    if span:
                        netlist.widths[tokens[j][0]] = span
                    if word != "wire":
                        netlist.direction[tokens[j][0]] = word
                j += 1
            if word == "wire":
                netlist.wire_end = tokens[j][2]
            i = j + 1
        elif word == "assign":
            sys.exit(f"eco_patch: {path}: assign statements are not read, only cell instances")
        elif word == "endmodule":
            i += 1
        elif re.match(r"[A-Za-z_\\]", word) and i + 2 < len(tokens) and tokens[i + 2][0] == "(":
            instance = Instance(word, tokens[i + 1][0], tokens[i][1])
            j = i + 3
            while tokens[j][0] != ")":
                if tokens[j][0] != ".":
                    j += 1
                    continue
                pin = tokens[j + 1][0]
                nets, j = expression(j + 3)
                j += 1
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[j][0] == ",":
                    j += 1
            instance.span = (tokens[i][1], tokens[j + 1][2])
            netlist.instances.append(instance)
            netlist.by_name[instance.name] = instance
            i = j + 2
        else:
            i += 1
    return netlist


def plain(name):
    """A net or instance name without Verilog's escape."""
    return name[1:].replace(" [", "[") if name.startswith("\\") else name


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def register_key(name):
    return re.sub(r"\$.*$", "", plain(name))


# Simulation

class Model:
    """One netlist as drivers, loads and combinational steps, with registers, clock gates and boxes as sources."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.registers = {}
        self.gates = {}
        self.functions = {}
        for name in netlist.ports:
            port_bits = [f"{name}[{index}]" for index in self.bit_range(*netlist.widths[name])] \
                if name in netlist.widths else [name]
            for bit in port_bits:
                if netlist.direction.get(name) == "output":
                    self.outputs.append(bit)
                    self.loads[bit].append(("port", bit))
                else:
                    self.inputs.append(bit)
                    self.driver[bit] = ("port", bit)
        self.box_outputs = self.infer_boxes()
        for instance in netlist.instances:
            for pin, net in instance.pins.items():
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            kind = self.kind(instance)
            if kind in ("flop", "latch"):
                self.registers[instance.name] = instance
            elif kind == "gate":
                self.gates[instance.name] = instance
        self.steps = self.evaluations()

    @staticmethod
    def bit_range(msb, lsb):
        return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)

    def cell(self, instance):
        return self.cells.get(instance.cell)

    def kind(self, instance):
        cell = self.cell(instance)
        return cell.kind if cell else "box"

    def infer_boxes(self):
        """Output pins of cells without a Liberty view: those on nets that nothing else drives."""
        driven = set(self.inputs)
        for instance in self.netlist.instances:
            cell = self.cell(instance)
            if cell:
                driven.update(net for pin, net in instance.pins.items() if re.sub(r"\[\d+\]$", "", pin) in cell.outputs)
        outputs = set()
        for instance in self.netlist.instances:
            if not self.cell(instance):
                outputs.update((instance.name, pin) for pin, net in instance.pins.items()
                               if net not in driven and not net.startswith("1'b"))
        return outputs

    def is_output(self, instance, pin):
        cell = self.cell(instance)
        if cell is None:
            return (instance.name, pin) in self.box_outputs
        return re.sub(r"\[\d+\]$", "", pin) in cell.outputs

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(cell.functions[pin])
        return self.functions[key]

    def evaluations(self):
        """Per combinational output, inputs first: (output net, function, input nets, instance, input pins)."""
        pending = {}
        users = defaultdict(list)
        ready = deque()
        for instance in self.netlist.instances:
            if self.kind(instance) != "comb":
                continue
            waiting = {net for pin, net in instance.pins.items() if not self.is_output(instance, pin)
                       and net in self.driver and self.driver[net][0] != "port"
                       and self.kind(self.driver[net][0]) == "comb"}
            pending[instance.name] = len(waiting)
            for net in waiting:
                users[net].append(instance)
            if not waiting:
                ready.append(instance)
        steps = []
        while ready:
            instance = ready.popleft()
            cell = self.cell(instance)
            for pin in cell.outputs:
                if pin not in instance.pins:
                    continue
                function, variables = self.function(cell, pin)
                steps.append((instance.pins[pin], function, [instance.pins.get(name, "1'b0") for name in variables],
                              instance, variables))
                for user in users[instance.pins[pin]]:
                    pending[user.name] -= 1
                    if pending[user.name] == 0:
                        ready.append(user)
        if any(pending.values()):
            sys.exit(f"eco_patch: combinational loop in {self.netlist.path}")
        return steps

    def simulate(self, source, mask, keys=None):
        """Net values for source(key) on every input, register, clock gate and box output."""
        keys = keys or {}
        values = {"1'b0": 0, "1'b1": mask}
        for bit in self.inputs:
            values[bit] = self.constants[bit] * mask if bit in self.constants else source(("port", bit))
        for name, instance in self.registers.items():
            cell = self.cell(instance)
            state = source(("register", keys.get(name, register_key(name))))
            names = (cell.flop["state"], cell.flop["inverse"]) if cell.flop else ("IQ", "IQN")
            environment = {names[0]: state, names[1]: mask ^ state}
            for pin in cell.outputs:
                if pin in instance.pins:
                    function, variables = self.function(cell, pin)
                    values[instance.pins[pin]] = function(mask, *[environment.get(name, 0) for name in variables])
        for name, instance in self.gates.items():
            values[instance.pins[self.cell(instance).gate["clock_gate_out_pin"]]] = source(("gate", plain(name)))
        for name, pin in self.box_outputs:
            values[self.netlist.by_name[name].pins[pin]] = source(("box", plain(name), pin))
        for net, function, inputs, _, _ in self.steps:
            values[net] = function(mask, *[values.get(name, 0) for name in inputs])
        return values

    def next_state(self, instance, values, mask, redirect=None):
        cell = self.cell(instance)
        key = (cell.name, "$next_state")
        if key not in self.functions:
            self.functions[key] = compile_function(cell.flop["next_state"])
        function, variables = self.functions[key]
        redirect = redirect or {}
        nets = [redirect.get((instance.name, name), instance.pins.get(name, "1'b0")) for name in variables]
        return function(mask, *[values.get(net, 0) for net in nets])


class Source:
    """The same random word for the same key in every netlist."""

    def __init__(self, seed, width, fixed=None):
        self.seed = seed
        self.width = width
        self.fixed = fixed or {}
        self.cache = {}

    def __call__(self, key):
        if key in self.fixed:
            return self.fixed[key]
        if key not in self.cache:
            digest = hashlib.shake_256(repr((self.seed, key)).encode()).digest(self.width // 8)
            self.cache[key] = int.from_bytes(digest, "little")
        return self.cache[key]


class Incremental:
    """Values of a netlist in which some input pins are moved to new nets, evaluated again only in their fan-out."""

    def __init__(self, model, mask):
        self.mask = mask
        self.steps = model.steps
        self.readers = defaultdict(list)
        self.of_instance = defaultdict(list)
        for number, (_, _, inputs, instance, _) in enumerate(self.steps):
            self.of_instance[instance.name].append(number)
            for net in inputs:
                self.readers[net].append(number)
        self.cones = {}

    def cone(self, number):
        if number not in self.cones:
            found = {number}
            queue = deque([self.steps[number][0]])
            while queue:
                for other in self.readers.get(queue.popleft(), []):
                    if other not in found:
                        found.add(other)
                        queue.append(self.steps[other][0])
            self.cones[number] = found
        return self.cones[number]

    def update(self, values, redirect, moved, extra):
        """Values after the given pins are moved, as a view over the old ones, and the nets that changed."""
        view = Overlay(values, dict(extra))
        numbers = set()
        for instance, pin in moved:
            for number in self.of_instance.get(instance, []):
                numbers |= self.cone(number)
        touched = set()
        for number in sorted(numbers):
            net, function, inputs, instance, pins = self.steps[number]
            nets = [redirect.get((instance.name, pin), name) for pin, name in zip(pins, inputs)]
            value = function(self.mask, *[view.get(name, 0) for name in nets])
            if value != view.get(net):
                view.top[net] = value
                touched.add(net)
        return view, touched


class Overlay:
    def __init__(self, below, top):
        self.below = below
        self.top = top

    def get(self, key, default=None):
        if key in self.top:
            return self.top[key]
        return self.below.get(key, default)


# Networks of spare gates

class GateKind:
    def __init__(self, cell):
        self.name = cell.name
        self.inputs = list(cell.inputs)
        self.output = cell.outputs[0]
        self.function, _ = compile_function(cell.functions[self.output], self.inputs)


def logic_kinds(cells, names):
    """The spare kinds that compute something, fewest inputs first; buffers only drive."""
    kinds = []
    for name in sorted(names, key=lambda name: len(cells[name].inputs)):
        kind = GateKind(cells[name])
        if len(kind.inputs) == 1 and kind.function(0b11, 0b10) == 0b10:
            continue
        kinds.append(kind)
    return kinds


def gate_networks(kinds, literals, mask, limit):
    """Truth tables reachable with up to limit gates as trees over the literals, cheapest first."""
    best = {}
    by_cost = [[]]
    for table, tree in literals:
        if table not in best:
            best[table] = tree
            by_cost[0].append((table, tree))
            yield table, tree
    for cost in range(1, limit + 1):
        level = []
        for kind in kinds:
            for costs in itertools.product(range(cost), repeat=len(kind.inputs)):
                if sum(costs) != cost - 1:
                    continue
                for operands in itertools.product(*[by_cost[c] for c in costs]):
                    table = kind.function(mask, *[operand[0] for operand in operands])
                    if table in best:
                        continue
                    tree = ("gate", kind.name, tuple(operand[1] for operand in operands))
                    best[table] = tree
                    level.append((table, tree))
                    yield table, tree
        by_cost.append(level)


class Signal:
    """A net that the patch can read, its value, and a net of its complement where one exists."""

    def __init__(self, net, value, inverse=None, label=None):
        self.net = net
        self.value = value
        self.inverse = inverse
        self.label = label or plain(net)


def tree_cost(tree):
    return 0 if tree[0] == "leaf" else 1 + sum(tree_cost(child) for child in tree[2])


def tree_leaves(tree):
    return [tree[1]] if tree[0] == "leaf" else [leaf for child in tree[2] for leaf in tree_leaves(child)]


def substitute(tree, old, new):
    if tree[0] == "leaf":
        return ("leaf", new, tree[2]) if tree[1] is old else tree
    return ("gate", tree[1], tuple(substitute(child, old, new) for child in tree[2]))


def evaluate(tree, kinds, mask):
    if tree[0] == "leaf":
        return mask ^ tree[1].value if tree[2] else tree[1].value
    return kinds[tree[1]].function(mask, *[evaluate(child, kinds, mask) for child in tree[2]])


def describe(tree):
    if tree[0] == "leaf":
        return ("!" if tree[2] else "") + tree[1].label
    return f"{tree[1].replace('sg13g2_', '')}({', '.join(describe(child) for child in tree[2])})"


class Realizer:
    """Cheapest trees of spare gates for a target word over leaf words, judged on the patterns in care."""

    def __init__(self, kinds, mask, minimum_care):
        self.kinds = kinds
        self.mask = mask
        self.minimum_care = minimum_care
        self.constants = None

    def table(self, leaves, target, care):
        """Truth table of the target over the leaves, with leaf combinations never seen left free."""
        table = 0
        seen = 0
        for combination in range(1 << len(leaves)):
            patterns = care
            for position, leaf in enumerate(leaves):
                patterns &= leaf.value if combination >> position & 1 else self.mask ^ leaf.value
                if not patterns:
                    break
            if not patterns:
                continue
            ones = target & patterns
            if ones and ones != patterns:
                return None
            seen |= 1 << combination
            if ones:
                table |= 1 << combination
        return table, seen

    def literals(self, leaves):
        size = 1 << len(leaves)
        full = (1 << size) - 1
        literals = []
        if self.constants:
            literals += [(0, ("leaf", self.constants[0], False)), (full, ("leaf", self.constants[1], False))]
        for position, leaf in enumerate(leaves):
            projection = sum(1 << combination for combination in range(size) if combination >> position & 1)
            literals.append((projection, ("leaf", leaf, False)))
            if leaf.inverse:
                literals.append((full ^ projection, ("leaf", leaf, True)))
        return literals, full

    def search(self, leaves, target, care, limit):
        found = self.table(leaves, target, care)
        if found is None:
            return None
        table, seen = found
        literals, full = self.literals(leaves)
        for candidate, tree in gate_networks(self.kinds, literals, full, limit):
            if (candidate ^ table) & seen == 0:
                return tree
        return None

    def exhaustive(self, target, care, leaves, required, limit):
        """Cheapest tree over at most four leaves, the required ones among them."""
        optional = [leaf for leaf in leaves if leaf not in required]
        for cost in range(limit + 1):
            for count in range(len(required), min(4, len(required) + len(optional)) + 1):
                for chosen in itertools.combinations(optional, count - len(required)):
                    subset = list(required) + list(chosen)
                    if cost > (3 if len(subset) <= 3 else 2):
                        continue
                    tree = self.search(subset, target, care, cost)
                    if tree is not None and tree_cost(tree) == cost:
                        return tree
        return None

    def resubstitute(self, target, care, known, pool, limit):
        """A tree over the known leaves and one more net of the pool, which is looked up by what it must carry."""
        free = Signal("$free", 0)
        literals, full = self.literals(list(known) + [free])
        position = len(known)
        masks = []
        for combination in range(1 << len(known)):
            patterns = care
            for index, leaf in enumerate(known):
                patterns &= leaf.value if combination >> index & 1 else self.mask ^ leaf.value
            masks.append(patterns)
        by_care = {}
        for table, tree in gate_networks(self.kinds, literals, full, limit):
            wanted = 0
            relevant = 0
            for combination, patterns in enumerate(masks):
                if not patterns:
                    continue
                low = table >> combination & 1
                high = table >> (combination | 1 << position) & 1
                ones = target & patterns
                if low == high:
                    if ones != (patterns if low else 0):
                        break
                    continue
                relevant |= patterns
                wanted |= ones if high else patterns ^ ones
            else:
                if relevant.bit_count() < self.minimum_care:
                    continue
                if relevant not in by_care:
                    by_care[relevant] = {}
                    for signal in pool:
                        by_care[relevant].setdefault(signal.value & relevant, signal)
                signal = by_care[relevant].get(wanted)
                if signal is not None:
                    return substitute(tree, free, signal)
        return None


# Netlist structure

def fanout_cone(model, nets):
    """Nets reached from the given nets through combinational cells."""
    reached = set()
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        if net in reached:
            continue
        reached.add(net)
        for instance, _ in model.loads.get(net, []):
            if instance != "port" and model.kind(instance) == "comb":
                queue.extend(target for pin, target in instance.pins.items() if model.is_output(instance, pin))
    return reached


def single_input(model, instance, pin):
    """The input of a buffer or inverter, and whether it inverts; None for other cells."""
    cell = model.cell(instance)
    inputs = [name for name in instance.pins if not model.is_output(instance, name)]
    function = cell.functions.get(pin, "").replace(" ", "") if cell else ""
    if len(inputs) != 1 or function not in ("A", "(A)", "!A", "!(A)", "A'"):
        return None
    return instance.pins[inputs[0]], function != "A" and function != "(A)"


def trace_back(model, net):
    """The clock gate, port or tie behind a net through buffers and inverters: (kind, name, inverted)."""
    inverted = False
    while True:
        driver = model.driver.get(net)
        if driver is None:
            return ("none", net, inverted)
        instance, pin = driver
        if instance == "port":
            return ("port", net, inverted)
        kind = model.kind(instance)
        if kind != "comb":
            return (kind, plain(instance.name), inverted)
        function = model.cell(instance).functions[pin]
        if function in ("0", "1"):
            return ("tie", function, inverted)
        step = single_input(model, instance, pin)
        if step is None:
            return ("logic", net, inverted)
        net, flip = step
        inverted ^= flip


def common_prefix(first, second):
    size = 0
    while size < min(len(first), len(second)) and first[size] == second[size]:
        size += 1
    return size


# Patch

class Patch:
    """New cells named eco_NN on new or base nets, and base pins moved between nets."""

    def __init__(self, kinds, ties, mask):
        self.kinds = {kind.name: kind for kind in kinds}
        self.mask = mask
        self.ties = ties
        self.cells = []
        self.wires = []
        self.moves = []
        self.shared = []

    def cell(self, kind, pins):
        name = f"eco_{len(self.cells):02d}"
        self.cells.append({"name": name, "kind": kind, "pins": pins})
        return name

    def wire(self, name):
        self.wires.append(name)
        return name

    def build(self, tree, output=None):
        """Cells for a tree, with its output on the given net or on a new one."""
        if tree[0] == "leaf":
            net = tree[1].inverse if tree[2] else tree[1].net
            if output is None:
                return net
            self.cell(BUFFER, {"A": net, "X": output})
            return output
        kind = self.kinds[tree[1]]
        inputs = [self.build(child) for child in tree[2]]
        net = output or self.wire(f"eco_{len(self.cells):02d}_y")
        pins = dict(zip(kind.inputs, inputs))
        pins[kind.output] = net
        name = self.cell(kind.name, pins)
        self.shared.append(Signal(net, evaluate(tree, self.kinds, self.mask), label=name))
        return net


# Derivation

class Derivation:
    def __init__(self, arguments):
        self.arguments = arguments
        self.started = time.time()
        self.width = arguments.patterns
        self.mask = (1 << self.width) - 1
        self.cells = read_liberty(arguments.liberty)
        for name in SPARE_LOGIC + [SPARE_FLOP]:
            if name not in self.cells:
                sys.exit(f"eco_patch: no cell {name} in the Liberty files")
        self.kinds = logic_kinds(self.cells, SPARE_LOGIC)
        self.kind_by_name = {kind.name: kind for kind in self.kinds}
        constants = {name: int(value) for name, value in (word.split("=") for word in arguments.constant)}
        self.base = Model(read_verilog(arguments.base), self.cells, constants)
        self.reference = Model(read_verilog(arguments.reference), self.cells, constants)
        self.realizer = Realizer(self.kinds, self.mask, arguments.minimum_care)

    def note(self, text):
        print(text, flush=True)

    def spare(self, name):
        return plain(name).startswith(self.arguments.spare_prefix)

    def dropped(self, output):
        return any(output == name or output.startswith(name + "[") for name in self.arguments.drop_output)

    # registers and simulation

    def pair_registers(self):
        self.base_registers = {register_key(name): instance for name, instance in self.base.registers.items()
                               if not self.spare(name)}
        self.new = []
        self.common = []
        for name, instance in self.reference.registers.items():
            key = register_key(name)
            if key in self.base_registers:
                self.common.append((key, instance, self.base_registers[key]))
            else:
                self.new.append((key, instance))
        missing = set(self.base_registers) - {register_key(name) for name in self.reference.registers}
        self.note(f"registers: {len(self.common)} in both, {len(self.new)} new, {len(missing)} only in the base")
        if missing:
            sys.exit("eco_patch: base registers without a reference register: " + ", ".join(sorted(missing)[:10]))

    def simulate(self):
        self.source = Source(self.arguments.seed, self.width)

        # new registers at reset; one without a reset is held at 0 as well
        at_reset = Source(self.arguments.seed, self.width, {("register", key): 0 for key, _ in self.new})
        self.base_values = self.base.simulate(self.source, self.mask)
        self.reference_values = self.reference.simulate(self.source, self.mask)
        self.reference_reset = self.reference.simulate(at_reset, self.mask)
        self.reference_states = {key: self.reference.next_state(instance, self.reference_values, self.mask)
                                 for key, instance, _ in self.common}
        for output in self.reference.outputs:
            if not self.dropped(output):
                self.reference_states["port " + output] = self.reference_values.get(output, 0)

    def state(self, key, values, redirect=None):
        """Next state of a base register, or the value of a base output, under the given values."""
        if key.startswith("port "):
            return values.get(key[5:], 0)
        return self.base.next_state(self.base_registers[key], values, self.mask, redirect)

    def affected(self, nets, moved):
        """Registers and outputs of the base that read any of the nets or the moved instance."""
        if not hasattr(self, "readers"):
            self.readers = defaultdict(set)
            for key, instance in self.base_registers.items():
                for net in instance.pins.values():
                    self.readers[net].add(key)
            for output in self.base.outputs:
                self.readers[output].add("port " + output)
        keys = {register_key(moved)}
        for net in nets:
            keys |= self.readers.get(net, set())
        return [key for key in keys if key in self.reference_states]

    # matching by value

    def index(self, values):
        """Base nets by value, logic outputs ahead of buffered copies."""
        table = defaultdict(list)
        for net, value in values.items():
            driver = self.base.driver.get(net)
            if driver is None or net.startswith("1'b"):
                continue
            if driver[0] != "port" and (self.spare(driver[0].name) or self.base.kind(driver[0]) == "gate"):
                continue
            table[value].append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (self.buffered(net), len(net)))
        return table

    def buffered(self, net):
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "port" or self.base.kind(driver[0]) != "comb":
            return False
        return single_input(self.base, *driver) is not None

    def match(self, table, value, exclude=()):
        """A base net with this value or its complement, and whether it is the complement."""
        if value in (0, self.mask):
            return None
        for key, complement in ((value, False), (self.mask ^ value, True)):
            for net in table.get(key, []):
                if net not in exclude:
                    return net, complement
        return None

    def leaf_signals(self, reference_net, table, values, exclude=()):
        """Where the reference cone of a net is cut: base nets of equal value and new register outputs."""
        signals = {}
        seen = set()
        stack = [reference_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                signals[self.outputs[net].net] = self.outputs[net]
                continue
            found = self.match(table, self.reference_values[net], exclude)
            if found:
                inverse = self.match(table, self.mask ^ values[found[0]], exclude)
                inverse = inverse[0] if inverse and not inverse[1] else None
                signals.setdefault(found[0], Signal(found[0], values[found[0]], inverse))
                continue
            driver = self.reference.driver.get(net)
            if driver is None or driver[0] == "port" or self.reference.kind(driver[0]) != "comb":
                return None
            stack.extend(other for pin, other in driver[0].pins.items() if not self.reference.is_output(driver[0], pin))
        return list(signals.values())

    def pool(self, values, exclude):
        """Every base net with a value of its own, for the one net that resubstitution looks up."""
        signals = []
        seen = set()
        for net, value in values.items():
            if net in exclude or value in (0, self.mask) or value in seen or net.startswith("1'b"):
                continue
            driver = self.base.driver.get(net)
            if driver is None or self.buffered(net):
                continue
            if driver[0] != "port" and (self.spare(driver[0].name) or self.base.kind(driver[0]) == "gate"):
                continue
            seen.add(value)
            signals.append(Signal(net, value))
        return signals

    def support(self, net):
        """New register outputs in the reference cone of a net."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append(self.outputs[current])
                continue
            driver = self.reference.driver.get(current)
            if driver and driver[0] != "port" and self.reference.kind(driver[0]) == "comb":
                stack.extend(other for pin, other in driver[0].pins.items()
                             if not self.reference.is_output(driver[0], pin))
        return found

    # rectification points

    def root(self, net):
        """The net that a net copies through buffers and inverters, and whether it is inverted."""
        inverted = False
        while True:
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or self.base.kind(driver[0]) != "comb":
                return net, inverted
            step = single_input(self.base, *driver)
            if step is None:
                return net, inverted
            net, flip = step
            inverted ^= flip

    def copies(self, net):
        """A net and its copies through buffers and inverters, with their polarity."""
        found = [(net, False)]
        for node, inverted in found:
            for instance, pin in self.base.loads.get(node, []):
                if instance == "port" or self.base.kind(instance) != "comb":
                    continue
                outputs = [name for name in instance.pins if self.base.is_output(instance, name)]
                step = single_input(self.base, instance, outputs[0]) if len(outputs) == 1 else None
                if step:
                    found.append((instance.pins[outputs[0]], inverted ^ step[1]))
        return found

    def rectify(self):
        """Base nets whose loads, moved onto the reference function, remove every difference from the reference."""
        base_states = {key: self.state(key, self.base_values) for key in self.reference_states}
        self.changed = {key for key in self.reference_states if self.reference_states[key] != base_states[key]}
        self.note(f"changed in both: {len(self.changed)} registers and outputs")
        self.rectifications = []
        self.patched_values = self.base_values
        if not self.changed:
            return

        # reference nets behind new registers, nearest first
        distance = {}
        queue = deque((instance.pins["Q"], 0) for _, instance in self.new if "Q" in instance.pins)
        while queue:
            net, steps = queue.popleft()
            if net in distance:
                continue
            distance[net] = steps
            for instance, _ in self.reference.loads.get(net, []):
                if instance != "port" and self.reference.kind(instance) == "comb":
                    queue.extend((target, steps + 1) for pin, target in instance.pins.items()
                                 if self.reference.is_output(instance, pin))

        # a point: a reference net and the root of the base nets that carry it while new registers are at reset
        table = self.index(self.base_values)
        points = {}
        for net, steps in sorted(distance.items(), key=lambda item: (item[1], item[0])):
            value = self.reference_reset[net]
            if steps == 0 or value in (0, self.mask):
                continue
            for complement, key in ((False, value), (True, self.mask ^ value)):
                for base_net in table.get(key, []):
                    if self.base.driver[base_net][0] == "port":
                        continue
                    root, inverted = self.root(base_net)
                    point = (net, root, complement ^ inverted)
                    points.setdefault(point, {"reference": net, "base": root, "complement": complement ^ inverted,
                                              "steps": steps, "loads": []})
        moves = []
        for key, point in points.items():
            for node, inverted in self.copies(point["base"]):
                moves += [(key, inverted, node, instance.name, pin) for instance, pin in self.base.loads.get(node, [])
                          if instance != "port" and not self.spare(instance.name)]
        self.note(f"rectification candidates: {len(points)} points with {len(moves)} load pins")

        # load pins moved one at a time, the one that removes the most difference patterns and adds none first
        evaluation = Incremental(self.base, self.mask)
        values = dict(self.base_values)
        redirect = {}
        states = dict(base_states)
        used = {}
        while any(states[key] != self.reference_states[key] for key in self.changed):
            best = None
            for key, inverted, node, instance, pin in moves:
                if (instance, pin) in redirect:
                    continue
                point = points[key]
                virtual = f"$eco {key} {inverted}"
                extra = {}
                if virtual not in values:
                    extra[virtual] = self.reference_values[point["reference"]] ^ (
                        self.mask if point["complement"] ^ inverted else 0)
                trial_redirect = dict(redirect)
                trial_redirect[(instance, pin)] = virtual
                trial, touched = evaluation.update(values, trial_redirect, [(instance, pin)], extra)
                gain = 0
                for register in self.affected(touched, instance):
                    before = states[register] ^ self.reference_states[register]
                    after = self.state(register, trial, trial_redirect) ^ self.reference_states[register]
                    if after & ~before:
                        gain = 0
                        break
                    gain += before.bit_count() - after.bit_count()
                if gain <= 0:
                    continue
                rank = (key in used, virtual in values, gain, -point["steps"])
                if best is None or rank > best[0]:
                    best = (rank, key, virtual, trial, trial_redirect, node, inverted, instance, pin, touched)
            if best is None:
                wrong = sorted(key for key in self.changed if states[key] != self.reference_states[key])
                sys.exit("eco_patch: no rectification point removes the differences at " + ", ".join(wrong[:8]))
            _, key, virtual, trial, redirect, node, inverted, instance, pin, touched = best
            values.update(trial.top)
            for register in self.affected(touched, instance):
                states[register] = self.state(register, values, redirect)
            if key not in used:
                used[key] = points[key]
                self.note(f"rectification point: reference {plain(key[0])} at base {plain(key[1])}"
                          f"{' (complement)' if key[2] else ''}")
            used[key]["loads"].append((node, inverted, instance, pin, virtual))

        # a point whose every load moves takes the driver instead
        for point in used.values():
            every = [(instance, pin) if instance == "port" else (instance.name, pin)
                     for instance, pin in self.base.loads[point["base"]]]
            moved = [(instance, pin) for node, _, instance, pin, _ in point["loads"] if node == point["base"]]
            point["driver"] = sorted(every) == sorted(moved) and len(moved) == len(point["loads"])
            self.note(f"rectification at {plain(point['base'])}: {len(point['loads'])} load pins moved")
        self.rectifications = list(used.values())
        self.patched_values = values

    # patch cells

    def realize(self, target, care, leaves, required, pool, depth=2):
        """Spare gates over the leaves, then with one net of the pool, then split on a new register output."""
        tree = self.realizer.exhaustive(target, care, leaves, required, 3)
        if tree is None:
            tree = self.realizer.resubstitute(target, care, required, pool, 2)
        if tree is not None or depth == 0:
            return tree
        mux = self.kind_by_name[MUX]
        for leaf in required + leaves:
            if not leaf.inverse:
                continue
            others = [other for other in leaves if other is not leaf]
            kept = [other for other in required if other is not leaf]
            low = self.realize(target, care & (self.mask ^ leaf.value), others, kept, pool, depth - 1)
            high = self.realize(target, care & leaf.value, others, kept, pool, depth - 1) if low else None
            if low is not None and high is not None:
                operands = {"A0": low, "A1": high, "S": ("leaf", leaf, False)}
                return ("gate", mux.name, tuple(operands[pin] for pin in mux.inputs))
        return None

    def place_registers(self, patch):
        """A spare flip-flop for every new register, on the clock branch and reset that the reference gives it."""
        flop = self.cells[SPARE_FLOP].flop
        clear_pin = re.sub(r"\W", "", flop["clear"])
        self.flops = {}
        self.outputs = {}
        for key, instance in self.new:
            cell = self.reference.cell(instance)
            if cell.flop.get("preset"):
                sys.exit(f"eco_patch: {key}: a register with preset has no spare")
            clock_net = instance.pins[cell.flop["clocked_on"]]
            clock = trace_back(self.reference, clock_net)
            if clock[0] not in ("gate", "port") or clock[2]:
                sys.exit(f"eco_patch: {key}: a clock from {clock[0]} {clock[1]} is not supported")
            if cell.flop.get("clear") and not re.fullmatch(r"\w+'|!\w+", cell.flop["clear"].replace(" ", "")):
                sys.exit(f"eco_patch: {key}: only a reset active low has a spare")
            reference_clear = re.sub(r"\W", "", cell.flop.get("clear", ""))
            reset_net = instance.pins.get(reference_clear) if reference_clear else None

            # base registers beside it in the reference, same clock and reset and nearest name first
            siblings = []
            for other, reference, base in self.common:
                other_cell = self.reference.cell(reference)
                same_clock = reference.pins.get(other_cell.flop["clocked_on"]) == clock_net
                other_clear = re.sub(r"\W", "", other_cell.flop.get("clear", ""))
                same_reset = reset_net is not None and reference.pins.get(other_clear) == reset_net
                if same_clock or same_reset:
                    siblings.append((same_clock, same_reset, common_prefix(other, key), other, base))
            siblings.sort(key=lambda item: item[:3], reverse=True)
            if not siblings:
                sys.exit(f"eco_patch: {key}: no base register shares its clock or reset")

            # clock branch
            if siblings[0][0]:
                base = siblings[0][4]
                base_clock = base.pins[self.base.cell(base).flop["clocked_on"]]
            elif clock[0] == "gate":
                gate = next(gate for name, gate in self.base.gates.items() if plain(name) == clock[1])
                base_clock = gate.pins[self.base.cell(gate).gate["clock_gate_out_pin"]]
            else:
                base_clock = clock[1]
            seen = trace_back(self.base, base_clock)
            if seen != clock:
                sys.exit(f"eco_patch: {key}: base clock {plain(base_clock)} comes from {seen[0]} {seen[1]}, "
                         f"the reference clock from {clock[0]} {clock[1]}")

            # reset, or a tie where the reference ties it off
            reset = None
            behind = trace_back(self.reference, reset_net) if reset_net else ("tie", "1", False)
            if behind[0] == "tie":
                if (behind[1] == "1") == behind[2]:
                    sys.exit(f"eco_patch: {key}: reset held active")
                reset = "tie"
            else:
                for _, same_reset, _, _, base in siblings:
                    net = base.pins.get(re.sub(r"\W", "", self.base.cell(base).flop.get("clear", "")))
                    if same_reset and net and self.base_values.get(net) == self.reference_values[reset_net]:
                        reset = net
                        break
                if reset is None:
                    found = self.match(self.index(self.base_values), self.reference_values[reset_net])
                    if not found or found[1]:
                        sys.exit(f"eco_patch: {key}: no base net carries the reset {plain(reset_net)}")
                    reset = found[0]

            name = patch.cell(SPARE_FLOP, {})
            pins = {"CLK": base_clock, clear_pin: patch.ties[1] if reset == "tie" else reset,
                    "SCE": siblings[0][4].pins.get("SCE", patch.ties[0]), "SCD": patch.ties[0],
                    "Q": patch.wire(f"{name}_q"), "Q_N": patch.wire(f"{name}_qn")}
            patch.cells[-1]["pins"] = pins
            self.outputs[instance.pins["Q"]] = Signal(pins["Q"], self.source(("register", key)), pins["Q_N"], label=key)
            self.flops[key] = {"cell": name, "clock": {clock[0]: clock[1]}, "clock_net": base_clock, "reset": reset}
            self.note(f"new register {key}: {name}, clock {clock[0]} {clock[1]}, "
                      f"reset {'tie' if reset == 'tie' else plain(reset)}")

    def rectification_gates(self, patch):
        """The gates at the points, reading only base nets that no moved pin reaches."""
        table = self.index(self.base_values)
        reached = set()
        for point in self.rectifications:
            if point["driver"]:
                reached |= fanout_cone(self.base, [point["base"]])
            for _, _, name, _, _ in point["loads"]:
                instance = self.base.netlist.by_name[name]
                if self.base.kind(instance) == "comb":
                    reached |= fanout_cone(self.base, [net for pin, net in instance.pins.items()
                                                       if self.base.is_output(instance, pin)])
        pool = self.pool(self.base_values, reached)
        for number, point in enumerate(self.rectifications):
            root = point["base"]
            old = patch.wire(f"eco_old_{number}") if point["driver"] else root
            required = [Signal(old, self.base_values[root], label=plain(root))] + self.support(point["reference"])
            leaves = [leaf for leaf in self.leaf_signals(point["reference"], table, self.base_values, reached) or []
                      if leaf not in required and leaf.net != root]
            point.update(old=old, cells=[], functions=[], outputs={})
            for inverted in sorted({load[1] for load in point["loads"]}):
                target = self.patched_values[next(load[4] for load in point["loads"] if load[1] == inverted)]
                tree = self.realize(target, self.mask, leaves + patch.shared, required, pool)
                if tree is None:
                    sys.exit(f"eco_patch: no spare gates compute {plain(point['reference'])}")
                if evaluate(tree, self.kind_by_name, self.mask) != target:
                    sys.exit(f"eco_patch: the gate at {plain(root)} differs from the reference net")
                first = len(patch.cells)
                if point["driver"]:
                    driver, pin = self.base.driver[root]
                    output = patch.build(tree, output=root)
                    patch.moves.append({"instance": driver.name, "pin": pin, "from": root, "to": old})
                else:
                    output = patch.build(tree)
                    patch.moves += [{"instance": name, "pin": pin, "from": node, "to": output}
                                    for node, polarity, name, pin, _ in point["loads"] if polarity == inverted]
                point["cells"] += [cell["name"] for cell in patch.cells[first:]]
                point["functions"].append(describe(tree))
                point["outputs"][inverted] = output
                self.note(f"rectification gate at {plain(root)}{' (inverted copies)' if inverted else ''}: "
                          f"{describe(tree)}, {tree_cost(tree)} cells")

    def next_state_logic(self, patch):
        """The next state of every new register over the base as rectified."""
        table = self.index(self.patched_values)
        pool = self.pool(self.patched_values, ())
        for key, instance in self.new:
            flop = self.flops[key]
            variables = set(function_tokens(self.reference.cell(instance).flop["next_state"])) - set("!'()*&+|^01")
            if len(variables) != 1:
                sys.exit(f"eco_patch: reference register {key} is not a plain flip-flop")
            data_net = instance.pins[variables.pop()]
            target = self.reference_values[data_net]
            leaves = self.leaf_signals(data_net, table, self.patched_values) or []
            tree = self.realize(target, self.mask, leaves, [], pool)
            if tree is None:
                sys.exit(f"eco_patch: no spare gates compute the next state of {key}")
            first = len(patch.cells)
            patch.cells[int(flop["cell"][4:])]["pins"]["D"] = patch.build(tree)
            own = self.outputs[instance.pins["Q"]]
            if any(leaf is own for leaf in tree_leaves(tree)):
                flop["enable"] = "mux" if tree[0] == "gate" and tree[1] == MUX else "logic"
            else:
                flop["enable"] = "gated clock" if "gate" in flop["clock"] else "none"
            flop["cells"] = [cell["name"] for cell in patch.cells[first:]]
            flop["next_state"] = describe(tree)
            self.note(f"next state of {key}: {describe(tree)}, {tree_cost(tree)} cells, enable {flop['enable']}")

    def derive(self):
        self.pair_registers()
        self.simulate()
        self.rectify()

        # spare ties stand for constant inputs
        ties = {}
        for instance in self.base.netlist.instances:
            cell = self.base.cell(instance)
            if self.spare(instance.name) and cell and cell.kind == "comb" and not cell.inputs:
                for pin, function in cell.functions.items():
                    if function in ("0", "1") and pin in instance.pins:
                        ties.setdefault(function, instance.pins[pin])
        if set(ties) != {"0", "1"}:
            sys.exit("eco_patch: the base has no spare tie cells of both levels")
        patch = Patch(self.kinds, (ties["0"], ties["1"]), self.mask)
        self.realizer.constants = (Signal(ties["0"], 0, label="0"), Signal(ties["1"], self.mask, label="1"))

        self.place_registers(patch)
        self.rectification_gates(patch)
        self.next_state_logic(patch)

        # complement outputs that nothing reads
        read = {net for cell in patch.cells for pin, net in cell["pins"].items() if pin not in ("Q", "Q_N", "Y", "X")}
        for cell in patch.cells:
            if cell["kind"] == SPARE_FLOP and cell["pins"]["Q_N"] not in read:
                patch.wires.remove(cell["pins"].pop("Q_N"))
        self.patch = patch


# Output

def write_netlist(base, patch, path, header):
    """The base netlist with the moved pins, the new wires after the last wire and the new cells at the end."""
    text = base.text
    edits = []
    by_instance = defaultdict(list)
    for move in patch.moves:
        by_instance[move["instance"]].append(move)
    for name, moves in by_instance.items():
        start, end = base.by_name[name].span
        statement = text[start:end]
        for move in moves:
            pattern = re.compile(r"(\.\s*" + re.escape(move["pin"]) + r"\s*\(\s*)" + re.escape(move["from"])
                                 + r"(\s*\))")
            statement, count = pattern.subn(lambda found: found.group(1) + verilog_name(move["to"]) + found.group(2),
                                            statement)
            if count != 1:
                sys.exit(f"eco_patch: pin {move['pin']} of {name} is not on {move['from']}")
        edits.append((start, end, statement))
    edits.append((base.wire_end, base.wire_end, "".join(f"\n wire {verilog_name(name)};" for name in patch.wires)))
    cells = []
    for cell in patch.cells:
        if None in cell["pins"].values():
            sys.exit(f"eco_patch: {cell['name']} has an open pin")
        pins = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in cell["pins"].items())
        cells.append(f" {cell['kind']} {cell['name']} ({pins});\n")
    end = text.rindex("endmodule")
    edits.append((end, end, "".join(cells)))
    for start, stop, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[stop:]
    with open(path, "w") as stream:
        stream.write(header + text)


def check_netlist(derivation, path, seed):
    """Registers and outputs of a patched netlist that differ from the reference on the patterns of a seed."""
    patched = Model(read_verilog(path), derivation.cells, derivation.base.constants)
    keys = {}
    for key, flop in derivation.flops.items():
        keys[flop["cell"]] = key
    source = Source(seed, derivation.width)
    reference_values = derivation.reference.simulate(source, derivation.mask)
    patched_values = patched.simulate(source, derivation.mask, keys=keys)
    registers = {keys.get(name, register_key(name)): instance for name, instance in patched.registers.items()
                 if not derivation.spare(name)}
    wrong = []
    for name, instance in derivation.reference.registers.items():
        key = register_key(name)
        if key not in registers:
            wrong.append(key + " (missing)")
        elif derivation.reference.next_state(instance, reference_values, derivation.mask) != \
                patched.next_state(registers[key], patched_values, derivation.mask):
            wrong.append(key)
    for output in derivation.reference.outputs:
        if not derivation.dropped(output) and reference_values.get(output) != patched_values.get(output):
            wrong.append("port " + output)
    return wrong


def spares_free(derivation):
    """Unused spare cells of the base by kind: every input on a spare tie net."""
    ties = set()
    for instance in derivation.base.netlist.instances:
        cell = derivation.base.cell(instance)
        if derivation.spare(instance.name) and cell and not cell.inputs:
            ties.update(instance.pins.values())
    free = defaultdict(int)
    for instance in derivation.base.netlist.instances:
        cell = derivation.base.cell(instance)
        if derivation.spare(instance.name) and cell and cell.inputs \
                and all(instance.pins.get(pin) in ties for pin in cell.inputs):
            free[instance.cell] += 1
    return dict(sorted(free.items()))


def report(derivation, arguments, wrong):
    patch = derivation.patch
    ties = {patch.ties[0]: "tie low", patch.ties[1]: "tie high"}

    def name(net):
        return ties.get(net, plain(net))

    needed = defaultdict(int)
    for cell in patch.cells:
        needed[cell["kind"]] += 1
    free = spares_free(derivation)
    registers = [{"reference": key, "cell": flop["cell"], "clock": flop["clock"], "clock_net": plain(flop["clock_net"]),
                  "reset": "tie" if flop["reset"] == "tie" else plain(flop["reset"]), "enable": flop["enable"],
                  "next_state": flop["next_state"], "logic_cells": flop["cells"]}
                 for key, flop in derivation.flops.items()]
    rectifications = [{"reference_net": plain(point["reference"]), "base_net": plain(point["base"]),
                       "complement": point["complement"], "moved": "driver" if point["driver"] else "loads",
                       "old_net": plain(point["old"]),
                       "new_nets": {("inverted" if inverted else "direct"): plain(net)
                                    for inverted, net in point["outputs"].items()},
                       "loads": [f"{plain(instance)}/{pin}" for _, _, instance, pin, _ in point["loads"]],
                       "functions": point["functions"], "cells": point["cells"]}
                      for point in derivation.rectifications]
    return {
        "generator": "flow/das_top/eco_patch.py",
        "base": arguments.base,
        "reference": arguments.reference,
        "patterns": arguments.patterns,
        "cells_by_kind": dict(sorted(needed.items())),
        "spares_free": free,
        "spares_short": {kind: count - free.get(kind, 0) for kind, count in needed.items()
                         if count > free.get(kind, 0)},
        "registers": registers,
        "rectifications": rectifications,
        "cells": [{"name": cell["name"], "kind": cell["kind"],
                   "pins": {pin: name(net) for pin, net in cell["pins"].items()}} for cell in patch.cells],
        "moves": [{"instance": plain(move["instance"]), "pin": move["pin"], "from": plain(move["from"]),
                   "to": plain(move["to"])} for move in patch.moves],
        "new_nets": [plain(net) for net in patch.wires],
        "check": {"seed": arguments.seed + 1, "differing": wrong},
        "seconds": round(time.time() - derivation.started, 1),
    }


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(summary, path):
    """The patch as plain Tcl lists: cells with their pins' nets, new registers, moved pins."""
    with open(path, "w") as stream:
        stream.write("# Written by flow/das_top/eco_patch.py with the JSON beside it\n")
        stream.write("set eco_cells {\n")
        for cell in summary["cells"]:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in cell["pins"].items())
            stream.write(f"  {{{cell['name']} {cell['kind']} {{{pins}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_registers {\n")
        for register in summary["registers"]:
            clock = register["clock"]
            kind, source = ("gate", clock["gate"]) if "gate" in clock else ("port", clock["port"])
            stream.write(f"  {{{register['cell']} {kind} {tcl_word(source)} {tcl_word(register['reset'])} "
                         f"{tcl_word(register['reference'])}}}\n")
        stream.write("}\n")
        stream.write("set eco_moves {\n")
        for move in summary["moves"]:
            stream.write(f"  {{{tcl_word(move['instance'])} {move['pin']} {tcl_word(move['from'])} "
                         f"{tcl_word(move['to'])}}}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from spare cells on a routed base netlist.")
    parser.add_argument("--base", required=True, help="flat netlist of the routed base")
    parser.add_argument("--reference", required=True, help="flat netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--json", required=True, help="patch description to write")
    parser.add_argument("--netlist", required=True, help="patched base netlist to write")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout's ECO stage")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns, a multiple of 8")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--constant", action="append", default=["scan_en=0"], help="input held at a level")
    parser.add_argument("--drop-output", action="append", default=["scan_out"], help="output left out")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--minimum-care", type=int, default=256,
                        help="patterns on which a looked-up net must agree at least")
    arguments = parser.parse_args()

    derivation = Derivation(arguments)
    derivation.derive()

    # patched netlist, then its own check on patterns of the next seed
    header = (f"// Written by flow/das_top/eco_patch.py from {arguments.base} and {arguments.reference}; "
              f"the eco_ cells are not placed\n")
    write_netlist(derivation.base.netlist, derivation.patch, arguments.netlist, header)
    wrong = check_netlist(derivation, arguments.netlist, arguments.seed + 1)
    derivation.note(f"patched netlist against the reference on {arguments.patterns} other patterns: "
                    f"{len(wrong)} registers and outputs differ")

    summary = report(derivation, arguments, wrong)
    with open(arguments.json, "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")
    if arguments.tcl:
        write_tcl(summary, arguments.tcl)
    cells = ", ".join(f"{count} {kind}" for kind, count in summary["cells_by_kind"].items())
    derivation.note(f"{len(derivation.patch.cells)} cells ({cells}), {len(derivation.patch.moves)} pins moved, "
                    f"{summary['seconds']} s")
    if summary["spares_short"]:
        sys.exit("eco_patch: not enough spares: " + ", ".join(f"{kind} {count}"
                                                                for kind, count in summary["spares_short"].items()))
    if wrong:
        sys.exit("eco_patch: the patched netlist differs from the reference at " + ", ".join(wrong[:8]))


if __name__ == "__main__":
    main()
