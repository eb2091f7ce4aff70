#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_patch.py : register cone comparison and patch plan
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1
PROOF_ROUNDS = 8
PROOF_JOBS = 2

# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.cells = []


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if word == "module":
            module = Module(plain(statement[1]))
            modules[module.name] = module
        elif word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            index = 1
            bounds = None
            if statement[1] == "[":
                bounds = (int(statement[2]), int(statement[4]))
                index = 6
            for name in statement[index:]:
                if name == ",":
                    continue
                name = plain(name)
                if bounds is not None:
                    module.ranges[name] = bounds
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                    module.ports.append(name)
        elif word == "assign":
            equal = statement.index("=")
            module.cells.append(("$assign", "$assign", {"Y": statement[1:equal], "A": statement[equal + 1:]}))
        else:
            if statement[1] == "#":
                raise ValueError(f"{path}: parameterised instance {statement[2]}")
            connections = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                pin = plain(statement[index + 1])
                depth = 1
                stop = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[stop], 0)
                    stop += 1
                connections[pin] = statement[index + 3:stop - 1]
                index = stop
            module.cells.append((plain(word), plain(statement[1]), connections))
    return modules


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if "x" in digits or "z" in digits:
        digits = digits.replace("x", "0").replace("z", "0")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size)
    return ["1'b" + bit for bit in bits.rjust(width, "0")[-width:]]


def span(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expression_bits(module, tokens):
    """Bit names of a connection, most significant first."""
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "[":
            name = plain(token)
            if tokens[index + 3] == ":":
                bits.extend(span(name, (int(tokens[index + 2]), int(tokens[index + 4]))))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
        else:
            name = plain(token)
            bounds = module.ranges.get(name)
            bits.extend([name] if bounds is None else span(name, bounds))
            index += 1
    return bits


def port_bits(module, port):
    bounds = module.ranges.get(port)
    return [port] if bounds is None else span(port, bounds)


class Netlist:
    """A netlist flattened to leaf cells, with nets numbered."""

    def __init__(self, path, directions):
        self.path = path
        self.modules = read_modules(path)
        used = {cell[0] for module in self.modules.values() for cell in module.cells}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one top module, found {tops}")
        self.top = self.modules[tops[0]]
        self.parent = {}
        self.cells = {}
        self.prefix = {}
        self.flatten(self.top, "", {})
        self.resolve(directions)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def key(bit):
            return bit if bit.startswith("1'b") else binding.get(bit, prefix + bit)

        for cell_type, name, connections in module.cells:
            if cell_type == "$assign":
                for left, right in zip(expression_bits(module, connections["Y"]),
                                       expression_bits(module, connections["A"])):
                    self.union(key(left), key(right))
            elif cell_type in self.modules:
                child = self.modules[cell_type]
                inner = {}
                for port in child.ports:
                    if port not in connections:
                        continue
                    bits = port_bits(child, port)
                    actual = expression_bits(module, connections[port])
                    if len(actual) != len(bits):
                        raise ValueError(f"{self.path}: {prefix}{name}.{port} has {len(actual)} bits for {len(bits)}")
                    for inner_bit, outer_bit in zip(bits, actual):
                        inner[inner_bit] = key(outer_bit)
                self.flatten(child, f"{prefix}{name}/", inner)
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = expression_bits(module, expression)
                    if len(bits) == 1:
                        pins[pin] = key(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = key(bit)
                if pins:
                    self.cells[prefix + name] = [cell_type, pins]
                    self.prefix[prefix + name] = prefix

    def resolve(self, directions):
        index = {}
        self.net_key = []

        def number(key):
            root = self.find(key)
            if root not in index:
                index[root] = len(self.net_key)
                self.net_key.append(root)
            return index[root]

        self.ports = {}
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                self.ports[bit] = (self.top.direction[port], number(bit))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            cell_type, pins = cell
            pin_directions = directions.get(cell_type)
            if pin_directions is None:
                raise ValueError(f"{self.path}: no master {cell_type} in the database")
            resolved = {}
            for pin, key in pins.items():
                net = number(key)
                resolved[pin] = net
                if pin_directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {self.net_key[net]} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            cell[1] = resolved
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("$port", bit)
            else:
                self.loads[net].append(("$port", bit))
        self.constant = {index[key]: key[-1] for key in index if key.startswith("1'b")}


# ----------------------------------------------------------------------
# Cell kinds and functions
# ----------------------------------------------------------------------

def family(cell_type):
    match = re.match(r"^([A-Z][A-Za-z0-9]*?)(x\d+(p\d+)?(f|DC)?)?_ASAP7_75t_(R|L|SL)$", cell_type)
    return match.group(1) if match else cell_type


def kind(cell_type):
    name = family(cell_type)
    if name in ("TIELO", "TIEHI"):
        return "tie"
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    if re.match(r"^(DFF|SDF)", name):
        return "register"
    if re.match(r"^ICG", name):
        return "gate"
    if re.match(r"^(DHL|DLL|ASYNC)", name) or not cell_type.endswith(("_R", "_L", "_SL")):
        return "macro"
    return "logic"


class Expression:
    """A Liberty function compiled to a Python lambda and a Verilog string."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
        self.position = 0
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text}")
        self.inputs = sorted(set(self.names(tree)))
        self.python = eval("lambda v, M: " + self.emit(tree, "python"))
        self.tree = tree

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        factors = [self.parse_not()]
        while self.peek() == "^":
            self.position += 1
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else ("xor", factors)

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            node = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.position += 1
            node = self.parse_or()
            self.position += 1
        else:
            node = ("name", self.tokens[self.position])
            self.position += 1
        while self.peek() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def names(self, node):
        if node[0] == "name":
            return [] if node[1] in ("0", "1") else [node[1]]
        return [name for child in node[1] for name in self.names(child)]

    def emit(self, node, style, rename=None):
        operator = {"or": "|", "and": "&", "xor": "^"}
        if node[0] == "name":
            if node[1] in ("0", "1"):
                if style == "python":
                    return "0" if node[1] == "0" else "M"
                return "1'b" + node[1]
            return f"v['{node[1]}']" if style == "python" else rename[node[1]]
        if node[0] == "not":
            inner = self.emit(node[1][0], style, rename)
            return f"({inner} ^ M)" if style == "python" else f"(~{inner})"
        return "(" + f" {operator[node[0]]} ".join(self.emit(child, style, rename) for child in node[1]) + ")"

    def verilog(self, rename):
        return self.emit(self.tree, "verilog", rename)


def read_functions(cell_types):
    """Output functions of the logic cells in use, from the kit's Liberty."""
    wanted = defaultdict(list)
    for cell_type in cell_types:
        wanted[re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell_type)].append(cell_type)
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    functions = {}
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        if not files:
            raise ValueError(f"no {group} Liberty file in {folder}")
        opener = gzip.open if files[0].suffix == ".gz" else open
        with opener(files[0], "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            stop = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:stop]
            pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M)]
            outputs = {}
            for index, (pin_start, pin) in enumerate(pin_starts):
                pin_stop = pin_starts[index + 1][0] if index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_start:pin_stop]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin] = Expression(function.group(1))
            for cell_type in wanted[name]:
                functions[cell_type] = outputs
    missing = sorted(set(cell_types) - set(functions))
    if missing:
        raise ValueError(f"no Liberty function for {', '.join(missing)}")
    return functions


# ----------------------------------------------------------------------
# Leaves, simulation and structure
# ----------------------------------------------------------------------

class Analysis:
    """Per-net leaf, random simulation word, support and structural key."""

    def __init__(self, netlist, functions, leaf_numbers, shapes):
        self.netlist = netlist
        self.functions = functions
        self.leaf_numbers = leaf_numbers
        self.shapes = shapes
        self.leaf = {}
        self.value = {}
        self.support = {}
        self.shape = {}
        for net in range(len(netlist.net_key)):
            self.evaluate(net)

    def intern(self, shape):
        return self.shapes.setdefault(shape, len(self.shapes))

    def leaf_of(self, net):
        netlist = self.netlist
        if net in netlist.constant:
            return ("const", netlist.constant[net])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("const", "0")
        name, pin = driver
        if name == "$port":
            return ("port", pin)
        cell_type = netlist.cells[name][0]
        cell_kind = kind(cell_type)
        if cell_kind == "tie":
            return ("const", "1" if family(cell_type) == "TIEHI" else "0")
        if cell_kind == "register":
            return ("reg", netlist.register_key[name], pin)
        if cell_kind in ("gate", "macro"):
            return ("pin", name, pin)
        return None

    def evaluate(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            leaf = self.leaf_of(net)
            if leaf is not None:
                stack.pop()
                self.leaf[net] = leaf
                self.shape[net] = self.intern(("leaf",) + leaf)
                if leaf[0] == "const":
                    self.value[net] = MASK if leaf[1] == "1" else 0
                    self.support[net] = 0
                    continue
                seed = hashlib.sha256(repr(leaf).encode()).digest()
                self.value[net] = random.Random(seed).getrandbits(WIDTH)
                number = self.leaf_numbers.setdefault(leaf, len(self.leaf_numbers))
                self.support[net] = 1 << number
                continue
            name, out_pin = netlist.driver[net]
            cell_type, pins = netlist.cells[name]
            inputs = [(pin, pin_net) for pin, pin_net in pins.items() if netlist.driver.get(pin_net) != (name, pin)]
            pending = [pin_net for _, pin_net in inputs if pin_net not in self.value]
            if pending:
                if len(stack) > len(netlist.net_key):
                    raise ValueError(f"{netlist.path}: combinational loop through {name}")
                stack.extend(pending)
                continue
            stack.pop()
            support = 0
            for _, pin_net in inputs:
                support |= self.support[pin_net]
            self.support[net] = support
            if kind(cell_type) == "buffer":
                source = inputs[0][1]
                self.value[net] = self.value[source]
                self.shape[net] = self.shape[source]
                continue
            function = self.functions[cell_type][out_pin]
            self.value[net] = function.python({pin: self.value[pin_net] for pin, pin_net in inputs}, MASK) & MASK
            self.shape[net] = self.intern((family(cell_type), out_pin,
                                           tuple(sorted((pin, self.shape[pin_net]) for pin, pin_net in inputs))))


# ----------------------------------------------------------------------
# Proofs in Yosys
# ----------------------------------------------------------------------

def cone_verilog(analysis, functions, root, prefix, leaf_name, lines):
    """Assigns for the cone of root, each net named prefix_N"""
    netlist = analysis.netlist
    done = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        wire = f"{prefix}_{net}"
        leaf = analysis.leaf.get(net)
        if leaf is not None:
            value = f"1'b{leaf[1]}" if leaf[0] == "const" else leaf_name(leaf)
            lines.append(f"  assign {wire} = {value};")
            continue
        name, out_pin = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        inputs = {pin: pin_net for pin, pin_net in pins.items() if netlist.driver.get(pin_net) != (name, pin)}
        if kind(cell_type) == "buffer":
            source = next(iter(inputs.values()))
            lines.append(f"  assign {wire} = {prefix}_{source};")
            stack.append(source)
            continue
        function = functions[cell_type][out_pin]
        lines.append(f"  assign {wire} = {function.verilog({pin: f'{prefix}_{inputs[pin]}' for pin in function.inputs})};")
        stack.extend(inputs[pin] for pin in function.inputs)


def prove(pairs, base, new, functions, work):
    """Proves each (base net, new net, inverted) pair equal; returns the failures."""
    if not pairs:
        return set()
    work.mkdir(parents=True, exist_ok=True)
    leaf_names = {}

    def leaf_name(leaf):
        if leaf not in leaf_names:
            leaf_names[leaf] = f"leaf_{len(leaf_names)}"
        return leaf_names[leaf]

    modules = []
    order = sorted(pairs)
    for number, (base_net, new_net, inverted) in enumerate(order):
        lines = []
        cone_verilog(base, functions, base_net, "gold", leaf_name, lines)
        cone_verilog(new, functions, new_net, "gate", leaf_name, lines)
        used = sorted({name for name in re.findall(r"\bleaf_\d+\b", "\n".join(lines))})
        wires = sorted(set(re.findall(r"\b(?:gold|gate)_\d+\b", "\n".join(lines))))
        invert = "~" if inverted else ""
        header = [f"module proof_{number} ({', '.join(used + ['equal'])});"]
        header += [f"  input {name};" for name in used]
        header += ["  output equal;"] + [f"  wire {wire};" for wire in wires]
        lines.append(f"  assign equal = gold_{base_net} == {invert}gate_{new_net};")
        modules.append("\n".join(header + lines + ["endmodule"]))

    # Yosys runs side by side
    runs = []
    for part in range(PROOF_JOBS):
        numbers = range(part, len(order), PROOF_JOBS)
        if not numbers:
            continue
        (work / f"proofs_{part}.v").write_text("\n\n".join(modules[number] for number in numbers) + "\n")
        script = [f"read_verilog proofs_{part}.v"]
        for number in numbers:
            script += [f"log PROOF {number}", f"sat -prove equal 1 proof_{number}"]
        (work / f"proofs_{part}.ys").write_text("\n".join(script) + "\n")
        runs.append((part, subprocess.Popen(["yosys", "-q", "-l", f"proofs_{part}.log", "-s", f"proofs_{part}.ys"],
                                            cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)))
    outcome = {}
    for part, run in runs:
        if run.wait() != 0:
            raise RuntimeError(f"yosys proofs failed, log in {work / f'proofs_{part}.log'}")
        current = None
        for line in (work / f"proofs_{part}.log").read_text().splitlines():
            match = re.match(r"^PROOF (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
            elif "SAT proof finished" in line and current is not None:
                outcome[current] = "SUCCESS" in line
    failed = {pair for number, pair in enumerate(order) if not outcome.get(number, False)}
    return failed


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def tcl_word(text):
    text = str(text)
    if text and not re.search(r"[\s{}\[\]\\$\";]", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if not isinstance(item, (list, tuple)) else "{" + tcl_list(item) + "}"
                    for item in items)


def read_masters(path):
    directions = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        master, pin, direction = line.split()
        directions[master][pin] = direction
    return directions


def read_start_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        name, master = line.rsplit(" ", 1)
        cells[name] = master
    return cells


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_$", "", name)


def match_registers(base, new):
    """Register keys shared by both netlists: the base name where one matches.

    Yosys names a register after its inferred type ($_DFF_P_, $_SDFF_PP0_),
    so a register whose reset or enable changed is matched by its name
    without that suffix."""
    for netlist in (base, new):
        netlist.register_key = {name: name for name, cell in netlist.cells.items() if kind(cell[0]) == "register"}
    stripped = defaultdict(list)
    for name in base.register_key:
        stripped[register_key(name)].append(name)
    for name in new.register_key:
        if name in base.register_key:
            continue
        candidates = stripped.get(register_key(name), [])
        if len(candidates) == 1 and candidates[0] not in new.register_key:
            new.register_key[name] = candidates[0]


class Planner:
    def __init__(self, arguments):
        self.work = Path(arguments.work)
        self.report = []
        directions = read_masters(arguments.masters)
        self.start_cells = read_start_cells(arguments.start_cells)
        self.base = Netlist(arguments.base, directions)
        self.new = Netlist(arguments.new, directions)
        logic = {cell[0] for netlist in (self.base, self.new) for cell in netlist.cells.values()
                 if kind(cell[0]) == "logic"}
        self.functions = read_functions(logic)
        match_registers(self.base, self.new)
        leaves, shapes = {}, {}
        self.base_view = Analysis(self.base, self.functions, leaves, shapes)
        self.new_view = Analysis(self.new, self.functions, leaves, shapes)

    def log(self, text):
        self.report.append(text)

    # ------------------------------------------------------------------
    # Start database counterparts
    # ------------------------------------------------------------------

    def start_register(self, key):
        master = self.start_cells.get(db_name(key))
        return master is not None and kind(master) == "register"

    def base_token(self, net):
        """Where the start database carries a base net, or None"""
        leaf = self.base_view.leaf.get(net)
        if leaf is not None:
            if leaf[0] == "reg":
                return ("reg", db_name(leaf[1]), leaf[2]) if self.start_register(leaf[1]) else None
            if leaf[0] == "port":
                return ("port", leaf[1])
            if leaf[0] == "pin":
                return ("pin", db_name(leaf[1]), leaf[2]) if db_name(leaf[1]) in self.start_cells else None
            return None
        name, pin = self.base.driver[net]
        cell_type = self.base.cells[name][0]
        master = self.start_cells.get(db_name(name))
        if kind(cell_type) != "logic" or master is None or family(master) != family(cell_type):
            return None
        return ("pin", db_name(name), pin)

    def index_base(self):
        self.by_value = defaultdict(list)
        self.by_shape = {}
        for net in range(len(self.base.net_key)):
            if self.base_token(net) is None:
                continue
            self.by_value[(self.base_view.value[net], self.base_view.support[net])].append(net)
            self.by_shape.setdefault(self.base_view.shape[net], net)

    # ------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------

    def endpoints(self, netlist):
        """Register data pins, output ports and the inputs of gates and macros"""
        found = {}
        for name, (cell_type, pins) in netlist.cells.items():
            cell_kind = kind(cell_type)
            if cell_kind == "register":
                found[("reg", netlist.register_key[name])] = (name, "D", pins["D"])
            elif cell_kind in ("gate", "macro"):
                for pin, net in pins.items():
                    if netlist.driver.get(net) != (name, pin) and not (cell_kind == "gate" and pin == "CLK"):
                        found[("pin", name, pin)] = (name, pin, net)
        for bit, (direction, net) in netlist.ports.items():
            if direction == "output":
                found[("port", bit)] = ("$port", bit, net)
        return found

    def clock_source(self, netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return ("none",)
            name, pin = driver
            if name == "$port":
                return ("port", pin)
            cell_type, pins = netlist.cells[name]
            if kind(cell_type) == "gate":
                return ("gate", name)
            if kind(cell_type) != "buffer":
                return ("logic", name, pin)
            net = next(pin_net for other, pin_net in pins.items() if other != pin)

    def compare(self):
        self.base_ends = self.endpoints(self.base)
        self.new_ends = self.endpoints(self.new)
        self.changed = {}
        pending = {}
        for key, (name, pin, net) in self.new_ends.items():
            if key not in self.base_ends:
                if key[0] != "reg":
                    raise ValueError(f"{key[0]} {key[1:]} of the patched netlist is not in the base netlist")
                self.changed[key] = "new"
                continue
            base_net = self.base_ends[key][2]
            if self.base_view.value[base_net] != self.new_view.value[net]:
                self.changed[key] = "changed"
            elif self.base_view.shape[base_net] != self.new_view.shape[net]:
                pending[(base_net, net, False)] = key
        failed = prove(set(pending), self.base_view, self.new_view, self.functions, self.work / "endpoints")
        for pair in failed:
            self.changed[pending[pair]] = "changed"
        self.proved_endpoints = len(pending) - len(failed)
        self.removed = sorted(key for key in self.base_ends if key not in self.new_ends)

        # A changed clock is not patched
        for key, (name, _, _) in self.new_ends.items():
            if key[0] == "reg" and key in self.base_ends:
                base_name = self.base_ends[key][0]
                old = self.clock_source(self.base, self.base.cells[base_name][1]["CLK"])
                new = self.clock_source(self.new, self.new.cells[name][1]["CLK"])
                if old != new:
                    raise ValueError(f"register {name} is clocked from {old} in the base netlist, from {new} in the patched one")
        for key, reason in self.changed.items():
            if key[0] == "reg" and reason == "changed" and not self.start_register(key[1]):
                raise ValueError(f"register {key[1]} is not in the start database")
            if key[0] == "pin" and db_name(key[1]) not in self.start_cells:
                raise ValueError(f"cell {key[1]} is not in the start database")

    # ------------------------------------------------------------------
    # Cone copy
    # ------------------------------------------------------------------

    def plan(self):
        self.index_base()
        refused = set()
        for _ in range(PROOF_ROUNDS):
            used = self.build(refused)
            unproved = {pair for pair in used
                        if pair[2] or self.base_view.shape[pair[0]] != self.new_view.shape[pair[1]]}
            failed = prove(unproved, self.base_view, self.new_view, self.functions, self.work / "matches")
            self.proved_matches = len(unproved) - len(failed)
            if not failed:
                return
            refused |= failed
        raise RuntimeError(f"matched nets still fail their proofs after {PROOF_ROUNDS} rounds")

    def match(self, net, refused):
        """A base net equal to a patched one (or to its inverse), or None"""
        base_net = self.by_shape.get(self.new_view.shape[net])
        if base_net is not None:
            return base_net, False
        value, support = self.new_view.value[net], self.new_view.support[net]
        for inverted, word in ((False, value), (True, value ^ MASK)):
            for base_net in self.by_value.get((word, support), []):
                if (base_net, net, inverted) not in refused:
                    return base_net, inverted
        return None, False

    def build(self, refused):
        new = self.new
        self.cells = []
        self.token = {}
        self.net_count = 0
        self.flops = {}
        self.reused = set()
        used = set()
        for key, reason in self.changed.items():
            if reason == "new":
                name = self.new_ends[key][0]
                self.flops[name] = self.new_net()
                self.token[new.cells[name][1]["QN"]] = ("new", self.flops[name])
        for key in sorted(self.changed):
            stack = [self.new_ends[key][2]]
            while stack:
                net = stack[-1]
                if net in self.token:
                    stack.pop()
                    continue
                leaf = self.new_view.leaf.get(net)
                if leaf is not None:
                    stack.pop()
                    if leaf[0] == "reg":
                        if not self.start_register(leaf[1]):
                            raise ValueError(f"register {leaf[1]} is neither in the start database nor new")
                        self.token[net] = ("reg", db_name(leaf[1]), leaf[2])
                    elif leaf[0] == "pin":
                        self.token[net] = ("pin", db_name(leaf[1]), leaf[2])
                    else:
                        self.token[net] = leaf
                    continue
                name, out_pin = new.driver[net]
                cell_type, pins = new.cells[name]
                inputs = [(pin, pin_net) for pin, pin_net in pins.items() if new.driver.get(pin_net) != (name, pin)]
                if kind(cell_type) == "buffer":
                    source = inputs[0][1]
                    if source in self.token:
                        stack.pop()
                        self.token[net] = self.token[source]
                    else:
                        stack.append(source)
                    continue
                base_net, inverted = self.match(net, refused)
                if base_net is not None:
                    stack.pop()
                    used.add((base_net, net, inverted))
                    token = self.base_token(base_net)
                    self.reused.add(token)
                    if inverted:
                        output = ("new", self.new_net())
                        self.cells.append(["INVx1_ASAP7_75t_R", new.prefix[name], [("A", token), ("Y", output)], "-"])
                        token = output
                    self.token[net] = token
                    continue
                pending = [pin_net for _, pin_net in inputs if pin_net not in self.token]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                connections = [(pin, self.token[pin_net]) for pin, pin_net in inputs]
                for pin, pin_net in pins.items():
                    if new.driver.get(pin_net) == (name, pin):
                        self.token[pin_net] = ("new", self.new_net())
                        connections.append((pin, self.token[pin_net]))
                self.cells.append([cell_type, new.prefix[name], connections, name])
        return used

    def new_net(self):
        self.net_count += 1
        return self.net_count

    def full_cones(self):
        """Gates and nets of the changed cones back to registers and ports"""
        gates, nets = set(), set()
        stack = [self.new_ends[key][2] for key in self.changed]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if net in self.new_view.leaf:
                continue
            name, _ = self.new.driver[net]
            cell_type, pins = self.new.cells[name]
            if kind(cell_type) != "buffer":
                gates.add(name)
            stack.extend(pin_net for pin, pin_net in pins.items() if self.new.driver.get(pin_net) != (name, pin))
        return len(gates), len(nets)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def start_name(self, key):
        if key[0] == "reg":
            return db_name(key[1])
        if key[0] == "pin":
            return db_name(key[1])
        return "-"

    def write(self, path):
        new = self.new
        lines = []
        for key in sorted(self.changed):
            if self.changed[key] == "new":
                continue
            name, pin, net = self.new_ends[key]
            target = key[1] if key[0] == "port" else self.start_name(key)
            lines.append(tcl_list(["endpoint", key[0], target, pin, self.token[net]]))
        for number, (cell_type, prefix, connections, source) in enumerate(self.cells, 1):
            lines.append(tcl_list(["cell", number, cell_type, prefix.rstrip("/") or "-",
                                   [item for pin, token in connections for item in (pin, token)], source]))

        registers = [(name, pins) for name, (cell_type, pins) in new.cells.items() if kind(cell_type) == "register"]
        clocks = {name: self.clock_source(new, pins["CLK"]) for name, pins in registers}
        for name, net in sorted(self.flops.items()):
            key = ("reg", new.register_key[name])
            siblings = [other for other, _ in registers
                        if clocks[other] == clocks[name] and self.start_register(new.register_key[other])]
            beside = [other for other in siblings if new.prefix[other] == new.prefix[name]]
            siblings = sorted(db_name(new.register_key[other]) for other in (beside or siblings))
            if not siblings:
                raise ValueError(f"new register {name}: no register of the start database shares its clock {clocks[name]}")
            clock = clocks[name]
            if clock[0] in ("gate", "logic"):
                clock = (clock[0], db_name(clock[1]))
            lines.append(tcl_list(["flop", db_name(name), new.cells[name][0], new.prefix[name].rstrip("/") or "-",
                                   self.token[self.new_ends[key][2]], net, clock[:2], siblings]))
        Path(path).write_text("\n".join(lines) + "\n")

    def summary(self):
        counts = Counter(self.changed.values())
        self.log(f"registers: {sum(1 for key in self.new_ends if key[0] == 'reg')} in the patched netlist, "
                 f"{sum(1 for key in self.base_ends if key[0] == 'reg')} in the base netlist")
        self.log(f"endpoints equal in function, not in structure, proved in Yosys: {self.proved_endpoints}")
        for key in self.removed:
            self.log(f"endpoint of the base netlist missing from the patched one: {' '.join(key)}")
        self.log(f"endpoints to patch: {counts.get('new', 0)} new, {counts.get('changed', 0)} changed")
        for key in sorted(self.changed):
            label = key[1] if key[0] != "pin" else f"{key[1]}/{key[2]}"
            what = {"reg": "register", "port": "port", "pin": "pin"}[key[0]]
            self.log(f"  {what:<9} {self.changed[key]:<8} {db_name(label) if key[0] != 'port' else label}")
        tokens = {token for cell in self.cells for _, token in cell[2]}
        tokens |= {self.token[self.new_ends[key][2]] for key in self.changed}
        existing = {token for token in tokens if token[0] != "new"}
        full_gates, full_nets = self.full_cones()
        self.log(f"cones back to registers and ports: {full_gates} gates, {full_nets} nets")
        self.log(f"nets of the start database reused inside the cones: {len(self.reused)}, "
                 f"{self.proved_matches} of them matched by function and proved in Yosys")
        self.log(f"cone plan: gates {len(self.cells) + len(self.flops)} nets {self.net_count + len(existing)} "
                 f"(logic {len(self.cells)}, registers {len(self.flops)}, "
                 f"new nets {self.net_count}, existing nets {len(existing)})")


def main():
    parser = argparse.ArgumentParser(description="Compare register cones of two netlists and plan the patch.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--start-cells", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    planner = Planner(arguments)
    planner.compare()
    planner.plan()
    planner.write(arguments.plan)
    planner.summary()
    print("\n".join(planner.report))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, RuntimeError) as error:
        print(f"netlist_patch: {error}", file=sys.stderr)
        sys.exit(1)
