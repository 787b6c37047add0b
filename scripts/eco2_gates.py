#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_gates.py : table of the release 1.2 clock gates
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Design, Editor, Netlist, Simulation, read_liberty, stem  # noqa: E402

PREFIX = "eco2"
INVERTER = "INVx1_ASAP7_75t_R"
OR_CELL = "OR2x2_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
ENABLE = "ENA"
TEST_ENABLE = "SE"
CLOCK = "CLK"
GATED = "GCLK"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def load(old_path, new_path, liberty):
    netlists = {"old": Netlist(old_path), "new": Netlist(new_path)}
    wanted = {instance.type for netlist in netlists.values() for instance in netlist.instances.values()}
    wanted |= {INVERTER, OR_CELL, TIE_HIGH, TIE_LOW}
    library = read_liberty(liberty, wanted)
    for netlist in netlists.values():
        netlist.bind(library)
    return netlists["old"], netlists["new"], library


# Cells that keep their RTL name in both netlists (the reset bypass)
def kept_cells(old, new, library):
    def named(netlist):
        return {name for name, instance in netlist.instances.items()
                if not name.startswith("_") and library[instance.type].kind == "logic"}
    kept = set()
    for name in named(old) & named(new):
        functions = [{pin: text.replace(" ", "") for pin, text in library[netlist.instances[name].type].functions.items()}
                     for netlist in (old, new)]
        if functions[0] == functions[1]:
            kept.add(name)
    return kept


def gates_of(netlist):
    return sorted(name for name, instance in netlist.instances.items() if netlist.library[instance.type].icg)


# Register and macro clock pins below a net, through repeaters
def clock_pins_below(netlist, net, depth=12):
    pins = []
    for name, pin in netlist.loads.get(net, []):
        if name == "port":
            continue
        cell = netlist.cell(name)
        if cell.single_input() == "buffer" and depth > 0:
            pins += clock_pins_below(netlist, netlist.instances[name].pins[cell.outputs[0]], depth - 1)
        elif pin in cell.clock_pins:
            pins.append((name, pin))
    return pins


# ----------------------------------------------------------------------------
# Cone functions
# ----------------------------------------------------------------------------

# Support and values of a net in terms of the simulation's sources (ports,
# register states and macro outputs), so that a match found on random vectors
# can be proven on every assignment of a small support.
class Cones:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self.supports = {}

    def source(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return "tie", None
        driver = netlist.driver.get(net)
        if driver is None:
            return "key", "undriven:" + net
        if driver[0] == "port":
            return "key", "port:" + driver[1]
        name, pin = driver
        kind = netlist.cell(name).kind
        if kind == "register":
            return "register", name
        if name in self.design.cuts:
            return "key", f"cut:{name}/{pin}"
        return "logic", name

    def inputs(self, name):
        instance = self.netlist.instances[name]
        cell = self.netlist.cell(name)
        return [(pin, instance.pins.get(pin)) for pin in cell.inputs]

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        kind, what = self.source(net)
        if kind == "tie":
            found = frozenset()
        elif kind == "key":
            found = frozenset([what])
        elif kind == "register":
            found = frozenset(["register:" + stem(what)])
        else:
            found = frozenset()
            for pin, input_net in self.inputs(what):
                if input_net is None:
                    found |= {f"open:{what}/{pin}"}
                else:
                    found |= self.support(input_net)
        self.supports[net] = found
        return found

    def evaluate(self, net, sources, mask, memo):
        if net in memo:
            return memo[net]
        kind, what = self.source(net)
        if kind == "tie":
            value = mask if net == "1'b1" else 0
        elif kind == "key":
            value = sources[what]
        elif kind == "register":
            cell = self.netlist.cell(what)
            state = sources["register:" + stem(what)]
            if self.design.register_polarity(what):
                state ^= mask
            variables = cell.ff["variables"]
            states = {variables[0]: state, variables[1]: state ^ mask}
            pin = self.netlist.driver[net][1]
            code, names = cell.compile(cell.functions[pin])
            value = code(mask, *(states[name] for name in names))
        else:
            cell = self.netlist.cell(what)
            instance = self.netlist.instances[what]
            code, names = cell.compile(cell.functions[self.netlist.driver[net][1]])
            arguments = []
            for pin in names:
                input_net = instance.pins.get(pin)
                if input_net is None:
                    arguments.append(sources[f"open:{what}/{pin}"])
                else:
                    arguments.append(self.evaluate(input_net, sources, mask, memo))
            value = code(mask, *arguments)
        memo[net] = value
        return value


# Every assignment of the keys, one bit per assignment
def exhaustive(keys):
    count = 1 << len(keys)
    mask = (1 << count) - 1
    sources = {}
    for index, key in enumerate(sorted(keys)):
        period = 1 << index
        block = ((1 << period) - 1) << period
        width = 2 * period
        while width < count:
            block |= block << width
            width *= 2
        sources[key] = block & mask
    return sources, mask


# ----------------------------------------------------------------------------
# Anchors in the 1.1.1 netlist
# ----------------------------------------------------------------------------

# Nets that the cones may start from: ports, register and macro outputs,
# outputs of kept cells, data nets of registers and macros whose next state
# or input is the same in both netlists, and enables of unchanged gates.
# Each anchor also counts through the buffers and inverters that it drives,
# and a data net is taken from above its hold buffers.
class Anchors:
    def __init__(self, old, new, old_design, new_design, old_simulation, new_simulation, kept, unchanged_gates,
                 reset, options):
        self.old = old
        self.values = old_simulation.values
        self.mask = old_simulation.mask
        self.reset_old, self.reset_new = reset
        self.live = self.mask ^ new_simulation.values[self.reset_new]
        self.minimum = options.minimum_count
        self.support_limit = options.support_limit
        self.clock_nets = old_design.clock_nets
        self.old_cones = Cones(old_design)
        self.new_cones = Cones(new_design)
        self.kinds = collections.Counter()
        self.proofs = collections.Counter()
        nets = []
        for port in old.inputs:
            nets.append((self.below_port_buffer(old.port_nets[port]), "port"))
        for key, name in sorted(old_design.registers.items()):
            if key in new_design.registers:
                instance = old.instances[name]
                for pin in old.cell(name).outputs:
                    if pin in instance.pins:
                        nets.append((instance.pins[pin], "register"))
        for name in sorted(old_design.cuts | kept):
            instance = old.instances[name]
            cell = old.cell(name)
            if cell.icg:
                continue
            for pin in cell.outputs:
                if pin in instance.pins:
                    nets.append((instance.pins[pin], "macro" if name in old_design.cuts else "kept"))
        for endpoint in sorted(old_design.endpoints):
            where, pin, _ = old_design.endpoints[endpoint]
            if where == "port" or endpoint not in new_design.endpoints:
                continue
            cell = old.cell(where)
            if cell.kind == "register" and pin != "D" or cell.kind == "icg" and (pin != ENABLE or where not in unchanged_gates):
                continue
            if cell.kind not in ("register", "icg", "macro"):
                continue
            if old_simulation.endpoint(endpoint) != new_simulation.endpoint(endpoint):
                continue
            net = old.instances[where].pins.get(pin)
            if net is not None:
                kind = {"register": "data", "icg": "enable", "macro": "macro input"}[cell.kind]
                nets.append((self.above_buffers(net), kind))

        self.exact = collections.defaultdict(list)
        self.masked = collections.defaultdict(list)
        self.kind_of = {}
        copies = []
        for net, kind in nets:
            if self.add(net, kind):
                copies.append(net)
        for net in copies:
            for copy_net in self.copies(net, 3):
                self.add(copy_net, self.kind_of[net])

    # Every input port drives a buffer alone, and a cone starts below it, so
    # that no new logic meets the port
    def below_port_buffer(self, net):
        loads = [(name, pin) for name, pin in self.old.loads.get(net, []) if name != "port"]
        if len(loads) == 1:
            name = loads[0][0]
            cell = self.old.cell(name)
            if cell.single_input() == "buffer":
                output = self.old.instances[name].pins.get(cell.outputs[0])
                if output is not None:
                    return output
        return net

    def above_buffers(self, net):
        while True:
            source = self.old.driver.get(net)
            if not source or source[0] == "port":
                return net
            cell = self.old.cell(source[0])
            if cell.single_input() != "buffer":
                return net
            net = self.old.instances[source[0]].pins[cell.inputs[0]]

    def copies(self, net, depth):
        found = []
        for name, pin in self.old.loads.get(net, []):
            if name == "port" or name.startswith("hold"):
                continue
            cell = self.old.cell(name)
            if cell.single_input() is None:
                continue
            output = self.old.instances[name].pins.get(cell.outputs[0])
            if output is None or output in self.clock_nets:
                continue
            found.append(output)
            if depth > 1:
                found += self.copies(output, depth - 1)
        return found

    def add(self, net, kind):
        if net in self.clock_nets or net not in self.values or net in self.kind_of:
            return False
        value = self.values[net]
        if value in (0, self.mask):
            return False
        self.kind_of[net] = kind
        self.exact[value].append(net)
        self.masked[value & self.live].append(net)
        self.kinds[kind] += 1
        return True

    def informative(self, value, within):
        ones = bin(value & within).count("1")
        return min(ones, bin(within).count("1") - ones) >= self.minimum

    # An old net of the same value as the new net, or of its complement, in
    # every state or only while the reset is low. The vectors propose it and
    # the supports must agree. A support of at most support_limit sources is
    # proven on every assignment, and a larger one needs an informative value.
    def find(self, new_net, value, inverted, live):
        target = value ^ self.mask if inverted else value
        if live:
            candidates = self.masked.get(target & self.live, [])
            within = self.live
        else:
            candidates = self.exact.get(target, [])
            within = self.mask
        if not candidates:
            return None
        support = self.new_cones.support(new_net)
        if live:
            support = support | self.new_cones.support(self.reset_new)
        for net in candidates[:64]:
            old_support = self.old_cones.support(net)
            if live:
                old_support = old_support | self.new_cones.support(self.reset_new)
            if old_support != support:
                continue
            if len(support) <= self.support_limit:
                if self.proven(new_net, net, support, inverted, live):
                    self.proofs["proven"] += 1
                    return net
            elif self.informative(value, within):
                self.proofs["sampled"] += 1
                return net
        return None

    def proven(self, new_net, old_net, support, inverted, live):
        sources, mask = exhaustive(support)
        new_value = self.new_cones.evaluate(new_net, sources, mask, {})
        old_value = self.old_cones.evaluate(old_net, sources, mask, {})
        if inverted:
            old_value ^= mask
        within = mask
        if live:
            within ^= self.new_cones.evaluate(self.reset_new, sources, mask, {})
        return (new_value ^ old_value) & within == 0


# ----------------------------------------------------------------------------
# Enable cones
# ----------------------------------------------------------------------------

# A cone is copied from the 1.2 netlist, cell by cell, until it meets a net
# whose value an anchor carries. In a gate that opens for the reset, a net
# need only agree with its anchor while the reset is low, and the copy is
# then ORed with the reset.
class Builder:
    def __init__(self, old, new, registers, new_simulation, anchors, kept):
        self.old = old
        self.new = new
        self.registers = registers
        self.values = new_simulation.values
        self.mask = new_simulation.mask
        self.anchors = anchors
        self.kept = kept
        self.cells = []
        self.nets = []
        self.realized = {}
        self.inverted = {}
        self.ties = {}
        self.stops = collections.Counter()

    # Copy to try a cone on, sharing the netlists
    def fork(self):
        other = Builder.__new__(Builder)
        other.__dict__.update(self.__dict__)
        other.cells = [list(cell) for cell in self.cells]
        other.nets = list(self.nets)
        for field in ("realized", "inverted", "ties", "stops"):
            setattr(other, field, type(getattr(self, field))(getattr(self, field)))
        return other

    def add_net(self):
        net = f"{PREFIX}_net_{len(self.nets)}"
        self.nets.append(net)
        return net

    def add_cell(self, master, pins):
        name = f"{PREFIX}_{len(self.cells)}"
        self.cells.append([name, master, pins])
        return name

    def inverter(self, net):
        if net not in self.inverted:
            output = self.add_net()
            self.add_cell(INVERTER, {"A": net, "Y": output})
            self.inverted[net] = output
        return self.inverted[net]

    def realize(self, net, live):
        key = (net, live)
        if key not in self.realized:
            self.realized[key] = self.build(net, live)
        return self.realized[key]

    def build(self, net, live):
        anchors = self.anchors
        if net.startswith("1'b"):
            return self.tie(net == "1'b1"), True
        value = self.values.get(net)
        for inverted, masked in ((False, False), (True, False), (False, True), (True, True)):
            if masked and not live:
                continue
            match = anchors.find(net, value, inverted, masked)
            if match is not None:
                label = ("inverted " if inverted else "") + ("live " if masked else "") + anchors.kind_of[match]
                self.stops[label] += 1
                return (self.inverter(match) if inverted else match), not masked

        source = self.new.driver.get(net)
        if source is None:
            raise Failure(f"net {net} of the 1.2 netlist has no driver")
        if source[0] == "port":
            if source[1] not in self.old.port_nets:
                raise Failure(f"port {source[1]} is not in the 1.1.1 netlist")
            self.stops["port"] += 1
            return anchors.below_port_buffer(self.old.port_nets[source[1]]), True
        name, pin = source
        cell = self.new.cell(name)
        if cell.kind == "tie":
            return self.tie(self.values[net] == self.mask), True
        if cell.kind == "register":
            old_name = self.registers.get(stem(name))
            if old_name is None or pin not in self.old.instances[old_name].pins:
                raise Failure(f"register {name} of a cone is not in the 1.1.1 netlist")
            self.stops["register"] += 1
            return self.old.instances[old_name].pins[pin], True
        if cell.kind in ("macro", "icg") or name in self.kept:
            if name not in self.old.instances or pin not in self.old.instances[name].pins:
                raise Failure(f"{name}/{pin} of a cone is not in the 1.1.1 netlist")
            self.stops["kept"] += 1
            return self.old.instances[name].pins[pin], True
        if cell.single_input() == "buffer":
            return self.realize(self.new.instances[name].pins[cell.inputs[0]], live)

        instance = self.new.instances[name]
        pins = {}
        exact = True
        for input_pin in cell.inputs:
            if input_pin in instance.pins:
                pins[input_pin], input_exact = self.realize(instance.pins[input_pin], live)
                exact = exact and input_exact
        output = self.add_net()
        pins[pin] = output
        self.add_cell(instance.type, pins)
        self.stops["copied"] += 1
        return output, exact

    def tie(self, high):
        if high not in self.ties:
            output = self.add_net()
            self.add_cell(TIE_HIGH if high else TIE_LOW, {"H" if high else "L": output})
            self.ties[high] = output
        return self.ties[high]


# The smaller of the two cones, exact or beside the reset
def enable_cone(builder, enable_net, reset_net, opens_for_reset):
    trials = []
    for live in ([False, True] if opens_for_reset else [False]):
        trial = builder.fork()
        net, exact = trial.realize(enable_net, live)
        if not exact:
            output = trial.add_net()
            trial.add_cell(OR_CELL, {"A": net, "B": reset_net, "Y": output})
            net = output
        trials.append((len(trial.cells), live, trial, net))
    trials.sort(key=lambda trial: trial[:2])
    count, live, trial, net = trials[0]
    return trial, net, count - len(builder.cells), live


# ----------------------------------------------------------------------------
# Dead logic behind a changed enable
# ----------------------------------------------------------------------------

def sweep(editor, old, old_design, kept, nets):
    protected = old_design.cuts | kept
    removed = set()
    work = list(nets)
    while work:
        net = work.pop()
        source = editor.driver(net)
        if source is None or source[0] == "port" or source[0] in protected or source[0] in removed:
            continue
        name = source[0]
        type_name, pins = editor.instances[name]
        cell = old.library[type_name]
        if cell.kind != "logic" or net in old_design.clock_nets:
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(user[0] != name for output in outputs for user in editor.nets[output]):
            continue
        removed.add(name)
        work.extend(pins[pin] for pin in cell.inputs if pin in pins)
    lines = [f"delete_instance {{{name}}}" for name in sorted(removed)]
    editor.apply(lines)
    dead = sorted(net for net in nets if net in editor.nets and not editor.nets[net])
    dead += sorted({net for name in removed for net in old.instances[name].pins.values()
                    if net in editor.nets and not editor.nets[net] and net not in dead})
    editor.apply([f"delete_net {{{net}}}" for net in dead])
    return sorted(removed), dead


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def build_table(options):
    old, new, library = load(options.old, options.new, options.liberty)
    kept = kept_cells(old, new, library)
    old_design = Design(old, kept)
    new_design = Design(new, kept)
    old_simulation = Simulation(old_design, options.vectors, options.seed)
    new_simulation = Simulation(new_design, options.vectors, options.seed)
    mask = old_simulation.mask

    reset_name, reset_pin = options.reset.rsplit("/", 1)
    if reset_name not in kept or reset_pin not in old.instances[reset_name].pins:
        raise Failure(f"reset source {options.reset} is no kept cell of both netlists")
    reset_old = old.instances[reset_name].pins[reset_pin]
    reset_value = new_simulation.values[new.instances[reset_name].pins[reset_pin]]

    old_gates = set(gates_of(old))
    new_gates = gates_of(new)
    retired = sorted(old_gates - set(new_gates))
    if retired:
        raise Failure(f"gates of 1.1.1 missing from 1.2: {' '.join(retired)}")

    changed = []
    unchanged = []
    for name in new_gates:
        if name not in old_gates:
            changed.append(name)
            continue
        values = [simulation.values.get(netlist.instances[name].pins.get(ENABLE))
                  for netlist, simulation in ((old, old_simulation), (new, new_simulation))]
        (changed if values[0] != values[1] else unchanged).append(name)
    if not changed:
        raise Failure("the 1.2 netlist has no new or changed clock gate")

    anchors = Anchors(old, new, old_design, new_design, old_simulation, new_simulation, kept, unchanged,
                      (reset_old, new.instances[reset_name].pins[reset_pin]), options)
    builder = Builder(old, new, old_design.registers, new_simulation, anchors, kept)

    gates = []
    errors = []
    moved = {}
    for name in changed:
        try:
            gates.append(gate_entry(old, new, old_design, new_design, new_simulation, builder, anchors, name,
                                    name not in old_gates, reset_old, reset_value, moved))
            builder = gates[-1].pop("builder")
        except Failure as error:
            errors.append(f"gate {name}: {error}")
    if errors:
        raise Failure("\n".join(errors))

    # Patched netlist in memory
    editor = Editor(old)
    lines = [f"make_instance {{{cell[0]}}} {cell[1]}" for cell in builder.cells]
    lines += [f"make_net {net}" for net in builder.nets]
    for cell_name, _, pins in builder.cells:
        lines += [f"connect_pin {{{net}}} {{{cell_name}/{pin}}}" for pin, net in sorted(pins.items())]
    released = []
    for gate in gates:
        name = gate["name"]
        if gate["kind"] == "new":
            lines.append(f"make_instance {{{name}}} {gate['cell']}")
            lines.append(f"make_net {{{name}_clock}}")
            lines.append(f"connect_pin {{{gate['clock_net']}}} {{{name}/{CLOCK}}}")
            lines.append(f"connect_pin {{{name}_clock}} {{{name}/{GATED}}}")
            lines.append(f"connect_pin {{{gate['test_enable']}}} {{{name}/{TEST_ENABLE}}}")
            for sink in gate["sinks"]:
                instance, pin = sink.rsplit("/", 1)
                current = old.instances[instance].pins[pin]
                lines.append(f"disconnect_pin {{{current}}} {{{sink}}}")
                lines.append(f"connect_pin {{{name}_clock}} {{{sink}}}")
        else:
            current = old.instances[name].pins[ENABLE]
            lines.append(f"disconnect_pin {{{current}}} {{{name}/{ENABLE}}}")
            released.append(current)
        lines.append(f"connect_pin {{{gate['enable']}}} {{{name}/{ENABLE}}}")
    editor.apply(lines)
    swept, dead = sweep(editor, old, old_design, kept, released)

    # Check on fresh vectors: every gate's enable and test enable as in 1.2,
    # and every sink below the gate that 1.2 puts it under
    patched = editor.netlist_without(set())
    check_design = Design(patched, kept)
    check_seed = options.seed + 1
    patched_check = Simulation(check_design, options.check_vectors, check_seed)
    new_check = Simulation(new_design, options.check_vectors, check_seed)
    patched_cones = Cones(check_design)
    new_cones = Cones(new_design)
    failures = []
    proven = 0
    for gate in gates:
        name = gate["name"]
        for pin in (ENABLE, TEST_ENABLE):
            if patched_check.endpoint(f"{name}/{pin}") != new_check.endpoint(f"{name}/{pin}"):
                failures.append(f"{name}/{pin} differs from 1.2")
                continue
            nets = patched.instances[name].pins[pin], new.instances[name].pins[pin]
            support = patched_cones.support(nets[0])
            if support == new_cones.support(nets[1]) and len(support) <= options.support_limit:
                sources, every = exhaustive(support)
                if patched_cones.evaluate(nets[0], sources, every, {}) != new_cones.evaluate(nets[1], sources, every, {}):
                    failures.append(f"{name}/{pin} differs from 1.2 on an assignment of {len(support)} sources")
                else:
                    proven += 1
        for sink in gate["sinks"]:
            instance, pin = sink.rsplit("/", 1)
            source = patched.driver.get(patched.instances[instance].pins.get(pin))
            if source is None or source[0] != name:
                failures.append(f"{sink} is not below {name}")
    for name in new_gates:
        if name in old_gates and name not in changed:
            if patched_check.endpoint(f"{name}/{ENABLE}") != new_check.endpoint(f"{name}/{ENABLE}"):
                failures.append(f"unchanged gate {name} has another enable")
    if failures:
        raise Failure("check failed: " + "; ".join(failures))

    for gate in gates:
        gate.pop("clock_net", None)
    return {
        "old": options.old, "new": options.new, "vectors": options.vectors,
        "check_vectors": options.check_vectors, "seed": options.seed,
        "reset": reset_old,
        "gates": gates,
        "cells": builder.cells,
        "nets": builder.nets,
        "removed": swept,
        "dead_nets": dead,
        "anchors": dict(sorted(anchors.kinds.items())),
        "cone_stops": dict(sorted(builder.stops.items())),
        "matches": dict(sorted(anchors.proofs.items())),
        "check": {"result": "passed", "vectors": options.check_vectors,
                  "compared": 2 * len(gates) + len(unchanged), "proven": proven},
    }


def gate_entry(old, new, old_design, new_design, new_simulation, builder, anchors, name, is_new, reset_old,
               reset_value, moved):
    pins = new.instances[name].pins
    for pin in (CLOCK, ENABLE, TEST_ENABLE, GATED):
        if pin not in pins:
            raise Failure(f"no {pin} connection")

    # Parent clock, a port or a gate that 1.1.1 has
    source = new.driver.get(pins[CLOCK])
    if source is None:
        raise Failure(f"clock net {pins[CLOCK]} has no driver")
    if source[0] == "port":
        parent = {"clock": source[1], "gate": None}
        clock_net = old.port_nets[source[1]]
    elif new.cell(source[0]).icg:
        if source[0] not in old.instances:
            raise Failure(f"parent gate {source[0]} is new as well")
        parent = {"clock": None, "gate": source[0]}
        clock_net = old.instances[source[0]].pins[GATED]
    else:
        raise Failure(f"clock comes from {source[0]}, neither a port nor a gate")

    # Sinks, by their 1.1.1 names
    sinks = []
    for instance, pin in new.loads.get(pins[GATED], []):
        if instance == "port":
            raise Failure("gated clock reaches a port")
        cell = new.cell(instance)
        if cell.kind == "register":
            key = stem(instance)
            old_name = old_design.registers.get(key)
        else:
            old_name = instance if instance in old.instances else None
        if old_name is None or old.instances[old_name].pins.get(pin) is None:
            raise Failure(f"sink {instance}/{pin} is not in the 1.1.1 netlist")
        sinks.append(f"{old_name}/{pin}")
    if not sinks:
        raise Failure("drives no sink")
    if not is_new:
        below = {f"{instance}/{pin}" for instance, pin in clock_pins_below(old, old.instances[name].pins[GATED])}
        if set(sinks) != below:
            raise Failure("changed gate with other sinks than in 1.1.1")
        sinks = []
    for sink in sinks:
        if sink in moved:
            raise Failure(f"sink {sink} is also below {moved[sink]}")
        moved[sink] = name

    # Enable cone and test enable
    enable_value = new_simulation.values[pins[ENABLE]]
    opens_for_reset = reset_value & ~enable_value & new_simulation.mask == 0 and \
        anchors.informative(reset_value, new_simulation.mask)
    builder, enable, added, live = enable_cone(builder, pins[ENABLE], reset_old, opens_for_reset)
    test_enable, exact = builder.realize(pins[TEST_ENABLE], False)
    if not exact:
        raise Failure("test enable is no plain net")

    return {"name": name, "kind": "new" if is_new else "changed", "cell": new.instances[name].type,
            "enable": enable, "cone_cells": added, "beside_reset": live, "test_enable": test_enable,
            "parent": parent, "clock_net": clock_net, "sinks": sorted(sinks), "builder": builder}


# ----------------------------------------------------------------------------
# Tcl form of a table
# ----------------------------------------------------------------------------

def element(text):
    if text is None:
        return "{}"
    text = str(text)
    if any(char in text for char in "{}\\\n"):
        raise Failure(f"name {text!r} cannot be passed on")
    return "{" + text + "}"


def tcl_table(table):
    gates = []
    for gate in table["gates"]:
        for key in ("name", "kind", "enable", "test_enable", "parent", "sinks"):
            if key not in gate:
                raise Failure(f"gate {gate.get('name')} has no {key}")
        parent = gate["parent"]
        if bool(parent.get("clock")) == bool(parent.get("gate")):
            raise Failure(f"gate {gate['name']}: parent must name a clock or a gate")
        if gate["kind"] not in ("new", "changed"):
            raise Failure(f"gate {gate['name']}: kind {gate['kind']}")
        fields = [element(gate["name"]), element(gate["kind"]), element(gate["enable"]),
                  element(gate["test_enable"]), element(parent.get("clock")), element(parent.get("gate")),
                  "{" + " ".join(element(sink) for sink in gate["sinks"]) + "}"]
        gates.append("{" + " ".join(fields) + "}")
    cells = []
    for name, master, pins in table["cells"]:
        pairs = " ".join(f"{element(pin)} {element(net)}" for pin, net in sorted(pins.items()))
        cells.append("{" + f"{element(name)} {element(master)} {{{pairs}}}" + "}")
    lines = ["gates {", *("    " + gate for gate in gates), "}",
             "cells {", *("    " + cell for cell in cells), "}",
             "nets {" + " ".join(element(net) for net in table["nets"]) + "}",
             "removed {" + " ".join(element(name) for name in table["removed"]) + "}",
             "dead_nets {" + " ".join(element(net) for net in table["dead_nets"]) + "}"]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock gates of the 1.2 netlist that the 1.1.1 layout lacks")
    parser.add_argument("--old", help="1.1.1 final netlist")
    parser.add_argument("--new", help="1.2 synthesized netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the cells")
    parser.add_argument("--reset", default="u_reset_sync.u_bypass/Y", help="cell pin that drives the core reset")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--check-vectors", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum-count", type=int, default=16,
                        help="fewest ones or zeros a value needs to be matched to an anchor")
    parser.add_argument("--support-limit", type=int, default=22,
                        help="largest support on which a match is proven on every assignment")
    parser.add_argument("--output", help="table to write (JSON)")
    parser.add_argument("--tcl", help="table to print as Tcl, for the layout stage")
    options = parser.parse_args()

    try:
        if options.tcl:
            print(tcl_table(json.load(open(options.tcl))))
            return
        if not (options.old and options.new and options.output and options.liberty):
            raise Failure("--old, --new, --liberty and --output are needed")
        table = build_table(options)
        with open(options.output, "w") as channel:
            json.dump(table, channel, indent=2)
            channel.write("\n")
        sinks = sum(len(gate["sinks"]) for gate in table["gates"])
        print(f"eco2_gates: {len(table['gates'])} gates, {sinks} sinks, {len(table['cells'])} cone cells, "
              f"{len(table['removed'])} cells swept, check passed on {options.check_vectors} vectors, "
              f"{table['check']['proven']} of {table['check']['compared']} pins proven on every assignment")
        for gate in table["gates"]:
            print(f"  {gate['name']:<44} {gate['kind']:<8} {len(gate['sinks']):>3} sinks "
                  f"{gate['cone_cells']:>3} cone cells{' beside the reset' if gate['beside_reset'] else ''}")
        print(f"  cone stops: {', '.join(f'{kind} {count}' for kind, count in table['cone_stops'].items())}")
    except Failure as error:
        sys.exit(f"eco2_gates: {error}")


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
