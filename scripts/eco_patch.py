#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : functional ECO patch between two gate netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import sys
import threading

AUTO_NAME = re.compile(r"^_\d+_$")
SCAN_ENABLE = "SE"
SCAN_INPUT = "SI"
INVERTER = "INVx1_ASAP7_75t_R"
MULTIPLEXER = "AO22x1_ASAP7_75t_R"
RESUBSTITUTION_CONE = 4000

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
TYPE_GROUP = re.compile(r'type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)


# Boolean function as Python source over bit vectors
class Expression:

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise ValueError(f"bad function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0
        self.names = []
        self.source = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"bad function {text!r}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"(MASK ^ {self.parse_not()})"
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            if token not in self.names:
                self.names.append(token)
            value = "v_" + re.sub(r"\W", "_", token)
        while self.peek() == "'":
            self.take()
            value = f"(MASK ^ {value})"
        return value


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.icg = False
        self.ff = None
        self.buses = {}
        self.compiled = {}

    @property
    def kind(self):
        if self.ff:
            return "register"
        if self.icg:
            return "icg"
        if not self.outputs:
            return "physical"
        if all(pin in self.functions for pin in self.outputs):
            if not self.inputs:
                return "tie"
            return "logic"
        return "macro"

    def compile(self, text):
        if text not in self.compiled:
            expression = Expression(text)
            arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in expression.names)
            code = eval(f"lambda MASK{', ' if arguments else ''}{arguments}: {expression.source}")
            self.compiled[text] = (code, expression.names)
        return self.compiled[text]

    def single_input(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.kind != "logic":
            return None
        code, names = self.compile(self.functions[self.outputs[0]])
        if code(1, 0) == 0 and code(1, 1) == 1:
            return "buffer"
        if code(1, 0) == 1 and code(1, 1) == 0:
            return "inverter"
        return None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in TYPE_GROUP.finditer(text):
            fields = dict(ATTRIBUTE.findall(match.group(2)))
            types[match.group(1)] = (int(fields.get("bit_from", 0)), int(fields.get("bit_to", 0)))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end], types)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit(f"eco_patch: no Liberty function for {', '.join(missing)}")
    return cells


def parse_cell(name, text, types):
    cell = CellType(name)
    stack = []
    pins = []
    pin = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = {"name": argument, "bus": kind == "bus", "attributes": {}}
                pins.append(pin)
            elif kind == "ff" and len(stack) == 2:
                cell.ff = {"variables": [word.strip() for word in argument.split(",")]}
            opened = 1
        else:
            opened = 0
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                if len(stack) == 1 and key == "clock_gating_integrated_cell":
                    cell.icg = True
                elif len(stack) == 2 and stack[-1] in ("pin", "bus") and pin is not None:
                    pin["attributes"].setdefault(key, value)
                elif len(stack) == 2 and stack[-1] == "ff":
                    cell.ff[key] = value
        closes = line.count("}") - (line.count("{") - opened)
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
    for pin in pins:
        attributes = pin["attributes"]
        names = [pin["name"]]
        if pin["bus"]:
            first, last = types[attributes["bus_type"]]
            step = -1 if first > last else 1
            names = [f"{pin['name']}[{bit}]" for bit in range(first, last + step, step)]
            cell.buses[pin["name"]] = names
        for bit in names:
            if attributes.get("direction") == "output":
                cell.outputs.append(bit)
                if "function" in attributes:
                    cell.functions[bit] = attributes["function"]
            elif attributes.get("direction") == "input":
                cell.inputs.append(bit)
                if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                    cell.clock_pins.add(bit)
    if cell.ff:
        cell.clock_pins.add(cell.ff["clocked_on"].strip("!() "))
    return cell


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Instance:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, type_name, pins):
        self.name = name
        self.type = type_name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.ranges = {}
        self.aliases = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        self.tokens = tokens
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                equal = statement.index("=")
                left = self.expand(statement[1:equal])
                right = self.expand(statement[equal + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(statement)
        del self.tokens
        self.resolve_aliases()

    def declare(self, statement):
        kind = statement[0]
        body = statement[1:]
        bits = None
        if body and body[0] == "[":
            close = body.index("]")
            msb, lsb = int(body[1]), int(body[3])
            bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            body = body[close + 1:]
        for token in body:
            if token == ",":
                continue
            name = token[1:] if token.startswith("\\") else token
            if bits is not None:
                self.ranges[name] = bits
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if kind == "input":
                self.inputs.extend(names)
            elif kind == "output":
                self.outputs.extend(names)

    # Bit names, most significant first
    def expand(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), radix)
                result.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1))
                position += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                position = close + 1
                if len(select) == 3:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    result.append(f"{name}[{select[0]}]")
            elif name in self.ranges:
                result.extend(f"{name}[{bit}]" for bit in self.ranges[name])
            else:
                result.append(name)
        return result

    def instance(self, statement):
        type_name = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = statement[position]
        name = name[1:] if name.startswith("\\") else name
        position += 1
        pins = {}
        body = statement[position + 1:-1]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                pins[pin] = self.expand(body[start:index])
            index += 1
        self.instances[name] = Instance(name, type_name, pins)

    def resolve_aliases(self):
        def final(name):
            seen = set()
            while name in self.aliases and name not in seen:
                seen.add(name)
                name = self.aliases[name]
            return name
        self.port_nets = {port: final(port) for port in self.inputs + self.outputs}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                instance.pins[pin] = [final(net) for net in nets]

    # Bus pins and net index
    def bind(self, library):
        self.library = library
        for instance in self.instances.values():
            cell = library[instance.type]
            pins = {}
            for pin, nets in instance.pins.items():
                if pin in cell.buses:
                    if len(nets) != len(cell.buses[pin]):
                        sys.exit(f"eco_patch: {instance.name}/{pin} has {len(nets)} bits")
                    pins.update(zip(cell.buses[pin], nets))
                elif len(nets) == 1:
                    pins[pin] = nets[0]
                elif len(nets) == 0:
                    continue
                else:
                    sys.exit(f"eco_patch: {instance.name}/{pin} has {len(nets)} bits")
            instance.pins = pins
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[self.port_nets[port]] = ("port", port)
        for instance in self.instances.values():
            cell = self.library[instance.type]
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for port in self.outputs:
            self.loads[self.port_nets[port]].append(("port", port))

    def cell(self, name):
        return self.library[self.instances[name].type]


def stem(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Design view of a netlist
# ----------------------------------------------------------------------------

# Registers, cut points and endpoints
class Design:

    def __init__(self, netlist, kept):
        self.netlist = netlist
        library = netlist.library
        self.registers = {}
        self.cuts = set()
        self.kept = set()
        self.logic = []
        for instance in netlist.instances.values():
            kind = library[instance.type].kind
            if kind == "register":
                key = stem(instance.name)
                if key in self.registers:
                    sys.exit(f"eco_patch: two registers {key} in {netlist.path}")
                self.registers[key] = instance.name
            elif kind in ("icg", "macro"):
                self.cuts.add(instance.name)
            elif kind in ("logic", "tie"):
                self.logic.append(instance.name)
                if instance.name in kept:
                    self.kept.add(instance.name)
        self.order_logic()
        self.clock_nets = self.find_clock_nets()
        self.endpoints = self.find_endpoints()

    def order_logic(self):
        netlist = self.netlist
        library = netlist.library
        pending = {}
        users = collections.defaultdict(list)
        logic = set(self.logic)
        for name in self.logic:
            instance = netlist.instances[name]
            cell = library[instance.type]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                source = netlist.driver.get(net)
                if source and source[0] in logic:
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            loop = sorted(name for name, count in pending.items() if count > 0)[:10]
            sys.exit(f"eco_patch: combinational loop in {netlist.path} through {', '.join(loop)}")
        self.logic = order

    # Clock nets, traced back from clock pins
    def find_clock_nets(self):
        netlist = self.netlist
        library = netlist.library
        clocks = set(net for net in netlist.driver if net.startswith("clknet_"))
        work = []
        for instance in netlist.instances.values():
            cell = library[instance.type]
            for pin in cell.clock_pins:
                if pin in instance.pins:
                    work.append(instance.pins[pin])
        while work:
            net = work.pop()
            if net in clocks:
                continue
            clocks.add(net)
            source = netlist.driver.get(net)
            if not source or source[0] == "port":
                continue
            instance = netlist.instances[source[0]]
            cell = library[instance.type]
            if cell.single_input():
                work.append(instance.pins[cell.inputs[0]])
            elif cell.icg:
                for pin in cell.clock_pins:
                    work.append(instance.pins[pin])
        return clocks

    # Endpoint name to instance, pin and sense
    def find_endpoints(self):
        netlist = self.netlist
        library = netlist.library
        endpoints = {}
        for port in netlist.outputs:
            endpoints["port:" + port] = ("port", port, False)
        for key, name in self.registers.items():
            instance = netlist.instances[name]
            cell = library[instance.type]
            ff = cell.ff
            data = [pin for pin in cell.inputs
                    if pin not in cell.clock_pins and pin not in (SCAN_ENABLE, SCAN_INPUT)]
            controls = set()
            for attribute in ("clear", "preset"):
                if attribute in ff:
                    controls.update(Expression(ff[attribute]).names)
            for pin in data:
                if pin in controls:
                    endpoints[f"{key}/{pin}"] = (name, pin, False)
                else:
                    endpoints[f"{key}/{pin}"] = (name, pin, True)
        for name in self.cuts | self.kept:
            instance = netlist.instances[name]
            cell = library[instance.type]
            for pin in cell.inputs:
                if pin not in cell.clock_pins and pin in instance.pins:
                    endpoints[f"{name}/{pin}"] = (name, pin, False)
        return endpoints

    # Register holds inverted data
    def register_polarity(self, name):
        cell = self.netlist.cell(name)
        return cell.ff["variables"][0].endswith("N")


# ----------------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------------

class Simulation:
    def __init__(self, design, vectors, seed, overrides=None):
        self.design = design
        self.overrides = overrides or {}
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.run()

    def source(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        return random.Random(int.from_bytes(digest, "big")).getrandbits(self.vectors)

    def run(self):
        design = self.design
        netlist = design.netlist
        library = netlist.library
        values = self.values
        mask = self.mask
        for port in netlist.inputs:
            values[netlist.port_nets[port]] = self.source("port:" + port)
        for key, name in design.registers.items():
            instance = netlist.instances[name]
            cell = library[instance.type]
            state = self.source("register:" + key)
            variables = cell.ff["variables"]
            if design.register_polarity(name):
                state ^= mask
            states = {variables[0]: state, variables[1]: state ^ mask}
            for pin in cell.outputs:
                if pin in instance.pins:
                    code, names = cell.compile(cell.functions[pin])
                    values[instance.pins[pin]] = code(mask, *(states[name] for name in names))
        for name in design.cuts:
            instance = netlist.instances[name]
            cell = library[instance.type]
            for pin in cell.outputs:
                if pin in instance.pins:
                    values[instance.pins[pin]] = self.source(f"cut:{name}/{pin}")
        for name in design.logic:
            instance = netlist.instances[name]
            cell = library[instance.type]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if name in self.overrides:
                    values[net] = self.source(f"kept:{name}/{pin}")
                    continue
                code, names = cell.compile(cell.functions[pin])
                arguments = []
                for input_pin in names:
                    input_net = instance.pins.get(input_pin)
                    arguments.append(self.value(input_net, f"open:{name}/{input_pin}"))
                values[net] = code(mask, *arguments)

    def value(self, net, key=None):
        if net is None:
            return self.source(key)
        if net not in self.values:
            self.values[net] = self.source("undriven:" + net)
        return self.values[net]

    # Endpoint value as the data held
    def endpoint(self, name):
        design = self.design
        netlist = design.netlist
        where, pin, normalized = design.endpoints[name]
        if where == "port":
            return self.value(netlist.port_nets[pin])
        instance = netlist.instances[where]
        value = self.value(instance.pins.get(pin), f"open:{where}/{pin}")
        if not normalized:
            return value
        cell = netlist.library[instance.type]
        code, names = cell.compile(cell.ff["next_state"])
        arguments = []
        for input_pin in names:
            if input_pin == pin:
                arguments.append(value)
            elif input_pin in (SCAN_ENABLE, SCAN_INPUT):
                arguments.append(0)
            else:
                arguments.append(self.value(instance.pins.get(input_pin), f"open:{where}/{input_pin}"))
        state = code(self.mask, *arguments)
        if design.register_polarity(where):
            state ^= self.mask
        return state


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, old_simulation, new_simulation, options, log):
        self.old = old
        self.new = new
        self.old_simulation = old_simulation
        self.new_simulation = new_simulation
        self.options = options
        self.log = log
        self.mask = old_simulation.mask
        self.cells = []
        self.count = 0
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.realized = {}
        self.reach_new = set()
        self.inverted = {}
        self.new_registers = {}
        self.stops = collections.Counter()
        self.index_old_nets()

    # Reusable old nets, logic before port buffers and ports, then shallowest
    def index_old_nets(self):
        netlist = self.old.netlist
        library = netlist.library
        port_nets = {netlist.port_nets[port] for port in netlist.inputs + netlist.outputs}
        port_buffers = set()
        for name, instance in netlist.instances.items():
            cell = library[instance.type]
            if cell.single_input() == "buffer":
                if instance.pins.get(cell.inputs[0]) in port_nets or instance.pins.get(cell.outputs[0]) in port_nets:
                    port_buffers.add(name)
        self.port_buffers = port_buffers
        output_nets = {netlist.port_nets[port] for port in netlist.outputs}
        depth = {}
        for name in self.old.logic:
            instance = netlist.instances[name]
            level = 0
            for pin in library[instance.type].inputs:
                source = netlist.driver.get(instance.pins.get(pin))
                if source and source[0] in depth:
                    level = max(level, depth[source[0]] + 1)
            depth[name] = level
        self.signatures = {}
        for net, source in netlist.driver.items():
            if net in self.old.clock_nets or net in output_nets:
                continue
            value = self.old_simulation.values.get(net)
            if value is None:
                continue
            if source[0] == "port":
                rank = 3
            elif source[0] in port_buffers:
                rank = 2
            elif all(pin == SCAN_INPUT for _, pin in netlist.loads.get(net, [])):
                rank = 1
            else:
                rank = 0
            key = (rank, depth.get(source[0], 0), net)
            if value not in self.signatures or key < self.signatures[value][0]:
                self.signatures[value] = (key, net)
        self.tie_nets = {}
        for name, instance in netlist.instances.items():
            cell = library[instance.type]
            if cell.kind == "tie":
                for pin in cell.outputs:
                    value = self.old_simulation.values[instance.pins[pin]]
                    self.tie_nets.setdefault(value, instance.pins[pin])

    # A net that is almost constant over the vectors is not matched, because
    # two different rare conditions (wide decodes) look alike there.
    def informative(self, value):
        ones = bin(value).count("1")
        return min(ones, self.old_simulation.vectors - ones) >= self.options.minimum_count

    def lookup(self, value):
        if not self.informative(value):
            return None
        entry = self.signatures.get(value)
        return entry[1] if entry else None

    def add_net(self, value):
        net = f"{self.options.prefix}_net_{len(self.nets)}"
        self.nets.append(net)
        if value is not None and value not in self.signatures:
            self.signatures[value] = ((0, 0, net), net)
        return net

    def add_cell(self, type_name, pins, name=None):
        if name is None:
            name = f"{self.options.prefix}_{self.count}"
            self.count += 1
        self.cells.append((name, type_name, pins))
        return name

    # New registers
    def create_registers(self):
        netlist = self.new.netlist
        for key in sorted(set(self.new.registers) - set(self.old.registers)):
            name = self.new.registers[key]
            instance = netlist.instances[name]
            cell = netlist.library[instance.type]
            pins = {}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    pins[pin] = self.add_net(self.new_simulation.values[net])
                    self.realized[net] = pins[pin]
            self.add_cell(instance.type, pins, name)
            self.new_registers[key] = (name, pins)

    # Cone copy
    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        value = self.new_simulation.values[net]
        netlist = self.new.netlist
        source = netlist.driver.get(net)
        library = netlist.library
        kind = library[netlist.instances[source[0]].type].kind if source and source[0] != "port" else None

        if kind == "tie" or net.startswith("1'b"):
            if value not in self.tie_nets:
                output = self.add_net(None)
                if value:
                    self.add_cell("TIEHIx1_ASAP7_75t_R", {"H": output})
                else:
                    self.add_cell("TIELOx1_ASAP7_75t_R", {"L": output})
                self.tie_nets[value] = output
            self.stops["tie"] += 1
            self.realized[net] = self.tie_nets[value]
            return self.realized[net]
        matched = net not in self.reach_new
        match = self.lookup(value) if matched else None
        if match is not None:
            self.stops["equal"] += 1
            self.realized[net] = match
            return match
        complement = self.lookup(value ^ self.mask) if matched else None
        if complement is not None:
            if complement not in self.inverted:
                output = self.add_net(value)
                self.add_cell(INVERTER, {"A": complement, "Y": output})
                self.inverted[complement] = output
            self.stops["complement"] += 1
            self.realized[net] = self.inverted[complement]
            return self.realized[net]

        if source is None:
            sys.exit(f"eco_patch: new net {net} has no driver")
        if source[0] == "port":
            self.realized[net] = self.old.netlist.port_nets[source[1]]
            return self.realized[net]
        instance = netlist.instances[source[0]]
        if kind == "register":
            key = stem(instance.name)
            if key in self.new_registers:
                self.realized[net] = self.new_registers[key][1][source[1]]
                return self.realized[net]
            old_instance = self.old.netlist.instances[self.old.registers[key]]
            old_net = old_instance.pins.get(source[1])
            if old_net is None or self.old.netlist.cell(old_instance.name).functions.get(source[1]) != library[instance.type].functions.get(source[1]):
                sys.exit(f"eco_patch: cannot reach {net} from register {old_instance.name}")
            self.realized[net] = old_net
            return old_net
        if instance.name in self.new.cuts or instance.name in self.new.kept:
            old_instance = self.old.netlist.instances.get(instance.name)
            if old_instance is None or source[1] not in old_instance.pins:
                sys.exit(f"eco_patch: {instance.name}/{source[1]} is not in the old netlist")
            self.realized[net] = old_instance.pins[source[1]]
            return self.realized[net]

        cell = library[instance.type]
        pins = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                pins[pin] = self.realize(instance.pins[pin])
        for pin in cell.outputs:
            if pin in instance.pins:
                output = instance.pins[pin]
                pins[pin] = self.add_net(self.new_simulation.values[output])
                self.realized[output] = pins[pin]
        self.add_cell(instance.type, pins)
        self.stops["copied"] += 1
        return self.realized[net]

    # Endpoint comparison and rewiring
    def find_changed(self):
        self.changed = []
        old_endpoints = self.old.endpoints
        for name in sorted(self.new.endpoints):
            new_value = self.new_simulation.endpoint(name)
            if name in old_endpoints:
                old_value = self.old_simulation.endpoint(name)
                if old_value == new_value:
                    continue
                if name in self.options.layout_owned:
                    if self.options.layout_owned[name] == new_value:
                        continue
                    sys.exit(f"eco_patch: {name} differs from the old synthesis and changes in the new one")
            elif name.rsplit("/", 1)[0] in self.old.registers or name.rsplit("/", 1)[0] not in self.new.registers:
                sys.exit(f"eco_patch: endpoint {name} is not in the old netlist")
            self.changed.append(name)
        if self.options.new_register_loads:
            for name in sorted(self.reads_new_registers()):
                if name in old_endpoints and name not in self.changed:
                    self.log(f"changed    {name}, which reads a new register")
                    self.changed.append(name)

    # Endpoints whose cone in the new netlist reads a new register. Synthesis
    # keeps a register only for a load that depends on it, but random states
    # may never show that dependence, for instance through a wide OR. The
    # nets of those cones are copied and never matched by their values.
    def reads_new_registers(self):
        new = self.new
        netlist = new.netlist
        library = netlist.library
        reached = set()
        for key, name in new.registers.items():
            if key not in self.old.registers:
                instance = netlist.instances[name]
                reached.update(instance.pins[pin] for pin in library[instance.type].outputs if pin in instance.pins)
        for name in new.logic:
            instance = netlist.instances[name]
            cell = library[instance.type]
            if any(instance.pins.get(pin) in reached for pin in cell.inputs):
                reached.update(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
        self.reach_new = reached
        readers = set()
        for endpoint, (where, pin, normalized) in new.endpoints.items():
            net = netlist.port_nets[pin] if where == "port" else netlist.instances[where].pins.get(pin)
            if net in reached:
                readers.add(endpoint)
        return readers

    # A kept cell whose inputs the change moves becomes a cut in both netlists,
    # so that its fanout (the core reset tree) is not taken as changed.
    def settle_kept(self):
        settled = set()
        for name in self.changed:
            where = self.new.endpoints[name][0]
            if where in self.new.kept and where in self.old.kept:
                settled.add(where)
        self.settled = sorted(settled)
        if not settled:
            return
        self.old_simulation = Simulation(self.old, self.old_simulation.vectors, self.old_simulation.seed, settled)
        self.new_simulation = Simulation(self.new, self.new_simulation.vectors, self.new_simulation.seed, settled)
        self.index_old_nets()
        self.find_changed()

    def rewire_all(self, skip):
        self.cone_sizes = {}
        for name in self.changed:
            before = len(self.cells)
            self.rewire_endpoint(name, skip)
            self.cone_sizes[name] = len(self.cells) - before

    def rewire_endpoint(self, name, skip):
        if name in skip:
            self.log(f"cone of {name} skipped on request")
            return
        where, pin, normalized = self.new.endpoints[name]
        netlist = self.new.netlist
        if where == "port":
            net = netlist.port_nets[pin]
        else:
            net = netlist.instances[where].pins[pin]
        key = name.rsplit("/", 1)[0]
        if key in self.new_registers:
            register, _ = self.new_registers[key]
            self.connections.append((register, pin, self.realize(net)))
            return
        if where != "port" and normalized:
            old_name = self.old.endpoints[name][0]
            if self.old.register_polarity(old_name) != self.new.register_polarity(where):
                sys.exit(f"eco_patch: {name} changes register polarity")
        target = self.resubstitute(name, net) if where != "port" and normalized and net not in self.reach_new else None
        if target is None:
            target = self.realize(net)
        self.rewire(name, target)

    # A register whose new next state is its old one or its own value, chosen
    # by one old net (a reset that now holds instead of clearing), takes a
    # multiplexer in front of its old data input rather than a copied cone.
    def resubstitute(self, name, net):
        netlist = self.old.netlist
        where, pin, _ = self.old.endpoints[name]
        instance = netlist.instances[where]
        old_data = instance.pins.get(pin)
        outputs = [output for output in netlist.library[instance.type].outputs if output in instance.pins]
        if old_data is None or len(outputs) != 1:
            return None
        output_net = instance.pins[outputs[0]]
        output_value = self.old_simulation.values[output_net]
        new_value = self.new_simulation.values[net]
        old_value = self.old_simulation.values[old_data]
        cone, frontier = set(), [old_data]
        while frontier and len(cone) < RESUBSTITUTION_CONE:
            current = frontier.pop()
            if current in cone:
                continue
            cone.add(current)
            source = netlist.driver.get(current)
            if source and source[0] != "port" and source[0] in netlist.instances:
                driver = netlist.instances[source[0]]
                if netlist.library[driver.type].kind in ("logic",):
                    frontier.extend(driver.pins[input_pin] for input_pin in netlist.library[driver.type].inputs
                                    if input_pin in driver.pins)
        for select in sorted(cone):
            select_value = self.old_simulation.values.get(select)
            if select_value is None or not self.informative(select_value):
                continue
            for holds_when_high, output_inverted in itertools.product((True, False), (True, False)):
                high = select_value if holds_when_high else select_value ^ self.mask
                state = output_value ^ self.mask if output_inverted else output_value
                if new_value != (high & state) | (high ^ self.mask) & old_value:
                    continue
                state_net = self.inverted_net(output_net, state) if output_inverted else output_net
                select_net = select if holds_when_high else self.inverted_net(select, high)
                other_net = self.inverted_net(select_net, high ^ self.mask)
                result = self.add_net(new_value)
                self.add_cell(MULTIPLEXER, {"A1": select_net, "A2": state_net, "B1": other_net, "B2": old_data,
                                            "Y": result})
                self.stops["resubstituted"] += 1
                return result
        return None

    def inverted_net(self, net, value):
        if net not in self.inverted:
            output = self.add_net(value)
            self.add_cell(INVERTER, {"A": net, "Y": output})
            self.inverted[net] = output
        return self.inverted[net]

    def rewire(self, name, target):
        netlist = self.old.netlist
        where, pin, _ = self.old.endpoints[name]
        if where == "port":
            port_net = netlist.port_nets[pin]
            source = netlist.driver.get(port_net)
            if not source or source[0] not in self.port_buffers or len(netlist.loads[port_net]) != 1:
                sys.exit(f"eco_patch: output {pin} has no port buffer to take the new logic")
            instance = netlist.instances[source[0]]
            where, pin = instance.name, netlist.library[instance.type].inputs[0]
        current = netlist.instances[where].pins.get(pin)
        if current != target:
            self.reconnections.append((where, pin, current, target))

    # Construction commands
    def construction(self):
        lines = []
        for name, type_name, _ in self.cells:
            lines.append(f"make_instance {{{name}}} {type_name}")
        for net in self.nets:
            lines.append(f"make_net {net}")
        for name, type_name, pins in self.cells:
            for pin, net in sorted(pins.items()):
                lines.append(f"connect_pin {{{net}}} {{{name}/{pin}}}")
        for register, pin, net in self.connections:
            lines.append(f"connect_pin {{{net}}} {{{register}/{pin}}}")
        for where, pin, current, target in self.reconnections:
            if current is not None:
                lines.append(f"disconnect_pin {{{current}}} {{{where}/{pin}}}")
            lines.append(f"connect_pin {{{target}}} {{{where}/{pin}}}")
        return lines

    # Retired registers and dead logic
    def sweep(self, editor):
        netlist = self.old.netlist
        library = netlist.library
        self.retired = sorted(self.old.registers[key] for key in set(self.old.registers) - set(self.new.registers))
        retired = set(self.retired)
        removed = set(retired)
        protected = set(self.port_buffers) | self.old.cuts
        for name, instance in netlist.instances.items():
            cell = library[instance.type]
            if cell.kind != "logic":
                protected.add(name)
            elif any(instance.pins.get(pin) in self.old.clock_nets for pin in cell.outputs):
                protected.add(name)

        # The scan pins of a retired register stay loads, because its chain is bridged later.
        def live(user):
            name, pin = user
            if name == "port" or name not in removed:
                return True
            return name in retired and pin in (SCAN_ENABLE, SCAN_INPUT)

        work = [net for name in self.retired for net in editor.instances[name][1].values()]
        work += [current for _, _, current, _ in self.reconnections if current is not None]
        swept = []
        while work:
            net = work.pop()
            source = editor.driver(net)
            if source is None or source[0] in protected or source[0] in removed or source[0] not in netlist.instances:
                continue
            type_name, pins = editor.instances[source[0]]
            outputs = [pins[pin] for pin in library[type_name].outputs if pin in pins]
            if any(live(user) for output in outputs for user in editor.nets[output] if user[0] != source[0]):
                continue
            removed.add(source[0])
            swept.append(source[0])
            work.extend(pins[pin] for pin in library[type_name].inputs if pin in pins)
        self.swept = sorted(swept)
        lines = [f"delete_instance {{{name}}}" for name in self.swept]
        editor.apply(lines)

        touched = {net for name in self.swept for net in netlist.instances[name].pins.values()}
        touched |= {current for _, _, current, _ in self.reconnections if current is not None}
        port_nets = set(netlist.port_nets.values())
        self.dead_nets = sorted(net for net in touched
                                if net in editor.nets and not editor.nets[net] and net not in port_nets)
        deletions = [f"delete_net {{{net}}}" for net in self.dead_nets]
        editor.apply(deletions)
        return lines + deletions


# ----------------------------------------------------------------------------
# Network edits applied in memory
# ----------------------------------------------------------------------------

class Editor:

    WORD = re.compile(r"\{([^}]*)\}|(\S+)")

    def __init__(self, netlist):
        self.netlist = netlist
        self.library = netlist.library
        self.instances = {name: (instance.type, dict(instance.pins)) for name, instance in netlist.instances.items()}
        self.nets = collections.defaultdict(set)
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                self.nets[net].add((name, pin))
        for port in netlist.inputs + netlist.outputs:
            self.nets[netlist.port_nets[port]].add(("port", port))
        self.original = {net: set(users) for net, users in self.nets.items()}

    def driver(self, net):
        for name, pin in self.nets.get(net, ()):
            if name == "port":
                if pin in self.netlist.inputs:
                    return (name, pin)
            elif pin in self.library[self.instances[name][0]].outputs:
                return (name, pin)
        return None

    def apply(self, lines):
        for line in lines:
            words = [braced if braced else plain for braced, plain in self.WORD.findall(line)]
            command, arguments = words[0], words[1:]
            if command == "make_instance":
                name, type_name = arguments
                if name in self.instances or type_name not in self.library:
                    raise ValueError(line)
                self.instances[name] = (type_name, {})
            elif command == "make_net":
                if arguments[0] in self.nets and self.nets[arguments[0]]:
                    raise ValueError(line)
                self.nets[arguments[0]] = set()
            elif command in ("connect_pin", "disconnect_pin"):
                net, path = arguments
                name, pin = path.rsplit("/", 1)
                if name not in self.instances or net not in self.nets:
                    raise ValueError(line)
                type_name, pins = self.instances[name]
                cell = self.library[type_name]
                if pin not in cell.inputs + cell.outputs:
                    raise ValueError(line)
                if command == "connect_pin":
                    if pin in pins:
                        raise ValueError(line + " (pin already connected)")
                    if pin in cell.outputs and self.driver(net) is not None:
                        raise ValueError(line + " (second driver)")
                    pins[pin] = net
                    self.nets[net].add((name, pin))
                else:
                    if pins.get(pin) != net:
                        raise ValueError(line + " (pin is not on that net)")
                    del pins[pin]
                    self.nets[net].discard((name, pin))
            elif command == "delete_instance":
                name = arguments[0]
                if name not in self.instances:
                    raise ValueError(line)
                for pin, net in self.instances.pop(name)[1].items():
                    self.nets[net].discard((name, pin))
            elif command == "delete_net":
                if self.nets.get(arguments[0]):
                    raise ValueError(line + " (net still connected)")
                self.nets.pop(arguments[0], None)
            else:
                raise ValueError(line)

    # Edited netlist less removed instances
    def netlist_without(self, removed):
        result = Netlist.__new__(Netlist)
        result.path = self.netlist.path + " (patched)"
        result.inputs = list(self.netlist.inputs)
        result.outputs = list(self.netlist.outputs)
        result.port_nets = dict(self.netlist.port_nets)
        result.library = self.library
        result.instances = {name: Instance(name, type_name, dict(pins))
                            for name, (type_name, pins) in self.instances.items() if name not in removed}
        result.index()
        return result

    def changed_nets(self):
        result = {}
        for net in set(self.nets) | set(self.original):
            before = self.original.get(net, set())
            after = self.nets.get(net, set())
            if before != after:
                result[net] = {"removed": sorted(f"{name}/{pin}" for name, pin in before - after),
                               "added": sorted(f"{name}/{pin}" for name, pin in after - before)}
        return result


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Clock port and gate of a register
def clock_domain(netlist, name):
    instance = netlist.instances[name]
    cell = netlist.library[instance.type]
    net = instance.pins.get(next(iter(cell.clock_pins)))
    gate = None
    for _ in range(1000):
        source = netlist.driver.get(net)
        if source is None:
            return None, gate
        if source[0] == "port":
            return source[1], gate
        driver = netlist.instances[source[0]]
        driver_cell = netlist.library[driver.type]
        if driver_cell.icg:
            gate = gate or driver.name
            net = driver.pins[next(iter(driver_cell.clock_pins))]
        elif driver_cell.single_input():
            net = driver.pins[driver_cell.inputs[0]]
        else:
            return None, gate
    return None, gate


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from an old and a new gate netlist.")
    parser.add_argument("--old", required=True, help="netlist of the old layout")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the old release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="folder of the patch")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--new-register-loads", action="store_true",
                        help="take every endpoint that reads a new register as changed")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--check-vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum-count", type=int, default=4,
                        help="fewest ones or zeros a signature needs to be matched")
    parser.add_argument("--skip-cone", action="append", default=[],
                        help="leave out the cone of this endpoint (test of the check)")
    options = parser.parse_args()

    os.makedirs(options.output, exist_ok=True)
    log_lines = []

    def log(text=""):
        print(text, flush=True)
        log_lines.append(text)

    def finish(code):
        with open(os.path.join(options.output, "patch.log"), "w") as handle:
            handle.write("\n".join(log_lines) + "\n")
        sys.exit(code)

    # Netlists and cell functions
    netlists = {label: Netlist(path) for label, path in
                (("old", options.old), ("old_synth", options.old_synth), ("new", options.new))}
    wanted = {instance.type for netlist in netlists.values() for instance in netlist.instances.values()}
    wanted |= {INVERTER, "TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"}
    library = read_liberty(options.liberty, wanted)
    for netlist in netlists.values():
        netlist.bind(library)
    old, old_synth, new = netlists["old"], netlists["old_synth"], netlists["new"]
    log(f"old        {options.old}: {len(old.instances)} cells")
    log(f"old synth  {options.old_synth}: {len(old_synth.instances)} cells")
    log(f"new        {options.new}: {len(new.instances)} cells")

    # Cells that keep an RTL name
    def named(netlist):
        return {name for name, instance in netlist.instances.items()
                if not AUTO_NAME.match(name) and library[instance.type].kind == "logic"}
    kept = named(new) & named(old) & named(old_synth)
    for name in sorted(kept):
        functions = [library[netlist.instances[name].type].functions for netlist in (old, new)]
        if {pin: text.replace(" ", "") for pin, text in functions[0].items()} != \
           {pin: text.replace(" ", "") for pin, text in functions[1].items()}:
            log(f"error: kept cell {name} has another function in the new netlist")
            finish(1)
    designs = {label: Design(netlist, kept) for label, netlist in netlists.items()}
    log(f"kept cells {len(kept)}: {', '.join(sorted(kept))}")

    # Signatures
    simulations = {label: Simulation(design, options.vectors, options.seed) for label, design in designs.items()}
    old_design, new_design = designs["old"], designs["new"]
    log(f"vectors    {options.vectors}, seed {options.seed}")

    # Endpoints the layout changed (scan outputs)
    layout_owned = {}
    for name in sorted(old_design.endpoints):
        if name in designs["old_synth"].endpoints:
            before = simulations["old_synth"].endpoint(name)
            if simulations["old"].endpoint(name) != before:
                layout_owned[name] = before
    options.layout_owned = layout_owned
    log(f"layout-owned endpoints {len(layout_owned)}: {', '.join(sorted(layout_owned))}")
    registers = {label: set(design.registers) for label, design in designs.items()}
    if registers["old"] != registers["old_synth"]:
        log("error: the old layout and its synthesis have different registers")
        finish(1)

    # Patch
    patch = Patch(old_design, new_design, simulations["old"], simulations["new"], options, log)
    patch.find_changed()
    patch.settle_kept()
    patch.create_registers()
    patch.rewire_all(set(options.skip_cone))
    lines = patch.construction()
    editor = Editor(old)
    editor.apply(lines)
    lines += patch.sweep(editor)

    # Check of the patched netlist
    log("")
    log(f"check      {options.check_vectors} vectors, seed {options.seed + 1}")
    check_seed = options.seed + 1
    patched = editor.netlist_without(set(patch.retired))
    patched_design = Design(patched, kept)
    check_designs = {"patched": patched_design, "new": new_design,
                     "old": old_design, "old_synth": designs["old_synth"]}
    check = {label: Simulation(design, options.check_vectors, check_seed) for label, design in check_designs.items()}
    failures = []
    for name in sorted(set(new_design.endpoints) | set(patched_design.endpoints)):
        if name not in patched_design.endpoints:
            failures.append(f"{name} missing from the patched netlist")
            continue
        if name not in new_design.endpoints:
            failures.append(f"{name} not in the new netlist")
            continue
        if name in layout_owned:
            if check["new"].endpoint(name) != check["old_synth"].endpoint(name):
                failures.append(f"{name} (layout-owned) changes in the new netlist")
            continue
        value = check["patched"].endpoint(name)
        if value != check["new"].endpoint(name):
            failures.append(f"{name} differs")
    if set(patched_design.registers) != set(new_design.registers):
        failures.append("register sets differ")
    retired_outputs = {net for name in patch.retired
                       for pin, net in old.instances[name].pins.items() if pin in old.cell(name).outputs}
    scan_buffers = {old.driver[old.port_nets[name[5:]]][0] for name in layout_owned
                    if name.startswith("port:") and old.port_nets[name[5:]] in old.driver}
    for net in sorted(retired_outputs):
        for name, pin in patched.loads.get(net, []):
            if pin not in (SCAN_ENABLE, SCAN_INPUT) and name not in scan_buffers:
                failures.append(f"retired register output {net} still drives {name}/{pin}")
    compared = len(set(new_design.endpoints) | set(patched_design.endpoints)) - len(layout_owned)
    if layout_owned:
        log(f"check      {len(layout_owned)} layout-owned endpoints not compared, "
            f"each equal in the old and new synthesis")
    if failures:
        log(f"check      FAILED, {len(failures)} of {compared} endpoints")
        for failure in failures:
            log(f"  {failure}")
    else:
        log(f"check      passed, {compared} endpoints equal")

    # Figures
    added = collections.Counter()
    for name, type_name, _ in patch.cells:
        added[library[type_name].kind if library[type_name].kind != "logic" else type_name.split("_")[0]] += 1
    removed = collections.Counter()
    for name in patch.retired:
        removed["register"] += 1
    for name in patch.swept:
        removed[old.instances[name].type.split("_")[0]] += 1
    new_registers = []
    for key, (name, pins) in sorted(patch.new_registers.items()):
        clock, gate = clock_domain(new, name)
        if clock is None:
            failures.append(f"{name} has no clock port")
        new_registers.append({"name": name, "cell": new.instances[name].type,
                              "clock": clock, "icg": gate,
                              "icg_in_old": bool(gate and gate in old.instances),
                              "output_net": next(iter(pins.values()), None)})
    # Registers that keep their stem but take another synthesis suffix, such
    # as one that lost its reset, are renamed so that they match by name.
    renamed = [{"old": old_design.registers[key], "new": new_design.registers[key]}
               for key in sorted(set(old_design.registers) & set(new_design.registers))
               if old_design.registers[key] != new_design.registers[key]]

    summary = {
        "old": options.old, "old_synth": options.old_synth, "new": options.new,
        "vectors": options.vectors, "check_vectors": options.check_vectors, "seed": options.seed,
        "added": {"total": len(patch.cells), "by_kind": dict(sorted(added.items()))},
        "removed": {"total": len(patch.retired) + len(patch.swept), "retired_registers": len(patch.retired),
                    "swept_cells": len(patch.swept), "by_kind": dict(sorted(removed.items()))},
        "new_nets": len(patch.nets),
        "deleted_nets": patch.dead_nets,
        "new_registers": new_registers,
        "retired_registers": patch.retired,
        "renamed_registers": renamed,
        "changed_endpoints": patch.changed,
        "skipped_cones": sorted(options.skip_cone),
        "layout_owned_endpoints": sorted(layout_owned),
        "swept_cells": patch.swept,
        "cone_stops": dict(patch.stops),
        "changed_nets": dict(sorted(editor.changed_nets().items())),
        "check": {"result": "failed" if failures else "passed", "endpoints": compared, "failures": failures},
    }

    log("")
    log(f"added      {len(patch.cells)} cells, {len(patch.nets)} nets")
    for kind, count in sorted(added.items()):
        log(f"  {kind:<24} {count:>5}")
    log(f"removed    {summary['removed']['total']} cells ({len(patch.retired)} retired registers, "
        f"{len(patch.swept)} swept), {len(patch.dead_nets)} nets")
    for kind, count in sorted(removed.items()):
        log(f"  {kind:<24} {count:>5}")
    log(f"cone stops {', '.join(f'{kind} {count}' for kind, count in sorted(patch.stops.items()))}")
    log(f"changed endpoints {len(patch.changed)}")
    log(f"renamed registers {len(renamed)}")
    for name in patch.changed:
        log(f"  {name:<44} {patch.cone_sizes.get(name, 0):>4} cells")
    log(f"new registers {len(new_registers)}")
    for register in new_registers:
        log(f"  {register['name']:<44} {register['cell']:<22} {register['clock'] or '-':<5} {register['icg'] or ''}")
    log(f"retired registers {len(patch.retired)}")
    for name in patch.retired:
        log(f"  {name}")
    log(f"changed nets {len(summary['changed_nets'])}")

    with open(os.path.join(options.output, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    if failures:
        if os.path.exists(os.path.join(options.output, "edits.tcl")):
            os.remove(os.path.join(options.output, "edits.tcl"))
        log("no edits written")
        finish(1)
    with open(os.path.join(options.output, "edits.tcl"), "w") as handle:
        handle.write("# " + "-" * 76 + "\n")
        handle.write(f"# edits.tcl : {options.prefix} functional patch of the old netlist\n")
        handle.write("# " + "-" * 76 + "\n\n")
        handle.write("\n".join(lines) + "\n")
    log(f"wrote      {os.path.join(options.output, 'edits.tcl')} ({len(lines)} commands)")
    finish(0)


# Deep cones recurse far, so main runs on a thread with a large stack.
def run():
    status = [1]

    def target():
        try:
            main()
            status[0] = 0
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
                status[0] = 1
            else:
                status[0] = stop.code or 0

    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(200000)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    sys.exit(status[0])


if __name__ == "__main__":
    run()
