#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift and capture simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
import traceback
from collections import deque

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = os.path.join(KIT, "sg13g2_sram", "verilog")

# Only the cell functions are read, which every corner's file shares
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
TESTBENCH = os.path.join(REPOSITORY, "tb", "scan", "scan_shift_tb.v")
CLOCK_GATE_MODEL = os.path.join(REPOSITORY, "tb", "scan", "sg13g2_slgcp_1.v")

# Port values in shift and capture
CLOCK_PORTS = ("clk", "reg_clk")
HIGH_PORTS = ("rst_n", "reg_rst_n", "scan_mode")

# Clock gate cell pins
CLOCK_GATE_ENABLES = ("GATE", "SCE")
CLOCK_GATE_INPUT = "CLK"

BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 1800
THREADS = 2
SEED = 1


class CheckError(Exception):
    pass


# ============================================================================
# Three-valued logic (0, 1, None for unknown)
# ============================================================================

def logic_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def logic_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def logic_not(value):
    return None if value is None else 1 - value


def logic_xor(first, second):
    return None if first is None or second is None else first ^ second


# ============================================================================
# Liberty
# ============================================================================

def compile_function(expression):
    """Liberty function to a Python function of a pin value dictionary"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            text = f"logic_not({factor()})"
        elif token == "(":
            text = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {expression!r}")
        elif token in ("0", "1"):
            text = token
        else:
            text = f"pins[{token!r}]"
        while peek() == "'":
            take()
            text = f"logic_not({text})"
        return text

    def conjunction():
        terms = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"logic_and({', '.join(terms)})"

    def exclusive():
        text = conjunction()
        while peek() == "^":
            take()
            text = f"logic_xor({text}, {conjunction()})"
        return text

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"logic_or({', '.join(terms)})"

    body = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function {expression!r}")
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return eval(f"lambda pins: {body}"), names


def read_liberty(path):
    """Cell models: pin directions, output functions and register behaviour"""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|\}')
    cells = {}
    stack = []
    for match in pattern.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"inputs": [], "outputs": {}, "state": None, "tristate": []}
            elif group in ("ff", "latch") and stack[-2][0] == "cell":
                outputs = [output.strip().strip('"') for output in argument.split(",")]
                cells[stack[-2][1]]["state"] = {"kind": group, "outputs": outputs}
            continue
        if attribute:
            if len(stack) < 2 or stack[-2][0] != "cell":
                continue
            cell = cells[stack[-2][1]]
            value = value.strip().strip('"')
            kind, name = stack[-1]
            if kind == "pin" and attribute == "direction":
                if value == "input":
                    cell["inputs"].append(name)
                elif value == "output":
                    cell["outputs"].setdefault(name, None)
            elif kind == "pin" and attribute in ("function", "state_function"):
                cell["outputs"][name] = value
            elif kind == "pin" and attribute == "three_state":
                cell["tristate"].append(name)
            elif kind in ("ff", "latch"):
                cell["state"][attribute] = value
            continue
        stack.pop()
    library = {}
    for name, cell in cells.items():
        model = {"inputs": cell["inputs"], "outputs": {}, "state": cell["state"], "clock_gate": False}
        for pin, function in cell["outputs"].items():
            if function is None or pin in cell["tristate"]:
                continue
            if cell["state"] and function in cell["state"]["outputs"]:
                model["outputs"][pin] = ("state", cell["state"]["outputs"].index(function))
            # The clock gates' output follows an internal latch node
            elif "int_GATE" in function:
                model["clock_gate"] = True
                model["outputs"][pin] = ("clock", None)
            else:
                model["outputs"][pin] = ("logic",) + compile_function(function)
        if cell["state"]:
            for attribute in ("next_state", "clear", "preset", "data_in", "enable", "clocked_on"):
                if attribute in cell["state"]:
                    model[attribute] = compile_function(cell["state"][attribute])
        library[name] = model
    return library


def read_sram_models(directory, names):
    """Output pins of the SRAM macros, from the kit's simulation models"""
    models = {}
    for name in names:
        path = os.path.join(directory, name + ".v")
        if not os.path.isfile(path):
            raise CheckError(f"no simulation model for macro {name}")
        outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", open(path).read(), re.M)
        models[name] = {"path": path, "outputs": set(outputs)}
    return models


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        return range_bits(port, *self.ranges[port])


def range_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def matching_parenthesis(words, index):
    """Index after the parenthesis that closes the one at index"""
    depth = 0
    while True:
        depth += {"(": 1, ")": -1}.get(words[index], 0)
        index += 1
        if depth == 0:
            return index


def expression_bits(tokens, ranges):
    """Bit names of a connection or assignment expression, most significant first"""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in ("{", "}", ","):
            continue
        constant = re.match(r"(\d+)'[bB]([01_]+)$", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(2).replace("_", "").rjust(width, "0")[-width:]
            bits.extend(f"1'b{digit}" for digit in digits)
            continue
        if re.match(r"\d", token):
            raise CheckError(f"unsupported constant {token} in netlist")
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            select = tokens[position + 1:close]
            position = close + 1
            if len(select) == 1:
                bits.append(f"{token}[{select[0]}]")
            else:
                bits.extend(range_bits(token, int(select[0]), int(select[2])))
        elif token in ranges:
            bits.extend(range_bits(token, *ranges[token]))
        else:
            bits.append(token)
    return bits


def read_netlist(path, modules):
    """Modules of a structural netlist, with every connection split into bits"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        words = statement()
        if words[0] != "module":
            raise CheckError(f"{path}: expected a module, found {' '.join(words[:4])}")
        module = Module(words[1])
        raw_assigns = []
        raw_instances = []
        while True:
            if tokens[position] == "endmodule":
                position += 1
                break
            words = statement()
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
            elif keyword == "assign":
                equal = words.index("=")
                raw_assigns.append((words[1:equal], words[equal + 1:]))
            else:
                raw_instances.append(words)
        for left, right in raw_assigns:
            module.assigns.append((expression_bits(left, module.ranges), expression_bits(right, module.ranges)))
        for words in raw_instances:
            cell_type, index = words[0], 1
            if words[index] == "#":
                index = matching_parenthesis(words, index + 1)
            name = words[index]
            connections = {}
            index += 2
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise CheckError(f"{path}: instance {name} connects by position")
                pin = words[index + 1]
                start = index + 2
                index = matching_parenthesis(words, start)
                connections[pin] = expression_bits(words[start + 1:index - 1], module.ranges)
            module.instances.append((cell_type, name, connections))
        modules[module.name] = module


# ============================================================================
# Flattened design
# ============================================================================

class Design:
    def __init__(self, modules, top, library, srams):
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.modules = modules
        self.library = library
        self.srams = srams
        self.flatten(self.top, "", {})
        self.index_nets()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            net, parent[net] = parent.get(net, net), root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, prefix, bindings):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assignment widths differ")
            for first, second in zip(left, right):
                self.union(net(first), net(second))
        for cell_type, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_bindings = {}
                for pin, bits in connections.items():
                    port_bits = child.port_bits(pin)
                    if len(bits) not in (0, len(port_bits)):
                        raise CheckError(f"{path}: pin {pin} has {len(bits)} bits, port has {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = net(bit)
                self.flatten(child, path + "/", child_bindings)
            elif cell_type in self.library or cell_type in self.srams:
                pins = {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}
                self.leaves.append((cell_type, path, pins))
            else:
                raise CheckError(f"{path}: no model for cell {cell_type}")

    def index_nets(self):
        """Drivers of every net, after merging assigned nets"""
        self.driver = {}
        for index, (cell_type, path, pins) in enumerate(self.leaves):
            for pin, nets in pins.items():
                nets = [self.find(net) for net in nets]
                pins[pin] = nets
                if self.is_output(cell_type, pin):
                    for bit, net in enumerate(nets):
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (index, pin, bit)
        self.ports = {}
        for port, direction in self.top.directions.items():
            for bit in self.top.port_bits(port):
                net = self.find(bit)
                self.ports[bit] = net
                if direction == "input":
                    self.driver[net] = ("port", bit)

    def is_output(self, cell_type, pin):
        if cell_type in self.srams:
            return pin in self.srams[cell_type]["outputs"]
        return pin in self.library[cell_type]["outputs"]

    def model(self, index):
        return self.library.get(self.leaves[index][0])

    def registers(self):
        """Flip-flops, scan or not"""
        return [index for index in range(len(self.leaves))
                if ((self.model(index) or {}).get("state") or {}).get("kind") == "ff"]

    def pin_net(self, index, pin):
        nets = self.leaves[index][2].get(pin)
        if not nets:
            raise CheckError(f"{self.leaves[index][1]}: pin {pin} is not connected")
        return nets[0]

    def trace_back(self, net):
        """Source of a net through buffers, inverters and transparent latches"""
        parity = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net, None, parity)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, None, parity)
            if source[0] == "port":
                return ("port", source[1], None, parity)
            index, pin, _ = source
            model = self.model(index)
            output = model["outputs"][pin] if model else None
            if output and output[0] == "logic" and len(output[2]) == 1:
                inverted = output[1]({output[2][0]: 0})
                parity ^= inverted
                net = self.pin_net(index, output[2][0])
                continue
            if output and output[0] == "state" and model["state"]["kind"] == "latch":
                parity ^= output[1]
                net = self.pin_net(index, model["data_in"][1][0])
                continue
            return ("cell", index, pin, parity)
        raise CheckError(f"loop of buffers at net {net}")

    def describe(self, source):
        if source[0] == "cell":
            return f"{self.leaves[source[1]][0]} {self.leaves[source[1]][1]} pin {source[2]}"
        return f"{source[0]} {source[1]}"


# ============================================================================
# Evaluation of the logic between registers
# ============================================================================

class Evaluator:
    def __init__(self, design):
        self.design = design
        self.order = []
        logic = {}
        for index, (cell_type, path, pins) in enumerate(design.leaves):
            model = design.library.get(cell_type)
            if model and not model["state"] and not model["clock_gate"]:
                logic[index] = [pins[pin][0] for pin in model["inputs"] if pins.get(pin)]
        waiting = {}
        users = {}
        for index, nets in logic.items():
            sources = set()
            for net in nets:
                source = design.driver.get(net)
                if source and source[0] != "port" and source[0] in logic:
                    sources.add(source[0])
            waiting[index] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(index)
        ready = deque(index for index, count in waiting.items() if count == 0)
        while ready:
            index = ready.popleft()
            self.order.append(index)
            for user in users.get(index, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(logic):
            raise CheckError(f"{len(logic) - len(self.order)} cells lie on combinational loops")

    def run(self, port_values, registers):
        """Net values from the port values and register states (leaf index to value)"""
        design = self.design
        values = {}
        for bit, net in design.ports.items():
            if design.driver.get(net) == ("port", bit):
                values[net] = port_values(bit)
        for index, state in registers.items():
            cell_type, path, pins = design.leaves[index]
            for pin, output in design.library[cell_type]["outputs"].items():
                if output[0] == "state" and pins.get(pin):
                    values[pins[pin][0]] = logic_xor(state, output[1]) if state is not None else None
        for index in self.order:
            cell_type, path, pins = design.leaves[index]
            model = design.library[cell_type]
            inputs = {}
            for pin in model["inputs"]:
                net = pins[pin][0] if pins.get(pin) else None
                inputs[pin] = int(net[3]) if net and net.startswith("1'b") else values.get(net)
            for pin, output in model["outputs"].items():
                if pins.get(pin):
                    values[pins[pin][0]] = output[1](inputs)
        return values

    def value(self, values, net):
        if net.startswith("1'b"):
            return int(net[3])
        return values.get(net)

    def pin_values(self, values, index, names):
        return {name: self.value(values, self.design.pin_net(index, name)) for name in names}

    def clock_pulses(self, values, net, cache):
        """1 when a clock edge reaches the net, 0 when gated off, None when unknown"""
        if net in cache:
            return cache[net]
        design = self.design
        source = design.trace_back(net)
        pulses = None
        if source[3] == 0 and source[0] == "port" and source[1] in CLOCK_PORTS:
            pulses = 1
        elif source[3] == 0 and source[0] == "cell" and (design.model(source[1]) or {}).get("clock_gate"):
            enables = [self.value(values, design.pin_net(source[1], pin)) for pin in CLOCK_GATE_ENABLES]
            upstream = self.clock_pulses(values, design.pin_net(source[1], CLOCK_GATE_INPUT), cache)
            pulses = logic_and(logic_or(*enables), upstream)
        cache[net] = pulses
        return pulses

    def register_clock(self, values, index, cache):
        """Clock edge at a register that takes the rising edge of its clock pin"""
        function, names = self.design.model(index)["clocked_on"]
        if len(names) != 1 or function({names[0]: 0}) != 0:
            return None
        return self.clock_pulses(values, self.design.pin_net(index, names[0]), cache)

    def register_next(self, values, index, old, cache):
        """State of a register after one rising clock edge"""
        function, names = self.design.model(index)["next_state"]
        following = function(self.pin_values(values, index, names))
        pulses = self.register_clock(values, index, cache)
        if pulses == 1:
            new = following
        elif pulses == 0:
            new = old
        else:
            new = following if following == old else None
        model = self.design.model(index)
        for attribute, forced in (("clear", 0), ("preset", 1)):
            if attribute in model:
                function, names = model[attribute]
                active = function(self.pin_values(values, index, names))
                if active == 1:
                    new = forced
                elif active is None and new != forced:
                    new = None
        return new


# ============================================================================
# Chains
# ============================================================================

def trace_chains(design, chain_count, failures):
    """Registers of each chain from scan_in to scan_out, with link inversions"""
    chains = []
    placed = {}
    for chain in range(chain_count):
        members = []
        inversions = []
        sink = f"scan_out[{chain}]"
        source = design.trace_back(design.ports[sink])
        while not (source[0] == "port" and source[1] == f"scan_in[{chain}]"):
            model = design.model(source[1]) if source[0] == "cell" else None
            output = model["outputs"][source[2]] if model else None
            if not (output and output[0] == "state" and "SCD" in model["inputs"]):
                failures.append(f"chain {chain} is broken: {sink} is driven by {design.describe(source)}")
                break
            index = source[1]
            if index in placed:
                failures.append(f"chain {chain} reaches {design.leaves[index][1]} of chain {placed[index]}")
                break
            placed[index] = chain
            members.append(index)
            inversions.append(source[3] ^ output[1])
            sink = f"{design.leaves[index][1]} pin SCD"
            source = design.trace_back(design.pin_net(index, "SCD"))
        else:
            inversions.append(source[3])
            if not members:
                failures.append(f"chain {chain} holds no register")
                continue
            members.reverse()
            inversions.reverse()
            chains.append({"members": members, "inversions": inversions[:-1], "output_inversion": inversions[-1]})
    return chains, placed


def port_value(bit, scan_enable):
    """Value the testbench holds on an input port"""
    name = bit.split("[")[0]
    if name == "scan_en":
        return scan_enable
    if name in CLOCK_PORTS or name == "scan_in":
        return None
    return 1 if name in HIGH_PORTS else 0


def check_shift_conditions(design, evaluator, placed, failures):
    """Scan data selected, no reset and a clock edge at every chain register,
    whatever every register and SRAM holds"""
    registers = {index: None for index in design.registers()}
    values = evaluator.run(lambda bit: port_value(bit, 1), registers)
    cache = {}
    problems = {"does not select SCD": [], "is held in reset or set": [], "gets no clock edge": []}
    for index in placed:
        model = design.model(index)
        function, names = model["next_state"]
        pins = evaluator.pin_values(values, index, names)
        if any(function({**pins, "SCD": bit}) != bit for bit in (0, 1)):
            problems["does not select SCD"].append(index)
        for attribute in ("clear", "preset"):
            if attribute in model:
                function, names = model[attribute]
                if function(evaluator.pin_values(values, index, names)) != 0:
                    problems["is held in reset or set"].append(index)
        if evaluator.register_clock(values, index, cache) != 1:
            problems["gets no clock edge"].append(index)
    for problem, indices in problems.items():
        if indices:
            names = ", ".join(design.leaves[index][1] for index in indices[:3])
            failures.append(f"in shift {len(indices)} chain registers {problem} (first: {names})")
    return len(set(index for indices in problems.values() for index in indices))


# ============================================================================
# Patterns and the expected scan_out
# ============================================================================

def pattern_sequence(chain_count, longest):
    """Named phases of (scan_en, scan_in bits) cycles"""
    generator = random.Random(SEED)
    phases = []

    def phase(name, cycles, scan_enable, bit):
        phases.append((name, [(scan_enable, [bit(cycle, chain) for chain in range(chain_count)])
                              for cycle in range(cycles)]))

    # Neighbouring chains shift opposite phases, so a short between them shows
    phase("alternating", 2 * longest, 1, lambda cycle, chain: (cycle + chain) % 2)
    phase("walking one", longest, 1, lambda cycle, chain: 0)
    phase("walking one", 1, 1, lambda cycle, chain: 1)
    phase("walking one", longest, 1, lambda cycle, chain: 0)
    phase("walking zero", longest, 1, lambda cycle, chain: 1)
    phase("walking zero", 1, 1, lambda cycle, chain: 0)
    phase("walking zero", longest, 1, lambda cycle, chain: 1)
    phase("random load", longest, 1, lambda cycle, chain: generator.randint(0, 1))
    phase("capture", 1, 0, lambda cycle, chain: 0)
    phase("unload", 2 * longest, 1, lambda cycle, chain: (cycle + chain) % 2)
    return phases


def expected_outputs(design, evaluator, chains, phases):
    """Vectors with the scan_out expected before each rising edge, and capture figures"""
    # Each chain holds the bits as they entered at scan_in. A register's
    # value is that bit inverted by every inverting link before it.
    polarity = []
    for chain in chains:
        running = 0
        prefix = []
        for inversion in chain["inversions"]:
            running ^= inversion
            prefix.append(running)
        polarity.append(prefix)
    contents = [deque([None] * len(chain["members"])) for chain in chains]
    unknown_registers = {index: None for index in design.registers()}
    vectors = []
    figures = {}
    for name, cycles in phases:
        for scan_enable, inputs in cycles:
            expected = []
            for chain, content, prefix in zip(chains, contents, polarity):
                last = content[-1]
                expected.append(None if last is None else last ^ prefix[-1] ^ chain["output_inversion"])
            vectors.append((scan_enable, inputs, expected))
            if scan_enable:
                for content, bit in zip(contents, inputs):
                    content.appendleft(bit)
                    content.pop()
                continue
            registers = dict(unknown_registers)
            for chain, content, prefix in zip(chains, contents, polarity):
                for index, entered, inversion in zip(chain["members"], content, prefix):
                    registers[index] = None if entered is None else entered ^ inversion
            values = evaluator.run(lambda bit: port_value(bit, 0), registers)
            cache = {}
            predicted = changed = 0
            for chain_number, (chain, prefix) in enumerate(zip(chains, polarity)):
                captured = []
                for index, inversion in zip(chain["members"], prefix):
                    new = evaluator.register_next(values, index, registers[index], cache)
                    if new is not None:
                        predicted += 1
                        changed += new != registers[index]
                    captured.append(None if new is None else new ^ inversion)
                contents[chain_number] = deque(captured)
            figures = {"predicted": predicted, "changed": changed,
                       "registers": sum(len(chain["members"]) for chain in chains)}
    return vectors, figures


def write_vectors(path, vectors, chain_count):
    width = 3 * chain_count + 1
    digits = (width + 3) // 4
    checked = 0
    with open(path, "w") as handle:
        for scan_enable, inputs, expected in vectors:
            word = scan_enable
            for group in (inputs, [bit or 0 for bit in expected], [bit is not None for bit in expected]):
                field = 0
                for chain, bit in enumerate(group):
                    field |= int(bit) << chain
                word = (word << chain_count) | field
            checked += sum(bit is not None for bit in expected)
            handle.write(f"{word:0{digits}x}\n")
    return checked


# ============================================================================
# Simulation
# ============================================================================

def write_wrapper(path, module, chain_count):
    lines = [
        "// scan_dut.v  Generated by scripts/scan_shift.py; do not edit.",
        "module scan_dut (",
        "  input clk,",
        "  input scan_en,",
        f"  input [{chain_count - 1}:0] scan_in,",
        f"  output [{chain_count - 1}:0] scan_out",
        ");",
        f"  {module.name} u_level (",
    ]
    connections = []
    for port, direction in module.directions.items():
        width = len(module.port_bits(port))
        if direction != "input":
            signal = "scan_out" if port == "scan_out" else ""
        elif port in CLOCK_PORTS:
            signal = "clk"
        elif port in ("scan_en", "scan_in"):
            signal = port
        else:
            signal = f"{{{width}{{1'b{1 if port in HIGH_PORTS else 0}}}}}"
        connections.append(f"    .{port}({signal})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def sram_sources(srams):
    """Macro models and the behavioural cores that they instantiate"""
    sources = []
    for model in srams.values():
        sources.append(model["path"])
        for core in re.findall(r"^\s*(SRAM_\w+)\s*#", open(model["path"]).read(), re.M):
            for name in sorted(os.listdir(SRAM_MODELS)):
                path = os.path.join(SRAM_MODELS, name)
                if re.search(rf"^\s*module\s+{core}\b", open(path).read(), re.M) and path not in sources:
                    sources.append(path)
    return sources


def run_logged(command, log_path, timeout, cwd=None):
    """Run a tool with its output in a log; a time-out ends its process group"""
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise CheckError(f"{command[0]} ran past its time-out of {timeout} s (log {log_path})")
    if status != 0:
        raise CheckError(f"{os.path.basename(command[0])} ended with status {status} (log {log_path})")
    return time.time() - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's final netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the level's and its macros'")
    parser.add_argument("--build", required=True, help="output folder")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    report_path = os.path.join(args.build, "scan_shift.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)
    report = [f"Scan shift simulation of {args.top}"]
    failures = []
    start = time.time()

    def note(line):
        print(line, flush=True)
        report.append(line)

    try:
        # Inputs
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        for path in args.netlist + [LIBERTY, TESTBENCH, CLOCK_GATE_MODEL]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        for tool in ("yosys", "verilator"):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise CheckError(f"{tool} is not on the PATH")
        for path in args.netlist:
            note(f"netlist {path}")

        # Design
        library = read_liberty(LIBERTY)
        modules = {}
        for path in args.netlist:
            read_netlist(path, modules)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        macros = {cell_type for module in modules.values() for cell_type, name, pins in module.instances
                  if cell_type not in modules and cell_type not in library}
        srams = read_sram_models(SRAM_MODELS, sorted(macros))
        design = Design(modules, args.top, library, srams)
        top = design.top
        chain_count = len(top.port_bits("scan_out")) if "scan_out" in top.directions else 0
        if chain_count == 0 or len(top.port_bits("scan_in")) != chain_count:
            raise CheckError("scan_in and scan_out are missing or of different widths")
        registers = design.registers()
        note(f"cells {len(design.leaves)}, registers {len(registers)}, SRAM macros "
             f"{sum(leaf[0] in srams for leaf in design.leaves)}, chains {chain_count}")

        # Chains
        chains, placed = trace_chains(design, chain_count, failures)
        for number, chain in enumerate(chains):
            members = chain["members"]
            note(f"chain {number}  {len(members):5d} registers  {sum(chain['inversions']) + chain['output_inversion']} "
                 f"inverting links  first {design.leaves[members[0]][1]}  last {design.leaves[members[-1]][1]}")
        unchained = [index for index in registers if index not in placed]
        if unchained:
            failures.append(f"{len(unchained)} registers are on no chain (first: "
                            f"{', '.join(design.leaves[index][1] for index in unchained[:3])})")
        if len(chains) != chain_count:
            raise CheckError("not every chain could be traced, so the simulation was not run")
        note(f"registers on chains {len(placed)} of {len(registers)}")

        # Shift conditions
        evaluator = Evaluator(design)
        problems = check_shift_conditions(design, evaluator, placed, failures)
        note(f"shift conditions with every register and SRAM output unknown: "
             f"{'met at all' if problems == 0 else f'unmet at {problems} of'} {len(placed)} chain registers")

        # Vectors
        longest = max(len(chain["members"]) for chain in chains)
        phases = pattern_sequence(chain_count, longest)
        vectors, figures = expected_outputs(design, evaluator, chains, phases)
        vector_path = os.path.join(args.build, "vectors.hex")
        checked = write_vectors(vector_path, vectors, chain_count)
        lengths = {}
        for name, cycles in phases:
            lengths[name] = lengths.get(name, 0) + len(cycles)
        note("pattern cycles: " + ", ".join(f"{name} {count}" for name, count in lengths.items()))
        note(f"capture: {figures['predicted']} of {figures['registers']} captured values predicted, "
             f"{figures['changed']} of them differ from the loaded value")
        note(f"cycles {len(vectors)}, scan_out bits compared {checked}")
        note(f"model time {time.time() - start:.1f} s")

        # Simulation build
        cells_path = os.path.join(args.build, "cells.v")
        run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells_path}"],
                   os.path.join(args.build, "cells.log"), BUILD_TIMEOUT_S)
        wrapper_path = os.path.join(args.build, "scan_dut.v")
        write_wrapper(wrapper_path, top, chain_count)
        object_dir = os.path.join(args.build, "obj")

        # The model is compiled without optimization. That halves the build
        # of the partition (44 s against 94 s), and the run stays within seconds.
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                   "-Mdir", object_dir, "-o", "scan_shift_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
                   "+define+FUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   f"-GCHAINS={chain_count}", f"-GCYCLES={len(vectors)}",
                   TESTBENCH, wrapper_path, CLOCK_GATE_MODEL, cells_path] + sram_sources(srams) + args.netlist
        seconds = run_logged(command, os.path.join(args.build, "verilator.log"), BUILD_TIMEOUT_S)
        note(f"verilator build {seconds:.0f} s")

        # Simulation run
        simulation_log = os.path.join(args.build, "simulation.log")
        seconds = run_logged([os.path.join(object_dir, "scan_shift_tb"), f"+vectors={vector_path}"],
                             simulation_log, RUN_TIMEOUT_S)
        note(f"simulation {seconds:.0f} s")
        lines = open(simulation_log).read().splitlines()
        for line in lines:
            if line.startswith("MISMATCH"):
                note(line)
        verdicts = [line for line in lines if line.startswith("SCAN ")]
        result = re.match(r"SCAN (PASS|FAIL) cycles (\d+) checked (\d+)", verdicts[-1]) if verdicts else None
        if not result:
            raise CheckError(f"no result line in {simulation_log}")
        note(verdicts[-1])
        if result.group(1) != "PASS":
            failures.append(f"simulation: {verdicts[-1]}")
        if int(result.group(2)) != len(vectors) or int(result.group(3)) != checked:
            failures.append(f"simulation compared {result.group(3)} bits in {result.group(2)} cycles, "
                            f"expected {checked} in {len(vectors)}")
    except CheckError as error:
        failures.append(str(error))
    except Exception:
        traceback.print_exc()
        failures.append(f"the script stopped on an error: {traceback.format_exc().splitlines()[-1]}")

    for failure in failures:
        note(f"FAIL {failure}")
    note(f"total time {time.time() - start:.0f} s")
    note("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    open(report_path, "w").write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
