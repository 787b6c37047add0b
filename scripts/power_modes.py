#!/usr/bin/env python3
# ============================================================================
# power_modes.py : breakdown and checks of one mode's power
# ============================================================================

import argparse
import collections
import fnmatch
import gzip
import json
import re
import sys
import tomllib

UNITS = [
    (r"lane\[(\d+)\]\.", "lane {}"),
    (r"u_merge\.", "merge"),
    (r"u_coef_file\.", "coefficient file"),
    (r"u_target\.", "target"),
    (r"u_east\.", "update bus"),
    (r"u_history\.", "history buffer"),
    (r"u_context\.", "context store"),
    (r"u_apb\.", "APB and registers"),
    (r"u_regs\.", "APB and registers"),
    (r"u_reset_sync\.", "reset synchronizers"),
]
PORT_UNITS = [
    ("upd_*", "update bus"),
    ("apb_*", "APB and registers"),
    ("irq", "APB and registers"),
]
CLOCK_TREE = "clock tree"
INSERTED = "layout-inserted"

# Clock and enable pins of each SRAM view, as its Liberty names them
SRAM_PINS = {
    "fakeram_256x64":     (["clk"], ["ce_in"]),
    "fakeregfile_128x64": (["rclk", "wclk"], ["wen_in", "ren_in"]),
}

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
GROUPS = ["clock network", "registers", "combinational", "SRAM views"]

failures = []


def fail(text):
    failures.append(text)


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def read_power(path):
    with open(path) as handle:
        return json.load(handle)


def family(name):
    return re.sub(r"\d+", "N", name)


# Register name without the suffix of its synthesized cell ($_SDFF_PPN_)
def register_name(name):
    return re.sub(r"\$_\w+$", "", name)


def register_group(name):
    return re.sub(r"\[\d+\]$", "[*]", register_name(name))


# ----------------------------------------------------------------------------
# Liberty corners
# ----------------------------------------------------------------------------

def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = ""
    with opener(path, "rt") as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            text += line
    header = {"file": path}
    for key in ("nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)", text, re.M)
        header[key] = float(match.group(1)) if match else None
    match = re.search(r"operating_conditions\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{([^}]*)\}", text)
    if match:
        header["operating_conditions"] = match.group(1)
        for key in ("temperature", "voltage"):
            value = re.search(rf"{key}\s*:\s*([-0-9.]+)", match.group(2))
            header[key] = float(value.group(1)) if value else None
    else:
        header["operating_conditions"] = None
        header["temperature"] = header["voltage"] = None
    return header


def corner_conditions(files):
    conditions = collections.OrderedDict()
    for path in files:
        header = liberty_header(path)
        key = (header["operating_conditions"], header["temperature"], header["voltage"],
               header["nom_temperature"], header["nom_voltage"])
        conditions.setdefault(key, []).append(path.split("/")[-1])
    return [{"operating_conditions": key[0], "temperature_c": key[1], "voltage_v": key[2],
             "nom_temperature_c": key[3], "nom_voltage_v": key[4], "files": names}
            for key, names in conditions.items()]


# ----------------------------------------------------------------------------
# Summary of the modes
# ----------------------------------------------------------------------------

UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", "merge", "coefficient file", "target", "update bus",
              "history buffer", "context store", "APB and registers", "reset synchronizers", CLOCK_TREE, INSERTED]


def summary(paths, output, leakage_modes):
    results = []
    for path in paths:
        with open(path) as handle:
            results.append(json.load(handle))
    problems = [f"{result['mode']}: {text}" for result in results for text in result["failures"]]
    lines = []
    put = lines.append
    put("Power of npml by operating mode, TT, func constraints")
    put("")
    for key in ("database", "spef"):
        sources = sorted({result[key] for result in results})
        put(f"  {key:<10} {', '.join(sources)}")
    put("")
    put("Totals (mW; energy over the window in nJ)")
    put(f"  {'mode':<10} {'window ns':>10} {'measured':>9} {'cells':>8} {'SRAM views':>10} {'assumed':>8} "
        f"{'with assumed':>12} {'energy':>8} {'annotated':>9}")
    for result in results:
        put(f"  {result['mode']:<10} {result['window_ns']:10.3f} {result['power_mw']:9.3f} {result['cells_mw']:8.3f} "
            f"{result['sram_view_mw']:10.3f} {result['assumed_macro_mw']:8.3f} "
            f"{result['power_with_assumed_macro_mw']:12.3f} {result['energy_nj']:8.2f} {result['annotated_pct']:8.1f}%")
    put("")
    put("By group (mW; dynamic power of each group, the leakage of all cells apart)")
    put(f"  {'mode':<10} " + " ".join(f"{group:>14}" for group in GROUPS) + f" {'leakage':>9} {'total':>9}")
    for result in results:
        put(f"  {result['mode']:<10} " + " ".join(f"{result['groups'][group]['dynamic_mw']:14.3f}" for group in GROUPS)
            + f" {result['leakage_mw']:9.3f} {result['power_mw']:9.3f}")
    put("")
    put("By unit (mW; every group and leakage)")
    units = [unit for unit in UNIT_ORDER if any(unit in result["units"] for result in results)]
    units += sorted({unit for result in results for unit in result["units"]} - set(units))
    put(f"  {'unit':<22} " + " ".join(f"{result['mode']:>10}" for result in results))
    for unit in units:
        put(f"  {unit:<22} " + " ".join(f"{result['units'].get(unit, {'total_mw': 0.0})['total_mw']:10.3f}"
                                        for result in results))
    put(f"  {'sum':<22} " + " ".join(f"{sum(row['total_mw'] for row in result['units'].values()):10.3f}"
                                    for result in results))
    put("")
    put("Clock gating (flops whose clock pin toggles in the window; rising edges that load an unchanged value)")
    put(f"  {'mode':<10} {'flops':>7} {'clocked':>8} {'share':>7} {'rising edges':>13} {'unchanged':>10}")
    for result in results:
        gating = result["gating"]
        unchanged = "-" if gating["unchanged_pct"] is None else f"{gating['unchanged_pct']:.1f}%"
        put(f"  {result['mode']:<10} {gating['flops']:7d} {gating['clocked_flops']:8d} {gating['clocked_pct']:6.1f}% "
            f"{gating['rising_edges']:13.0f} {unchanged:>10}")
    leaking = [result for result in results if result["mode"] in leakage_modes]
    if leaking:
        put("")
        put("Leakage by corner of the kit's Liberty (mW)")
        put(f"  {'corner':<7} {'conditions':<16} {'temperature':>11} {'voltage':>8} "
            + " ".join(f"{result['mode'] + ' cells':>14}" for result in leaking))
        for corner in ("TT", "SS", "FF"):
            conditions = leaking[0]["leakage_by_corner"][corner]["conditions"]
            main = max(conditions, key=lambda entry: len(entry["files"]))
            put(f"  {corner:<7} {main['operating_conditions']:<16} {main['temperature_c']:9.0f} C {main['voltage_v']:6.2f} V "
                + " ".join(f"{result['leakage_by_corner'][corner]['cells_mw']:14.4f}" for result in leaking))
        views = leaking[0]["sram_view_conditions"]
        put(f"  {'SRAM':<7} {'typical view':<16} {views[0]['temperature_c']:9.0f} C {views[0]['voltage_v']:6.2f} V "
            + " ".join(f"{result['leakage_by_corner']['TT']['sram_views_mw']:14.4f}" for result in leaking))
    for text in problems:
        put(f"FAIL: {text}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if sys.argv[1:2] == ["summary"]:
    summary_parser = argparse.ArgumentParser(prog="power_modes.py summary")
    summary_parser.add_argument("--output", required=True)
    summary_parser.add_argument("--leakage-modes", default="idle stopped")
    summary_parser.add_argument("results", nargs="+")
    options = summary_parser.parse_args(sys.argv[2:])
    sys.exit(summary(options.results, options.output, options.leakage_modes.split()))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--window-ns", type=float)
parser.add_argument("--idle-modes", default="idle")
parser.add_argument("--idle-clocked")
parser.add_argument("--leakage-modes", default="stopped")
parser.add_argument("--output", required=True, help="path without extension")
args = parser.parse_args()

session = {row[0]: row[1] if len(row) > 1 else "" for row in read_tsv(f"{args.raw}/session.tsv")}
duration_ps = float(session["duration_ps"])
clock_ports = session["clock_ports"].split()
idle = args.mode in args.idle_modes.split()

# The window's ends are given to the simulator in whole ticks of 1 ps
if args.window_ns is not None:
    if abs(duration_ps - args.window_ns * 1e3) > 1.0:
        fail(f"window: the activity covers {duration_ps / 1e3:.3f} ns, the window is {args.window_ns:.3f} ns")

with open(args.limits, "rb") as handle:
    macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

instances = {}
for name, master, kind in read_tsv(f"{args.raw}/instances.tsv"):
    instances[name] = {"master": master, "kind": kind}

power = {}
for row in read_power(f"{args.raw}/instances_TT.json"):
    power[row["name"].replace("\\", "")] = (row["internal"], row["switching"], row["leakage"], row["total"])
missing = [name for name in instances if name not in power]
if missing:
    fail(f"power: {len(missing)} instances without a figure, first {missing[:3]}")

corners = {corner: read_power(f"{args.raw}/groups_{corner}.json") for corner in ("TT", "SS", "FF")}
total = corners["TT"]["Total"]

# Nets: toggles, high time and pins
net_toggles = {}
net_high = {}
pin_net = {}
net_loads = collections.defaultdict(list)
inst_outputs = collections.defaultdict(list)
port_nets = {}
for row in read_tsv(f"{args.raw}/nets.tsv"):
    net, toggles, high = row[0], row[1], row[2]
    net_toggles[net] = None if toggles == "-" else int(toggles)
    net_high[net] = None if high == "-" else float(high)
    for term in (row[3].split(" ") if len(row) > 3 and row[3] else []):
        where, direction = term.rsplit(":", 1)
        if direction.startswith("PORT_"):
            port_nets[where] = net
            if direction == "PORT_OUTPUT":
                net_loads[net].append(("port", where))
            continue
        inst, pin = where.rsplit("/", 1)
        pin_net[(inst, pin)] = net
        if direction == "OUTPUT":
            inst_outputs[inst].append(net)
        else:
            net_loads[net].append((inst, pin))

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def kind_of(name):
    master = instances[name]["master"]
    if instances[name]["kind"] == "BLOCK":
        return "sram"
    if instances[name]["kind"] in PHYSICAL_TYPES or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if REGISTER.match(master):
        return "latch" if LATCH.match(master) else "flop"
    return "logic"


kinds = {name: kind_of(name) for name in instances}

# Clock network: from the clock ports through buffers, inverters and the
# clock pins of clock gates, down to the clock pins of registers and SRAMs.
# Each cell behind a clock gate remembers the gate nearest to it.
clock_cells = set()
behind_gate = {}
clock_endpoints = collections.Counter()
clock_other = collections.Counter()
queue = [(port_nets[port], None) for port in clock_ports if port in port_nets]
seen = {net for net, gate in queue}
while queue:
    net, gate = queue.pop()
    for inst, pin in net_loads[net]:
        if inst == "port":
            clock_other[f"port {pin}"] += 1
            continue
        kind = kinds[inst]
        master = instances[inst]["master"]
        if kind == "clock gate" and pin == "CLK" or kind == "logic" and BUFFER.match(master):
            clock_cells.add(inst)
            if gate:
                behind_gate[inst] = gate
            for output in inst_outputs[inst]:
                if output not in seen:
                    seen.add(output)
                    queue.append((output, inst if kind == "clock gate" else gate))
        elif kind in ("flop", "latch") and pin == "CLK":
            clock_endpoints[kind] += 1
        elif kind == "sram" and pin in SRAM_PINS.get(master, ([], []))[0]:
            clock_endpoints["sram"] += 1
        else:
            clock_other[f"{master}/{pin}"] += 1
clock_gates_off_tree = [name for name, kind in kinds.items() if kind == "clock gate" and name not in clock_cells]
clock_cells.update(clock_gates_off_tree)


def group_of(name):
    kind = kinds[name]
    if kind == "sram":
        return "SRAM views"
    if name in clock_cells:
        return "clock network"
    if kind in ("flop", "latch"):
        return "registers"
    if kind == "physical":
        return "physical"
    return "combinational"


groups = {name: group_of(name) for name in instances}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# The clock tree unit runs from the clock pins to the clock gates and the
# ungated clock pins. A buffer behind a gate belongs to the gate's unit.
units = {}
how = {}
for name in instances:
    unit = named_unit(name)
    if unit:
        units[name], how[name] = unit, "name"
    elif kinds[name] == "physical":
        units[name], how[name] = INSERTED, "physical"
for name in clock_cells:
    if name in units:
        continue
    gate = behind_gate.get(name)
    if gate and gate in units:
        units[name], how[name] = units[gate], "behind a clock gate"
    else:
        units[name], how[name] = CLOCK_TREE, "clock tree"


def port_unit(port):
    for pattern, label in PORT_UNITS:
        if fnmatch.fnmatchcase(port, pattern):
            return label
    return None


# A cell without a unit in its name takes the unit of most of its loads,
# found through any unnamed cells behind it.
def unit_by_loads(start):
    order = []
    stack = [(start, False)]
    pending = set()
    while stack:
        name, expanded = stack.pop()
        if name in units:
            continue
        if expanded:
            votes = collections.Counter()
            for net in inst_outputs[name]:
                for inst, pin in net_loads[net]:
                    unit = port_unit(pin) if inst == "port" else units.get(inst)
                    if unit and unit != INSERTED:
                        votes[unit] += 1
            units[name] = votes.most_common(1)[0][0] if votes else None
            how[name] = "loads"
            continue
        if name in pending:
            continue
        pending.add(name)
        stack.append((name, True))
        for net in inst_outputs[name]:
            for inst, pin in net_loads[net]:
                if inst != "port" and inst not in units and inst not in pending:
                    stack.append((inst, False))
    return units[start]


for name in instances:
    if name not in units:
        unit_by_loads(name)
unresolved = [name for name in instances if units[name] is None]
for name in unresolved:
    units[name], how[name] = INSERTED, "no load with a unit"

# ----------------------------------------------------------------------------
# Sums and their check
# ----------------------------------------------------------------------------

def empty():
    return {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}


def add(table, key, name):
    internal, switching, leakage, all_power = power.get(name, (0.0, 0.0, 0.0, 0.0))
    row = table.setdefault(key, empty())
    row["cells"] += 1
    row["internal_mw"] += internal * 1e3
    row["switching_mw"] += switching * 1e3
    row["leakage_mw"] += leakage * 1e3
    row["total_mw"] += all_power * 1e3


by_group = {}
by_unit = {}
by_unit_group = {}
for name in instances:
    add(by_group, groups[name], name)
    add(by_unit, units[name], name)
    add(by_unit_group, (units[name], groups[name]), name)

total_mw = total["total"] * 1e3
leakage_mw = total["leakage"] * 1e3
dynamic = {group: by_group.get(group, empty())["internal_mw"] + by_group.get(group, empty())["switching_mw"]
           for group in GROUPS + ["physical"]}
group_sum = sum(dynamic.values()) + leakage_mw
unit_sum = sum(row["total_mw"] for row in by_unit.values())
tolerance = max(1e-4 * total_mw, 1e-4)
if abs(group_sum - total_mw) > tolerance:
    fail(f"sums: groups and leakage add up to {group_sum:.4f} mW, the total is {total_mw:.4f} mW")
if abs(unit_sum - total_mw) > tolerance:
    fail(f"sums: units add up to {unit_sum:.4f} mW, the total is {total_mw:.4f} mW")
# With the clocks held no pin switches, so the total must be leakage alone
if args.mode in args.leakage_modes.split():
    dynamic_mw = (total["internal"] + total["switching"]) * 1e3
    if dynamic_mw > 1e-6:
        fail(f"leakage only: {dynamic_mw:.6f} mW of internal and switching power with the clocks held")
sram_view_mw = by_group.get("SRAM views", empty())["total_mw"]
if abs(sram_view_mw - corners["TT"]["Macro"]["total"] * 1e3) > tolerance:
    fail(f"sums: SRAM instances give {sram_view_mw:.4f} mW, the macro group {corners['TT']['Macro']['total'] * 1e3:.4f} mW")

# ----------------------------------------------------------------------------
# SRAMs and assumed macro power
# ----------------------------------------------------------------------------

srams = []
for name in sorted(n for n, kind in kinds.items() if kind == "sram"):
    master = instances[name]["master"]
    if master not in SRAM_PINS:
        fail(f"srams: no clock and enable pins known for {master}")
        continue
    if master not in macro_mw:
        fail(f"srams: no macro_mw for {master} in {args.limits}")
    clock_pins, enable_pins = SRAM_PINS[master]
    clocks = {pin: net_toggles.get(pin_net.get((name, pin))) for pin in clock_pins}
    enables = {pin: net_high.get(pin_net.get((name, pin))) for pin in enable_pins}
    srams.append({
        "instance": name, "master": master, "unit": units[name],
        "view_mw": power[name][3] * 1e3, "view_leakage_mw": power[name][2] * 1e3,
        "assumed_mw": macro_mw.get(master, 0.0),
        "clock_toggles": clocks,
        "enable_high_ns": {pin: None if high is None else high / 1e3 for pin, high in enables.items()},
    })
assumed_mw = sum(sram["assumed_mw"] for sram in srams)

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Each change of a flop's output takes one rising clock edge, so the rising
# edges at CLK (half the toggles of its net) less the output toggles are the
# edges that loaded an unchanged value.
registers = []
for name in sorted(n for n, kind in kinds.items() if kind in ("flop", "latch")):
    clock = net_toggles.get(pin_net.get((name, "CLK")))
    outputs = [net_toggles.get(net) for net in inst_outputs[name]]
    output = None if None in outputs or not outputs else max(outputs)
    registers.append({"instance": name, "kind": kinds[name], "unit": units[name],
                      "group": register_group(name), "clock_toggles": clock, "output_toggles": output})

flops = [row for row in registers if row["kind"] == "flop"]
latches = [row for row in registers if row["kind"] == "latch"]
unknown = [row["instance"] for row in flops if row["clock_toggles"] is None or row["output_toggles"] is None]
if unknown:
    fail(f"gating: {len(unknown)} flops without clock or output activity, first {unknown[:3]}")
known = [row for row in flops if row["clock_toggles"] is not None and row["output_toggles"] is not None]
clocked = [row for row in known if row["clock_toggles"] > 0]
edges = sum(row["clock_toggles"] / 2 for row in known)
unchanged = sum(max(0.0, row["clock_toggles"] / 2 - row["output_toggles"]) for row in known)


def gating_by(key):
    table = {}
    for row in known:
        entry = table.setdefault(row[key], {"flops": 0, "clocked": 0, "edges": 0.0, "unchanged": 0.0})
        entry["flops"] += 1
        entry["clocked"] += row["clock_toggles"] > 0
        entry["edges"] += row["clock_toggles"] / 2
        entry["unchanged"] += max(0.0, row["clock_toggles"] / 2 - row["output_toggles"])
    return table


gating_units = gating_by("unit")

# ----------------------------------------------------------------------------
# Idle
# ----------------------------------------------------------------------------

allowed = []
idle_rows = []
if idle:
    if not args.idle_clocked:
        fail("idle: no list of registers that stay clocked")
    else:
        with open(args.idle_clocked) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                fields = text.split(None, 1)
                if len(fields) < 2:
                    fail(f"idle: {args.idle_clocked} line {number} gives no reason")
                    continue
                allowed.append({"pattern": fields[0], "reason": fields[1], "registers": 0, "srams": 0})

    # Brackets in a pattern are the instance name's own, so * and ? are the
    # only wildcards.
    for entry in allowed:
        entry["regex"] = re.compile(re.escape(entry["pattern"]).replace(r"\*", ".*").replace(r"\?", ".") + "$")

    def allowance(name, what):
        for entry in allowed:
            if entry["regex"].match(name):
                entry[what] += 1
                return entry["pattern"]
        return None

    if unknown:
        fail("idle: clock activity of some flops is unknown")
    stray = collections.Counter()
    for row in clocked + [row for row in latches if row["clock_toggles"]]:
        pattern = allowance(register_name(row["instance"]), "registers")
        idle_rows.append((row["unit"], row["group"], pattern))
        if pattern is None:
            stray[(row["unit"], row["group"])] += 1
    if stray:
        largest = ", ".join(f"{group} ({count})" for (unit, group), count in stray.most_common(3))
        fail(f"idle: {sum(stray.values())} register clock pins toggle without a listed reason, "
             f"in {len(stray)} groups, largest {largest}")
    for sram in srams:
        if None in sram["enable_high_ns"].values() or None in sram["clock_toggles"].values():
            fail(f"idle: activity of {sram['instance']} unknown")
            continue
        if any(high > 0 for high in sram["enable_high_ns"].values()):
            fail(f"idle: {sram['instance']} is enabled")
        if any(count > 0 for count in sram["clock_toggles"].values()) and \
                allowance(sram["instance"], "srams") is None:
            fail(f"idle: the clock of {sram['instance']} toggles without a listed reason")

# ----------------------------------------------------------------------------
# Leakage by corner
# ----------------------------------------------------------------------------

leakage = {}
for corner, figures in corners.items():
    cells_mw = (figures["Total"]["leakage"] - figures["Macro"]["leakage"]) * 1e3
    files = session[f"libs_{corner}"].split()
    cell_files = [path for path in files if path not in session["macro_libs"].split()]
    leakage[corner] = {
        "cells_mw": cells_mw,
        "sram_views_mw": figures["Macro"]["leakage"] * 1e3 if corner == "TT" else None,
        "conditions": corner_conditions(cell_files),
    }
sram_conditions = corner_conditions(session["macro_libs"].split())

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

layout_families = collections.Counter()
for name in instances:
    if how[name] in ("loads", "no load with a unit") and not re.fullmatch(r"_\d+_", name):
        layout_families[(family(name), units[name])] += 1
assignment = collections.Counter(how.values())

result = {
    "mode": args.mode,
    "activity": session["activity"],
    "database": session["database"],
    "spef": session["spef"],
    "corner": "TT",
    "window_ns": duration_ps / 1e3,
    "nets": int(session["nets"]),
    "pins": int(session["pins"]),
    "annotated_pct": float(session["coverage_pct"]),
    "power_mw": total_mw,
    "internal_mw": total["internal"] * 1e3,
    "switching_mw": total["switching"] * 1e3,
    "leakage_mw": leakage_mw,
    "sram_view_mw": sram_view_mw,
    "cells_mw": total_mw - sram_view_mw,
    "assumed_macro_mw": assumed_mw,
    "power_with_assumed_macro_mw": total_mw + assumed_mw,
    "energy_nj": total_mw * duration_ps * 1e-6,
    "energy_with_assumed_macro_nj": (total_mw + assumed_mw) * duration_ps * 1e-6,
    "groups": {group: {"dynamic_mw": dynamic.get(group, 0.0), **by_group.get(group, empty())}
               for group in GROUPS + ["physical"]},
    "tool_groups_mw": {group: corners["TT"][group]["total"] * 1e3
                       for group in ("Clock", "Sequential", "Combinational", "Macro")},
    "units": by_unit,
    "unit_groups": {f"{unit}|{group}": row for (unit, group), row in sorted(by_unit_group.items())},
    "assignment": dict(assignment),
    "clock_network": {"cells": len(clock_cells), "gates_off_tree": clock_gates_off_tree,
                      "endpoints": dict(clock_endpoints), "other_loads": dict(clock_other)},
    "gating": {
        "flops": len(known), "latches": len(latches),
        "clocked_flops": len(clocked),
        "clocked_pct": 100.0 * len(clocked) / len(known) if known else None,
        "rising_edges": edges, "unchanged_edges": unchanged,
        "unchanged_pct": 100.0 * unchanged / edges if edges else None,
        "by_unit": gating_units,
    },
    "srams": srams,
    "leakage_by_corner": leakage,
    "sram_view_conditions": sram_conditions,
    "idle": {"checked": idle, "allowed": [{key: value for key, value in entry.items() if key != "regex"}
                                          for entry in allowed],
             "clocked_registers": len(idle_rows)} if idle else {"checked": False},
    "failures": failures,
}
with open(f"{args.output}.json", "w") as handle:
    json.dump(result, handle, indent=1)

with open(f"{args.output}.instances.tsv", "w") as handle:
    handle.write("instance\tmaster\tgroup\tunit\tassigned_by\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    for name in sorted(instances):
        figures = power.get(name, (0.0, 0.0, 0.0, 0.0))
        handle.write("\t".join([name, instances[name]["master"], groups[name], units[name], how[name]]
                               + [f"{value:.6e}" for value in figures]) + "\n")

with open(f"{args.output}.registers.tsv", "w") as handle:
    handle.write("instance\tkind\tunit\tgroup\tclock_toggles\toutput_toggles\n")
    for row in registers:
        handle.write("\t".join(str(row[key]) for key in
                               ("instance", "kind", "unit", "group", "clock_toggles", "output_toggles")) + "\n")

# Text report
lines = []
put = lines.append
put(f"Power of npml in mode {args.mode}, TT, func constraints")
put("")
put(f"  {'activity':<22} {session['activity']}")
put(f"  {'window':<22} {duration_ps / 1e3:.1f} ns, {session['nets']} nets, "
    f"{float(session['coverage_pct']):.1f}% of {session['pins']} pins annotated")
put(f"  {'database':<22} {session['database']}")
put(f"  {'parasitics':<22} {session['spef']}")
put("")
put("Totals")
put(f"  {'measured':<34} {total_mw:9.3f} mW  (cells {total_mw - sram_view_mw:.3f}, SRAM views {sram_view_mw:.3f})")
put(f"  {'internal, switching, leakage':<34} {total['internal'] * 1e3:9.3f} {total['switching'] * 1e3:.3f} "
    f"{leakage_mw:.3f} mW")
put(f"  {'assumed macro power (limits)':<34} {assumed_mw:9.3f} mW  (not in the measured figure)")
put(f"  {'measured plus assumed':<34} {total_mw + assumed_mw:9.3f} mW  (as the sign-off counts)")
put(f"  {'energy over the window':<34} {result['energy_nj']:9.2f} nJ  "
    f"(with the assumed power {result['energy_with_assumed_macro_nj']:.2f} nJ)")
put("")
put("By group (dynamic is internal plus switching; leakage is summed apart)")
put(f"  {'group':<16} {'cells':>7} {'internal':>10} {'switching':>10} {'dynamic':>10} {'leakage':>10}")
for group in GROUPS + ["physical"]:
    row = by_group.get(group, empty())
    put(f"  {group:<16} {row['cells']:7d} {row['internal_mw']:10.3f} {row['switching_mw']:10.3f} "
        f"{dynamic[group]:10.3f} {row['leakage_mw']:10.4f}")
put(f"  {'leakage (total)':<16} {'':>7} {'':>10} {'':>10} {leakage_mw:10.3f}")
put(f"  {'sum':<16} {'':>7} {'':>10} {'':>10} {group_sum:10.3f}  (total {total_mw:.3f} mW)")
put("  Timer's own groups (its clock group is empty, the clocks being deleted): " + ", ".join(f"{k} {v:.3f}" for k, v in result["tool_groups_mw"].items()) + " mW")
put("")
put("By unit (mW; each group's column holds its leakage, which the leakage column repeats)")
put(f"  {'unit':<22} {'cells':>7} {'clock':>8} {'registers':>10} {'logic':>8} {'SRAM':>8} {'leakage':>9} {'total':>9}")
for unit in sorted(by_unit, key=lambda key: -by_unit[key]["total_mw"]):
    parts = [by_unit_group.get((unit, group), empty())["total_mw"] for group in GROUPS]
    row = by_unit[unit]
    put(f"  {unit:<22} {row['cells']:7d} {parts[0]:8.3f} {parts[1]:10.3f} {parts[2]:8.3f} {parts[3]:8.3f} "
        f"{row['leakage_mw']:9.4f} {row['total_mw']:9.3f}")
put(f"  {'sum':<22} {'':>7} {'':>8} {'':>10} {'':>8} {'':>8} {'':>9} {unit_sum:9.3f}")
put("")
put("  A cell without a unit in its name takes the unit of most of its loads. Instances")
put("  by how their unit was found:")
for key, count in sorted(assignment.items()):
    put(f"    {key:<22} {count:7d}")
put(f"  Cells with layout tool names by name family and unit, largest 40 of {len(layout_families)}:")
for (name, unit), count in sorted(layout_families.items(), key=lambda item: -item[1])[:40]:
    put(f"    {name:<28} {unit:<22} {count:6d}")
put("")
put("Clock gating (flops; latches counted apart)")
put(f"  {'flops':<34} {len(known):9d}   latches {len(latches)}")
put(f"  {'clock pin toggles in the window':<34} {len(clocked):9d}   "
    f"{result['gating']['clocked_pct'] or 0.0:.1f}% of the flops")
put(f"  {'rising clock edges':<34} {edges:12.0f}")
put(f"  {'edges loading an unchanged value':<34} {unchanged:12.0f}   "
    f"{result['gating']['unchanged_pct'] or 0.0:.1f}% of the edges")
put("  The rising edges of a flop are half the toggles of its clock net, and every")
put("  output toggle takes one of them; the rest load the value already held.")
put(f"  {'unit':<22} {'flops':>7} {'clocked':>8} {'edges':>12} {'unchanged':>10}")
for unit, row in sorted(gating_units.items()):
    share = 100.0 * row["unchanged"] / row["edges"] if row["edges"] else 0.0
    put(f"  {unit:<22} {row['flops']:7d} {row['clocked']:8d} {row['edges']:12.0f} {share:9.1f}%")
put("")
put("SRAMs")
put(f"  {'instance':<34} {'view mW':>8} {'assumed':>8}  clock toggles, enable high ns")
for sram in srams:
    clocks = " ".join(f"{pin} {count}" for pin, count in sram["clock_toggles"].items())
    enables = " ".join(f"{pin} {'?' if high is None else f'{high:.1f}'}" for pin, high in sram["enable_high_ns"].items())
    put(f"  {sram['instance']:<34} {sram['view_mw']:8.3f} {sram['assumed_mw']:8.3f}  {clocks}, {enables}")
put("")
put("Leakage by corner (mW)")
for corner in ("TT", "SS", "FF"):
    entry = leakage[corner]
    sram = "no view of this corner" if entry["sram_views_mw"] is None else f"{entry['sram_views_mw']:.4f}"
    put(f"  {corner}  cells {entry['cells_mw']:.4f}   SRAM views {sram}")
    for condition in entry["conditions"]:
        put(f"      {condition['operating_conditions']}: {condition['temperature_c']} C, {condition['voltage_v']} V, "
            f"nom_temperature {condition['nom_temperature_c']} C, nom_voltage {condition['nom_voltage_v']} V "
            f"({', '.join(condition['files']) if len(condition['files']) < 3 else str(len(condition['files'])) + ' files'})")
for condition in sram_conditions:
    put(f"  SRAM views: {condition['operating_conditions']}: {condition['temperature_c']} C, "
        f"{condition['voltage_v']} V, nom_temperature {condition['nom_temperature_c']} C "
        f"({', '.join(condition['files'])}), typical only")
if idle:
    put("")
    put("Registers whose clock pin toggles, by unit and group, with the pattern that lists them")
    for (unit, group, pattern), count in sorted(collections.Counter(idle_rows).items(), key=str):
        put(f"  {unit:<22} {group:<48} {count:6d}  {pattern or 'not listed'}")
    if not idle_rows:
        put("  none")
if idle:
    put("")
    put(f"Idle check against {args.idle_clocked}")
    for entry in allowed:
        put(f"  {entry['pattern']:<40} {entry['registers']:6d} registers {entry['srams']:2d} SRAMs  {entry['reason']}")
put("")
for text in failures:
    put(f"FAIL: {text}")
put(f"FAIL: power of mode {args.mode}, {len(failures)} checks" if failures
    else f"PASS: power of mode {args.mode}, {total_mw:.3f} mW measured")
with open(f"{args.output}.rpt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
