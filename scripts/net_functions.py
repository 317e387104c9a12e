#!/usr/bin/env python3
"""Find the nets of a flat netlist that compute given functions of its registers and ports."""

import argparse
import ast
import glob
import gzip
import os
import random
import re
import sys
import time
from collections import defaultdict


class Fault(Exception):
    pass


class Missing(Exception):
    pass


# Liberty functions

def liberty_paths():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        for vt in ("LVT", "RVT", "SLVT"):
            paths += glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_SS_*.lib*"))
    return sorted(paths) + sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))


CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', re.M)
CELL_LINE = re.compile(
    r'^\s*(pin|bus|direction|function|state_function|next_state|ff|latch|statetable|clock_gating_integrated_cell)'
    r'\s*[(:]\s*"?([^";{]*)', re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not wanted - cells.keys():
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        headers = list(CELL_HEADER.finditer(text))
        for number, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            cells[name] = parse_cell(text[header.end():end])
    return cells


def parse_cell(block):
    cell = {"pins": {}, "state": None, "next_state": None, "sequential": False, "gate": False}
    pin = None
    for match in CELL_LINE.finditer(block):
        key, value = match.group(1), match.group(2).strip()
        if key in ("pin", "bus", "ff"):
            value = value.rstrip(")").strip()
        if key in ("pin", "bus"):
            pin = cell["pins"].setdefault(value.split("[")[0], {"direction": None, "function": None})
        elif key == "direction" and pin is not None and pin["direction"] is None:
            pin["direction"] = value
        elif key == "function" and pin is not None:
            pin["function"] = value
        elif key == "state_function" and pin is not None:
            cell["sequential"] = True
        elif key == "ff":
            cell["sequential"] = True
            cell["state"] = [word.strip() for word in value.split(",")]
        elif key in ("latch", "statetable", "clock_gating_integrated_cell"):
            cell["sequential"] = True
            cell["gate"] = cell["gate"] or key == "clock_gating_integrated_cell"
        elif key == "next_state":
            cell["next_state"] = value
    return cell


LIB_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def liberty_to_python(function):
    """Liberty boolean function as a Python expression on ints (still to be masked)."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = LIB_TOKEN.match(function, position)
        if not match:
            raise Fault(f"cannot read the Liberty function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # Juxtaposed operands are an AND in Liberty
    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            term = "(~" + parse_unary() + ")"
        elif token == "(":
            term = parse_or()
            if take() != ")":
                raise Fault(f"unbalanced Liberty function {function!r}")
        elif token == "0":
            term = "0"
        elif token == "1":
            term = "(-1)"
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            term = "P_" + token.replace("[", "_").replace("]", "_")
        else:
            raise Fault(f"cannot read the Liberty function {function!r}")
        while peek() == "'":
            take()
            term = "(~" + term + ")"
        return term

    expression = parse_or()
    if peek() is not None:
        raise Fault(f"cannot read the Liberty function {function!r}")
    return expression


def compile_function(function, inputs):
    arguments = ", ".join("P_" + pin.replace("[", "_").replace("]", "_") for pin in inputs)
    return eval(f"lambda {arguments}: {liberty_to_python(function)}")


def output_polarity(cell, data_pin="D"):
    """'true' when the flop's output follows its data pin, 'inverted' when it is the complement."""
    if not cell["state"] or not cell["next_state"]:
        return None
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    if data_pin not in inputs:
        return None
    next_state = compile_function(cell["next_state"], inputs)
    outputs = {}
    for data in (0, 1):
        state = next_state(*[data if pin == data_pin else 0 for pin in inputs]) & 1
        outputs[data] = {cell["state"][0]: state, cell["state"][1]: 1 - state}
    polarity = {}
    for name, pin in cell["pins"].items():
        if pin["direction"] != "output" or not pin["function"]:
            continue
        words = pin["function"].strip()
        for variable in cell["state"]:
            if words == variable:
                polarity[name] = "true" if outputs[1][variable] == 1 and outputs[0][variable] == 0 else "inverted"
    return polarity


# Netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for escaped, word, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif word:
            yield ("id", word)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise Fault(f"unknown bits in the constant {text}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        with open(path) as stream:
            self.tokens = list(verilog_tokens(stream.read()))
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        index = self.position
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise Fault(f"netlist: expected {expected or 'more'} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, word = self.peek()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise Fault("netlist: more than one module, so it is not flat")
                self.skip_statement()
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise Fault(f"netlist: assign of {len(source)} bits to {len(target)}")
                self.assigns += zip(target, source)
            elif kind == "id":
                self.instance()
            else:
                raise Fault(f"netlist: unexpected {word!r} at token {self.position}")

    def declaration(self):
        kind = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind
            if self.take()[1] == ";":
                break

    def bus_bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(word)
        if kind != "id":
            raise Fault(f"netlist: unexpected {word!r} in a connection")
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            return self.bus_bits(word, msb, lsb)
        if word in self.widths:
            return self.bus_bits(word, *self.widths[word])
        return [word]

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            self.take()
            while True:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise Fault(f"netlist: {name} connects by position, which is not read")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins))


# Design as nets, gates and free variables

FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


class Design:
    def __init__(self, netlist, cells):
        self.index = {}
        self.names = []
        self.driver = {}
        self.fanout = defaultdict(int)
        self.free = {}
        self.gates = []
        self.registers = {}
        self.flops = {}
        self.port_bits = {}

        for name, direction in netlist.ports.items():
            bits = netlist.bus_bits(name, *netlist.widths[name]) if name in netlist.widths else [name]
            for bit in bits:
                self.port_bits[bit] = direction
                net = self.net(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit, "input"))
                    self.free[net] = "input ports"
                else:
                    self.fanout[net] += 1
        for value in (0, 1):
            net = self.net(f"1'b{value}")
            self.set_driver(net, ("constant", f"1'b{value}", ""))

        pending = []
        unknown = set()
        for name, master, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            if "polarity" not in cell:
                cell["polarity"] = output_polarity(cell)
            polarity = cell["polarity"]
            for pin, bits in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise Fault(f"netlist: {name} ({master}) has no pin {pin}")
                for offset, bit in enumerate(bits):
                    net = self.net(bit)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if info["direction"] == "output":
                        self.set_driver(net, (name, label, master))
                        if polarity:
                            self.free[net] = "flop outputs"
                        elif cell["gate"]:
                            self.free[net] = "clock gate outputs"
                        elif cell["sequential"]:
                            self.free[net] = "latch outputs"
                        elif not info["function"]:
                            self.free[net] = "macro outputs"
                        else:
                            pending.append((net, cell, pin, pins, name))
                    else:
                        self.fanout[net] += 1
            if polarity:
                register = FLOP_SUFFIX.sub("", name)
                for pin, sense in polarity.items():
                    if pins.get(pin):
                        self.registers.setdefault(register, []).append((self.net(pins[pin][0]), sense, name))
                self.flops[name] = {"master": master, "data": self.net(pins["D"][0]) if pins.get("D") else None}
        if unknown:
            raise Fault("no Liberty function for " + ", ".join(sorted(unknown)))

        for target, source in netlist.assigns:
            pending.append((self.net(target), None, None, {"A": [source]}, "assign"))
            self.set_driver(self.net(target), ("assign", target, "assign"))

        compiled = {}
        for net, cell, pin, pins, name in pending:
            if cell is None:
                inputs, function = ["A"], lambda P_A: P_A
            else:
                inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
                key = (id(cell), pin)
                if key not in compiled:
                    compiled[key] = compile_function(cell["pins"][pin]["function"], inputs)
                function = compiled[key]
            sources = []
            for input_pin in inputs:
                if not pins.get(input_pin):
                    raise Fault(f"netlist: input {input_pin} of {name} is not connected")
                sources.append(self.net(pins[input_pin][0]))
            self.gates.append((function, tuple(sources), net))

        for net in [net for net in range(len(self.names)) if net not in self.driver]:
            self.free[net] = "undriven nets"
            self.driver[net] = ("undriven", self.names[net], "")
        self.sort_gates()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def set_driver(self, net, driver):
        if net in self.driver:
            raise Fault(f"netlist: net {self.names[net]} has two drivers, {self.driver[net][0]} and {driver[0]}")
        self.driver[net] = driver

    def sort_gates(self):
        by_output = {gate[2]: gate for gate in self.gates}
        readers = defaultdict(list)
        waiting = {}
        ready = []
        for gate in self.gates:
            count = 0
            for source in set(gate[1]):
                if source in by_output:
                    readers[source].append(gate)
                    count += 1
            waiting[gate[2]] = count
            if count == 0:
                ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for reader in readers[gate[2]]:
                waiting[reader[2]] -= 1
                if waiting[reader[2]] == 0:
                    ready.append(reader)
        if len(order) != len(self.gates):
            stuck = next(net for net, count in waiting.items() if count)
            raise Fault(f"netlist: combinational loop through net {self.names[stuck]}")
        self.gates = order
        self.gate_of = {gate[2]: position for position, gate in enumerate(order)}

    def cone(self, nets):
        """Gates in the fan-in of the nets, in evaluation order, and the free nets that feed them."""
        seen = set()
        free = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.gate_of:
                position = self.gate_of[net]
                if position not in seen:
                    seen.add(position)
                    stack.extend(self.gates[position][1])
            else:
                free.add(net)
        return [self.gates[position] for position in sorted(seen)], free

    def simulate(self, values, mask, gates=None):
        for function, sources, net in (self.gates if gates is None else gates):
            values[net] = function(*[values[source] for source in sources]) & mask
        return values


# Target expressions

class Targets:
    KEYWORDS = ("next", "reset", "place", "near")

    def __init__(self, path):
        self.definitions = []
        self.nexts = []
        self.resets = []
        self.texts = {}
        self.places = []
        self.anchors = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                words = text.split()
                where = f"{path}:{number}"
                if words[0] in self.KEYWORDS and (len(words) < 2 or words[1] != "="):
                    if words[0] in ("place", "near"):
                        self.places += words[1:]
                        if words[0] == "near":
                            self.anchors.append(words[1:])
                    elif words[0] == "reset":
                        self.resets += [(name, where) for name in words[1:]]
                    else:
                        name, _, expression = text[5:].partition("=")
                        self.nexts.append((name.strip(), self.parse(expression, where), where))
                    continue
                name, equals, expression = text.partition("=")
                name = name.strip()
                if not equals or not name.isidentifier():
                    raise Fault(f"{where}: expected 'name = expression', found {text!r}")
                self.definitions.append((name, self.parse(expression, where), where))
                self.texts[name] = " ".join(expression.split())

    @staticmethod
    def parse(expression, where):
        try:
            return ast.parse(expression.strip(), mode="eval").body
        except SyntaxError as error:
            raise Fault(f"{where}: {error.msg} in {expression.strip()!r}")


def node_text(node):
    if isinstance(node, ast.Name):
        return node.id
    if isinstance(node, ast.Attribute):
        base = node_text(node.value)
        return None if base is None else f"{base}.{node.attr}"
    if isinstance(node, ast.Subscript) and isinstance(node.slice, ast.Constant) and isinstance(node.slice.value, int):
        base = node_text(node.value)
        return None if base is None else f"{base}[{node.slice.value}]"
    return None


class Evaluator:
    """Expressions on bit vectors held as lists of ints, least significant bit first."""

    def __init__(self, search, values, mask, definitions):
        self.search = search
        self.variables = search.variable_net
        self.arrays = search.arrays
        self.values = values
        self.mask = mask
        self.definitions = definitions
        self.used = set()

    def vector(self, value, width=1):
        if isinstance(value, int):
            if value < 0:
                raise Fault(f"negative constant {value}")
            width = max(width, value.bit_length())
            return [self.mask if (value >> bit) & 1 else 0 for bit in range(width)]
        return value

    def bit(self, value):
        value = self.vector(value)
        if len(value) != 1:
            raise Fault(f"a {len(value)}-bit value where one bit is expected")
        return value[0]

    def read(self, text):
        self.used.add(text)
        return self.search.read(text, self.values, self.mask)

    def array(self, text, selected=None):
        bits = self.arrays[text]
        for index in (range(len(bits)) if selected is None else selected):
            if index >= len(bits) or bits[index] is None:
                raise Missing(f"{text}[{index}]")
        return bits

    def name(self, text):
        if text in self.definitions:
            return self.definitions[text]
        if text in self.variables:
            return [self.read(text)]
        if text in self.arrays:
            return [self.read(bit) for bit in self.array(text)]
        raise Missing(text)

    def evaluate(self, node):
        if isinstance(node, ast.Constant) and type(node.value) in (int, bool):
            return int(node.value)
        if isinstance(node, (ast.Name, ast.Attribute)):
            return self.name(node_text(node))
        if isinstance(node, ast.Subscript):
            return self.subscript(node)
        if isinstance(node, ast.BoolOp):
            values = [self.bit(self.evaluate(value)) for value in node.values]
            result = values[0]
            for value in values[1:]:
                result = result & value if isinstance(node.op, ast.And) else result | value
            return [result]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Not):
            return [~self.bit(self.evaluate(node.operand)) & self.mask]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return [~bit & self.mask for bit in self.vector(self.evaluate(node.operand))]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.BitAnd, ast.BitOr, ast.BitXor)):
            left, right = self.vector(self.evaluate(node.left)), self.vector(self.evaluate(node.right))
            width = max(len(left), len(right))
            operator = {ast.BitAnd: int.__and__, ast.BitOr: int.__or__, ast.BitXor: int.__xor__}[type(node.op)]
            return [operator(a, b) for a, b in zip(self.widen(left, width), self.widen(right, width))]
        if isinstance(node, ast.Compare):
            return self.compare(node)
        raise Fault(f"cannot evaluate {ast.unparse(node)!r}")

    @staticmethod
    def widen(value, width):
        return value + [0] * (width - len(value))

    def subscript(self, node):
        text = node_text(node)
        if text is not None and (text in self.variables or text in self.definitions or text in self.arrays):
            return self.name(text)
        base_text = node_text(node.value)
        if isinstance(node.slice, ast.Slice):
            first, last = self.evaluate(node.slice.lower), self.evaluate(node.slice.upper)
            if not isinstance(first, int) or not isinstance(last, int):
                raise Fault(f"cannot evaluate {ast.unparse(node)!r}")
            selected = range(min(first, last), max(first, last) + 1)
        else:
            index = self.evaluate(node.slice)
            selected = [index] if isinstance(index, int) else None
        if base_text in self.arrays and selected is not None:
            bits = self.array(base_text, selected)
            return [self.read(bits[position]) for position in selected]
        base = self.evaluate(node.value)
        if isinstance(base, int):
            raise Fault(f"cannot evaluate {ast.unparse(node)!r}")
        if selected is not None:
            if max(selected) >= len(base):
                raise Missing(f"{base_text or ast.unparse(node.value)}[{max(selected)}]")
            return [base[position] for position in selected]
        # A select past the end of the vector reads 0.
        result = 0
        for position in range(min(1 << len(index), len(base))):
            result |= self.equal(index, position) & base[position]
        return [result]

    def equal(self, vector, constant):
        vector = self.widen(vector, max(len(vector), constant.bit_length()))
        result = self.mask
        for bit, value in enumerate(vector):
            result &= value if (constant >> bit) & 1 else ~value
        return result & self.mask

    def less(self, left, right):
        width = max(len(left), len(right))
        result = 0
        for a, b in zip(self.widen(left, width), self.widen(right, width)):
            result = (~a & b) | (~(a ^ b) & result)
        return result & self.mask

    def compare(self, node):
        if len(node.ops) != 1:
            raise Fault(f"cannot evaluate {ast.unparse(node)!r}")
        operator = node.ops[0]
        left = self.vector(self.evaluate(node.left))
        if isinstance(operator, (ast.In, ast.NotIn)):
            choices = node.comparators[0]
            if not isinstance(choices, (ast.Set, ast.Tuple, ast.List)):
                raise Fault(f"cannot evaluate {ast.unparse(node)!r}")
            result = 0
            for choice in choices.elts:
                value = self.evaluate(choice)
                if not isinstance(value, int):
                    raise Fault(f"cannot evaluate {ast.unparse(node)!r}")
                result |= self.equal(left, value)
            return [result if isinstance(operator, ast.In) else ~result & self.mask]
        right = self.vector(self.evaluate(node.comparators[0]))
        width = max(len(left), len(right))
        left, right = self.widen(left, width), self.widen(right, width)
        if isinstance(operator, (ast.Eq, ast.NotEq)):
            same = self.mask
            for a, b in zip(left, right):
                same &= ~(a ^ b)
            same &= self.mask
            return [same if isinstance(operator, ast.Eq) else ~same & self.mask]
        if isinstance(operator, ast.Lt):
            return [self.less(left, right)]
        if isinstance(operator, ast.GtE):
            return [~self.less(left, right) & self.mask]
        if isinstance(operator, ast.Gt):
            return [self.less(right, left)]
        if isinstance(operator, ast.LtE):
            return [~self.less(right, left) & self.mask]
        raise Fault(f"cannot evaluate {ast.unparse(node)!r}")


# Search

class Search:
    def __init__(self, design, vectors, seed):
        self.design = design
        self.seed = seed
        self.mask = (1 << vectors) - 1
        generator = random.Random(seed)
        self.values = [0] * len(design.names)
        for net in sorted(design.free):
            self.values[net] = generator.getrandbits(vectors)
        self.values[design.index["1'b1"]] = self.mask
        design.simulate(self.values, self.mask)
        self.by_value = defaultdict(list)
        for net, value in enumerate(self.values):
            self.by_value[value].append(net)

        # Register and port variables
        self.variable_net = {}
        self.ambiguous = set()
        for register, outputs in design.registers.items():
            if len({flop for _, _, flop in outputs}) > 1:
                self.ambiguous.add(register)
            self.variable_net[register] = outputs[0][:2]
        for bit, direction in design.port_bits.items():
            if direction == "input":
                self.variable_net[bit] = (design.index[bit], "true")
        bits_of = defaultdict(dict)
        for name in self.variable_net:
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if match:
                bits_of[match.group(1)][int(match.group(2))] = name
        self.arrays = {base: [bits.get(i) for i in range(max(bits) + 1)]
                       for base, bits in bits_of.items() if base not in self.variable_net}

    def evaluator(self, values, mask, definitions):
        return Evaluator(self, values, mask, definitions)

    def read(self, name, values, mask):
        if name in self.ambiguous:
            raise Fault(f"{name} names more than one flop")
        net, sense = self.variable_net[name]
        return values[net] if sense == "true" else ~values[net] & mask

    def evaluate_all(self, targets):
        definitions = {}
        self.supports = {}
        self.depends = {}
        for name, node, where in targets.definitions:
            if name in definitions or name in self.variable_net or name in self.arrays:
                raise Fault(f"{where}: {name} is defined twice or is the name of a register or port")
            evaluator = self.evaluator(self.values, self.mask, definitions)
            try:
                definitions[name] = evaluator.vector(evaluator.evaluate(node))
            except Missing as missing:
                raise Missing(f"{where}: {name} names {missing}, which the netlist lacks")
            except Fault as fault:
                raise Fault(f"{where}: {name}: {fault}")
            earlier = names_in(node) & self.depends.keys()
            self.depends[name] = set().union({name}, *[self.depends[other] for other in earlier])
            self.supports[name] = set().union(evaluator.used, *[self.supports[other] for other in earlier])
        self.order = [name for name, _, _ in targets.definitions]
        self.nodes = {name: node for name, node, _ in targets.definitions}
        return definitions

    def matches(self, value):
        found = [(net, "true") for net in self.by_value.get(value, [])]
        found += [(net, "complement") for net in self.by_value.get(~value & self.mask, [])]
        return sorted(found)

    def confirm(self, name, candidates, limit, rounds):
        """Candidates that still match on exhaustive or biased vectors over the target's inputs."""
        design = self.design
        support = sorted(self.supports[name])
        steps = [(other, self.nodes[other]) for other in self.order if other in self.depends[name]]
        gates, free = design.cone([net for net, _ in candidates])
        support_nets = {self.variable_net[variable][0] for variable in support}
        constants = {design.index["1'b0"], design.index["1'b1"]}
        others = sorted(free - support_nets - constants)
        width = 1 << 16
        mask = (1 << width) - 1
        chunk_bits = min(len(support), 16)
        generator = random.Random(self.seed)
        if len(support) <= limit:
            method = f"exhaustive over {len(support)} inputs"
            passes = [(high, flip) for high in range(1 << (len(support) - chunk_bits)) for flip in (0, 1)]
        else:
            method = f"{rounds} biased rounds of {width} vectors over {len(support)} inputs"
            passes = [(None, number) for number in range(rounds)]
        surviving = dict(candidates)
        noise = {}
        for high, flip in passes:
            table = defaultdict(int)
            table[design.index["1'b1"]] = mask
            for position, variable in enumerate(support):
                if high is None:
                    bits = biased(generator, width, flip)
                elif position < chunk_bits:
                    bits = pattern(position, width)
                else:
                    bits = mask if (high >> (position - chunk_bits)) & 1 else 0
                net, sense = self.variable_net[variable]
                table[net] = bits if sense == "true" else ~bits & mask
            # Inputs outside the target are drawn once per chunk and then complemented.
            for net in others:
                if high is None or not flip:
                    noise[net] = generator.getrandbits(width)
                table[net] = noise[net] if not flip or high is None else ~noise[net] & mask
            design.simulate(table, mask, gates)
            definitions = {}
            for step, node in steps:
                evaluator = self.evaluator(table, mask, definitions)
                definitions[step] = evaluator.vector(evaluator.evaluate(node))
            target = definitions[name][0]
            for net, sense in list(surviving.items()):
                if table[net] != (target if sense == "true" else ~target & mask):
                    del surviving[net]
            if not surviving:
                break
        return [(net, sense) for net, sense in candidates if net in surviving], method


def names_in(node):
    return {child.id for child in ast.walk(node) if isinstance(child, ast.Name)}


def pattern(position, width):
    """Bit pattern of input 'position' in an enumeration, repeated over width vectors."""
    block = 1 << position
    value = ((1 << block) - 1) << block
    length = 2 * block
    while length < width:
        value |= value << length
        length *= 2
    return value & ((1 << width) - 1)


def biased(generator, width, round_number):
    """Random bits with a one-probability of 1/2 in the first round, then of 1/4, 1/8, 3/4 or 7/8."""
    choice = generator.choice((2, 3, -2, -3)) if round_number else 1
    value = generator.getrandbits(width)
    for _ in range(abs(choice) - 1):
        other = generator.getrandbits(width)
        value = value & other if choice > 0 else value | other
    return value


# Placement

def read_def(path):
    units = 1000.0
    components = {}
    pins = {}
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section and words[0] == "-":
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = {"master": words[2], "place": None}
                else:
                    pins[name] = {"place": None}
            if section and name and ("PLACED" in words or "FIXED" in words):
                keyword = "PLACED" if "PLACED" in words else "FIXED"
                at = words.index(keyword)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units)
                (components if section == "COMPONENTS" else pins)[name]["place"] = place
    return components, pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--vectors", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", type=int, default=22,
                        help="largest number of target inputs confirmed exhaustively")
    parser.add_argument("--rounds", type=int, default=32, help="biased rounds for larger targets")
    parser.add_argument("--sort", choices=("location", "fanout"), default="location")
    parser.add_argument("--spares", type=int, default=6, help="spare groups listed")
    parser.add_argument("--rows", type=int, default=0, help="nets listed for each target, 0 for all")
    args = parser.parse_args()
    started = time.time()

    try:
        report(args, started)
    except Missing as missing:
        sys.exit(f"net_functions: {missing}")
    except (Fault, OSError) as fault:
        sys.exit(f"net_functions: {fault}")


def report(args, started):
    targets = Targets(args.targets)
    netlist = Netlist(args.netlist)
    masters = {master for _, master, _ in netlist.instances}
    cells = read_liberty(args.liberty or liberty_paths(), masters)
    design = Design(netlist, cells)
    search = Search(design, args.vectors, args.seed)
    kinds = defaultdict(int)
    for kind in design.free.values():
        kinds[kind] += 1
    print(f"netlist {args.netlist}: {len(netlist.instances)} cells, {len(design.gates)} gate outputs, "
          f"{len(design.registers)} registers, free variables "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"vectors {args.vectors}, seed {args.seed}, simulated in {time.time() - started:.1f} s")

    definitions = search.evaluate_all(targets)
    components, pins = read_def(args.def_file) if args.def_file else ({}, {})

    def where(net):
        instance, name, _ = design.driver[net]
        if instance in ("port", "undriven", "constant", "assign"):
            return pins.get(name, {}).get("place")
        return components.get(instance, {}).get("place")

    # Register storage
    print("\nregister storage")
    inverted = []
    for register, node, where_text in targets.nexts:
        if register not in search.variable_net or register not in design.registers:
            raise Missing(f"{where_text}: next names {register}, which the netlist lacks")
        flop = design.registers[register][0][2]
        data = design.flops[flop]["data"]
        evaluator = search.evaluator(search.values, search.mask, definitions)
        try:
            expected = evaluator.bit(evaluator.evaluate(node))
        except Missing as missing:
            raise Missing(f"{where_text}: next names {missing}, which the netlist lacks")
        actual = search.values[data]
        sense = "true" if actual == expected else "inverted" if actual == ~expected & search.mask else None
        if sense is None:
            raise Fault(f"{where_text}: the data input of {register} ({design.names[data]}) is neither "
                        f"{ast.unparse(node)} nor its complement")
        net, output = design.registers[register][0][:2]
        reads = "the register" if (output == "true") == (sense == "true") else "its complement"
        print(f"  {register}: data {design.names[data]} is {ast.unparse(node)}"
              f"{'' if sense == 'true' else ' inverted'}, so the flop holds it {sense} and {design.names[net]} is {reads}")
        if sense == "inverted":
            inverted.append(register)

    # A register found inverted is read from its flop as it is held, and the terms are evaluated again.
    for register in inverted:
        net, output = search.variable_net[register]
        search.variable_net[register] = (net, "inverted" if output == "true" else "true")
    if inverted:
        definitions = search.evaluate_all(targets)
    for name, where_text in targets.resets:
        if name not in definitions:
            raise Missing(f"{where_text}: reset names {name}, which no target defines")
        reset = definitions[name][0]
        if reset in (0, search.mask):
            raise Fault(f"{where_text}: reset term {name} is constant")
        tally = defaultdict(list)
        for flop, info in design.flops.items():
            match = re.search(r"\$_SDFFE?_P[PN]([01])[PN]?_$", flop)
            if not match or info["data"] is None:
                continue
            value = search.mask if match.group(1) == "1" else 0
            data = search.values[info["data"]]
            if data & reset == value & reset:
                tally["true"].append(flop)
            elif data & reset == ~value & reset & search.mask:
                tally["inverted"].append(flop)
            else:
                tally["other"].append(flop)
        print(f"  synchronous-reset flops under {name}: {len(tally['true'])} take their reset value, "
              f"{len(tally['inverted'])} its complement, {len(tally['other'])} have another reset")
        for flop in tally["inverted"][:10]:
            print(f"    stored inverted: {flop}")

    # Places and spare groups
    located = {}
    if targets.places and not args.def_file:
        print("\nno DEF, so no places")
    elif targets.places:
        print("\nplaces")
        for name in targets.places:
            if name in pins:
                place, label = pins[name]["place"], "pin"
            elif name in design.registers:
                label = design.registers[name][0][2]
                place = components.get(label, {}).get("place")
            else:
                raise Missing(f"place names {name}, which the netlist lacks")
            if place is None:
                raise Fault(f"{name} has no place in {args.def_file}")
            located[name] = place
            print(f"  {name:<30} {place[0]:8.2f} {place[1]:8.2f}  {label}")
    reference = None
    groups = defaultdict(list)
    for name, component in components.items():
        match = re.match(r"^(spare_x\d+_y\d+)_", name)
        if match and component["place"]:
            groups[match.group(1)].append(component["place"])
    if targets.anchors and groups:
        anchors = [centroid([located[name] for name in names]) for names in targets.anchors]
        ranked = sorted(groups, key=lambda group: [sum(distance(centroid(groups[group]), anchor) for anchor in anchors)]
                        + [distance(centroid(groups[group]), anchor) for anchor in anchors])
        print("\nspare groups by the sum of Manhattan distances to " + ", ".join(
            f"{names[0]}{' ..' if len(names) > 1 else ''} ({anchor[0]:.1f}, {anchor[1]:.1f})"
            for names, anchor in zip(targets.anchors, anchors)))
        for group in ranked[:args.spares]:
            middle = centroid(groups[group])
            parts = [distance(middle, anchor) for anchor in anchors]
            print(f"  {group:<20} {middle[0]:8.2f} {middle[1]:8.2f}  {len(groups[group])} cells, "
                  + " + ".join(f"{part:.1f}" for part in parts) + f" = {sum(parts):.1f} um")
        reference = centroid(groups[ranked[0]])
    elif located:
        reference = centroid(list(located.values()))

    # Targets
    if reference:
        print(f"\nnets are sorted by {'fanout' if args.sort == 'fanout' else 'distance'}, the Manhattan distance of "
              f"the driver from ({reference[0]:.1f}, {reference[1]:.1f})")
    missing = []
    for name, node, where_text in targets.definitions:
        value = definitions[name]
        if len(value) != 1:
            print(f"\n{name} = {targets.texts[name]}: {len(value)} bits, a definition only")
            continue
        value = value[0]
        if value in (0, search.mask):
            raise Fault(f"{where_text}: {name} is constant on all {args.vectors} vectors")
        candidates = search.matches(value)
        confirmed, method = search.confirm(name, candidates, args.exhaustive, args.rounds)
        dropped = len(candidates) - len(confirmed)
        print(f"\n{name} = {targets.texts[name]}")
        print(f"  true on {bin(value).count('1')} of {args.vectors} vectors, {len(candidates)} nets match, "
              f"{len(confirmed)} confirmed ({method})" + (f", {dropped} dropped" if dropped else ""))
        if dropped:
            kept = {net for net, _ in confirmed}
            lost = [f"{design.names[net]} ({design.driver[net][0]})" for net, _ in candidates if net not in kept]
            print("  dropped on confirmation: " + ", ".join(lost[:6]) + (f" and {len(lost) - 6} more" if len(lost) > 6 else ""))
        if not confirmed:
            missing.append(name)
            print("  no net")
            continue
        rows = []
        for net, sense in confirmed:
            instance, pin, master = design.driver[net]
            place = where(net)
            span = distance(place, reference) if place and reference else None
            rows.append((net, sense, instance, pin, master, design.fanout[net], place, span))
        if args.sort == "fanout":
            rows.sort(key=lambda row: (row[5], design.names[row[0]]))
        else:
            rows.sort(key=lambda row: (row[7] is None, row[7] or 0, design.names[row[0]]))
        print(f"  {'net':<26} {'sense':<10} {'driver':<52} {'pin':<4} {'fanout':>6} {'x um':>8} {'y um':>8} {'dist':>6}")
        shown = rows if not args.rows else rows[:args.rows]
        for net, sense, instance, pin, master, fanout, place, span in shown:
            driver = instance if instance in ("port", "constant", "undriven") else \
                f"{instance} {master.replace('_ASAP7_75t', '')}"
            x, y = (f"{place[0]:.2f}", f"{place[1]:.2f}") if place else ("-", "-")
            span = f"{span:.1f}" if span is not None else "-"
            print(f"  {design.names[net]:<26} {sense:<10} {driver:<52} {pin:<4} {fanout:>6} {x:>8} {y:>8} {span:>6}")
        if len(shown) < len(rows):
            print(f"  and {len(rows) - len(shown)} more nets")

    print(f"\n{len(definitions)} definitions, {len(missing)} targets with no net"
          + (f" ({', '.join(missing)})" if missing else "") + f", {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
