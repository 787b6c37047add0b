#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views held to the flat layout
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

GROUPS = ["samples", "decisions", "update_bus", "scan_in", "scan_out", "apb_in",
          "apb_out", "irq", "apb_scan_in", "apb_scan_out", "resets"]
CHECKS = ["setup", "hold"]
CHANNELS = ["ch0", "ch1"]

failures = []


def judge(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}")
    if not ok:
        failures.append(text)


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

def read_slacks(folder):
    """{(group, check, endpoint): [slack in ps, ...]} from a session's slack table."""
    slacks = {}
    try:
        with open(f"{folder}/slacks.tsv") as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise SystemExit(f"views: unparsed line in {folder}/slacks.tsv: {line.strip()}")
                group, check, endpoint, slack = fields
                slacks.setdefault((group, check, endpoint), []).append(float(slack))
    except OSError:
        raise SystemExit(f"views: missing {folder}/slacks.tsv")
    return slacks


def paths(folder, group, check, slacks):
    """Worst path of each path group of a JSON report, with its exact slack in ps."""
    path = f"{folder}/{group}_{check}.json"
    try:
        with open(path) as report:
            checks = json.load(report)["checks"]
    except OSError:
        raise SystemExit(f"views: missing report {path}")
    except (ValueError, KeyError):
        raise SystemExit(f"views: unreadable report {path}")
    # An end can be reported twice, as a recovery check and as a plain bound,
    # so each path takes the exact slack nearest its rounded one.
    found = []
    for entry in checks:
        key = (group, check, entry["endpoint"])
        rounded = entry["slack"] * 1e12
        nearest = min(slacks.get(key, []), key=lambda slack: abs(slack - rounded), default=None)
        if nearest is None or abs(nearest - rounded) > 1e-3 * abs(rounded) + 0.01:
            raise SystemExit(f"views: no exact slack for {entry['endpoint']} in {folder}")
        found.append({"slack": nearest, "crpr": entry.get("crpr", 0.0) * 1e12,
                      "endpoint": entry["endpoint"], "group": entry["path_group"]})
    return found


def read_shifts(folder):
    """{group: ps} by which the sign-off's reading moves a flat group's slack."""
    shifts = {}
    try:
        with open(f"{folder}/shifts.tsv") as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise SystemExit(f"views: unparsed line in {folder}/shifts.tsv: {line.strip()}")
                shifts[fields[0]] = float(fields[1])
    except OSError:
        raise SystemExit(f"views: missing {folder}/shifts.tsv")
    missing = [group for group in GROUPS if group not in shifts]
    if missing:
        raise SystemExit(f"views: no shift for {' '.join(missing)} in {folder}/shifts.tsv")
    return shifts


def worst(found):
    return min(found, key=lambda path: path["slack"]) if found else None


def compare(folder, corners, tolerance):
    print()
    print(f"{'corner':6} {'group':13} {'check':5} {'flat':>9} {'expected':>9} {'ch0':>9} {'ch1':>9} {'diff':>7}")
    for corner in corners:
        flat_dir = f"{folder}/flat_{corner.lower()}"
        top_dir = f"{folder}/top_{corner.lower()}"
        flat_slacks = read_slacks(flat_dir)
        top_slacks = read_slacks(top_dir)
        shifts = read_shifts(flat_dir)
        for group in GROUPS:
            for check in CHECKS:
                name = f"{corner} {group} {check}"
                found = paths(flat_dir, group, check, flat_slacks)
                # The flat timer also reports a reset bound as a plain path
                # delay, at the bypass gate that func mode holds shut or at a
                # clear pin without its recovery time. No clock ends it, so no
                # Liberty arc can stand for it. The recovery checks of the same
                # pins are compared.
                internal = [path for path in found if group == "resets" and path["group"] == "path delay"]
                clocked = [path for path in found if path not in internal]
                models = [worst(paths(top_dir, f"{channel}_{group}", check, top_slacks)) for channel in CHANNELS]
                if internal:
                    path = worst(internal)
                    print(f"{corner:6} {group:13} {check:5} {path['slack']:9.2f} {'':>9} {'no arc':>9} {'no arc':>9} "
                          f"{'':7}  plain bound, ends at {path['endpoint']}")
                if not clocked and all(model is None for model in models):
                    print(f"{corner:6} {group:13} {check:5} {'untimed':>9} {'':>9} {'untimed':>9} {'untimed':>9}")
                    judge(group == "resets" and check == "hold", f"{name}: no path flat or in the model")
                    continue
                if not clocked or any(model is None for model in models):
                    judge(False, f"{name}: a path on one side only")
                    continue
                # A flat output path takes credit for the clock path that its
                # register shares with the reference register, which neither
                # a model nor the sign-off gives. The worst end without it,
                # with the output budgets read as the sign-off reads them, is
                # the one to match.
                flat = worst(clocked)
                expected = min(path["slack"] - abs(path["crpr"]) for path in clocked) + shifts[group]
                differences = [model["slack"] - expected for model in models]
                largest = max(differences, key=abs)
                print(f"{corner:6} {group:13} {check:5} {flat['slack']:9.2f} {expected:9.2f} "
                      f"{models[0]['slack']:9.2f} {models[1]['slack']:9.2f} {largest:+7.2f}")
                judge(abs(largest) <= tolerance, f"{name}: model within {tolerance} ps of flat ({largest:+.2f} ps)")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def lef_macro(path, name):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"views: no MACRO {name} in {path}")
    return match.group(1)


def check_abstract(lef_path, kit_lefs, layers):
    body = lef_macro(lef_path, "npml")

    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
    symmetry = symmetry.group(1).split() if symmetry else []
    judge("X" in symmetry, f"SYMMETRY allows MX placement (LEF gives '{' '.join(symmetry)}')")

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, text = match.groups()
        use = re.search(r"USE (\w+)", text)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "layers": set(re.findall(r"LAYER (\S+) ;", text)),
                      "gate": "ANTENNAGATEAREA" in text or "ANTENNAMODEL" in text,
                      "diff": "ANTENNADIFFAREA" in text,
                      "direction": re.search(r"DIRECTION (\w+)", text).group(1)}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    wrong = [name for name, pin in signals.items() if not pin["layers"] <= set(layers["signal"])]
    judge(signals and not wrong, f"{len(signals)} signal pins on {'/'.join(layers['signal'])} "
          f"({len(wrong)} elsewhere: {' '.join(sorted(wrong)[:5])})")
    wrong = [name for name, pin in supplies.items() if pin["layers"] != {layers["supply"]}]
    judge(sorted(supplies) == ["VDD", "VSS"] and not wrong,
          f"supply pins {' '.join(sorted(supplies))} on {layers['supply']} only")

    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    covered = set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()
    missing = [layer for layer in layers["routing"] if layer not in covered]
    judge(not missing, f"obstructions on {'/'.join(layers['routing'])} (missing: {' '.join(missing)})")

    # The figures can only be summed from the cells' own. A kit without any
    # leaves the block without them too, which is stated, not passed over.
    kit_figures = sum(open(path).read().count("ANTENNA") for path in kit_lefs)
    inputs = [name for name, pin in signals.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in signals.items() if pin["direction"] == "OUTPUT"]
    gate = sum(signals[name]["gate"] for name in inputs)
    diff = sum(signals[name]["diff"] for name in outputs)
    if kit_figures:
        judge(gate == len(inputs) and diff == len(outputs),
              f"antenna figures on {gate} of {len(inputs)} inputs and {diff} of {len(outputs)} outputs")
    else:
        judge(gate == 0 and diff == 0,
              f"no antenna figures in the kit's cell and technology LEFs, none in the abstract "
              f"({gate} gate, {diff} diffusion)")
        print("note: antenna figures absent, because the kit's LEFs give none to sum")


# ----------------------------------------------------------------------------
# Placement in the top
# ----------------------------------------------------------------------------

def check_placement(folder, corner):
    path = f"{folder}/top_{corner.lower()}/placement.txt"
    try:
        lines = [line.split() for line in open(path)]
    except OSError:
        raise SystemExit(f"views: missing {path}")
    die = next((list(map(float, line[1:])) for line in lines if line[0] == "die"), None)
    boxes = {line[1]: (line[2], list(map(float, line[3:]))) for line in lines if line[0] == "inst"}
    if die is None or sorted(boxes) != ["u_channel0", "u_channel1"]:
        raise SystemExit(f"views: unparsed {path}")
    orients = [boxes[name][0] for name in sorted(boxes)]
    judge(orients == ["R0", "MX"], f"{corner} channels placed in {' and '.join(orients)}")
    inside = all(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
                 for _, box in boxes.values())
    (_, first), (_, second) = boxes["u_channel0"], boxes["u_channel1"]
    apart = first[2] <= second[0] or second[2] <= first[0] or first[3] <= second[1] or second[3] <= first[1]
    judge(inside and apart, f"{corner} channels inside the die and apart")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--kit-lefs", nargs="+", required=True)
parser.add_argument("--signal-layers", nargs="+", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--top-layer", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--tolerance", type=float, default=3.0)
arguments = parser.parse_args()

check_abstract(arguments.lef, arguments.kit_lefs,
               {"signal": arguments.signal_layers, "supply": arguments.supply_layer,
                "routing": [f"M{level}" for level in range(1, int(arguments.top_layer.lstrip("M")) + 1)]})
for corner in arguments.corners:
    check_placement(arguments.folder, corner)
compare(arguments.folder, arguments.corners, arguments.tolerance)

print()
if failures:
    print(f"FAIL: views, {len(failures)} failed")
    sys.exit(1)
print("PASS: views")
