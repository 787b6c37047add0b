#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_summary.py : registers of the ECO patch summary as Tcl
# ----------------------------------------------------------------------------

import json
import sys


def element(text):
    if any(char in text for char in "{}\\\n"):
        sys.exit(f"eco1_summary: name {text!r} cannot be passed on")
    return "{" + text + "}"


summary = json.load(open(sys.argv[1]))
for key in ("new_registers", "retired_registers"):
    if key not in summary:
        sys.exit(f"eco1_summary: {sys.argv[1]} has no {key}")

registers = []
for register in summary["new_registers"]:
    if register.get("clock") not in ("clk", "pclk"):
        sys.exit(f"eco1_summary: {register.get('name')} has no clock of clk or pclk")
    fields = [register["name"], register["clock"], register.get("icg") or ""]
    registers.append("{" + " ".join(element(field) for field in fields) + "}")

renamed = ["{" + element(pair["old"]) + " " + element(pair["new"]) + "}"
           for pair in summary.get("renamed_registers", [])]

print("new_registers {" + " ".join(registers) + "}")
print("renamed_registers {" + " ".join(renamed) + "}")
print("retired_registers {" + " ".join(element(name) for name in summary["retired_registers"]) + "}")
