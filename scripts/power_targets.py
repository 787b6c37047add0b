#!/usr/bin/env python3
# ============================================================================
# power_targets.py : power of each operating mode against its target
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--targets", required=True)
parser.add_argument("--results", required=True, help="folder of the MODE.json files")
args = parser.parse_args()


def figure(result, name):
    if name == "power_mw":
        return result["power_mw"]
    if name.startswith("leakage_") and name.endswith("_cells_mw"):
        corner = name[len("leakage_"):-len("_cells_mw")]
        return result["leakage_by_corner"][corner]["cells_mw"]
    raise KeyError(name)


# Targets: mode, figure, bound in mW, one a line
failures = 0
checked = 0
for number, line in enumerate(open(args.targets), 1):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 3:
        print(f"FAIL: {args.targets} line {number} is not 'mode figure bound'")
        failures += 1
        continue
    mode, name, bound = fields[0], fields[1], float(fields[2])
    path = os.path.join(args.results, mode + ".json")
    try:
        result = json.load(open(path))
        value = figure(result, name)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {mode} {name}: no figure in {path} ({error})")
        failures += 1
        continue
    if result.get("failures"):
        print(f"FAIL: {mode}: its power run has failures, {result['failures'][0]}")
        failures += 1
    checked += 1
    verdict = "pass" if value <= bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict:4s}  {mode:9s} {name:24s} {value:9.3f} mW, target at most {bound:.3f} mW")

if checked == 0:
    print(f"FAIL: no target in {args.targets}")
    sys.exit(1)
print(f"FAIL: power targets, {failures} missed" if failures else f"PASS: power targets, {checked} met")
sys.exit(1 if failures else 0)
