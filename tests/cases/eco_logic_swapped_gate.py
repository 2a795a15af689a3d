#!/usr/bin/env python3
"""Bad input for the logic patch check: the revision B patch with one OR2 made an AND2."""

import json
import os
import subprocess
import sys

PATCH = "build/revb/logic_patch.json"
BAD = "build/checks/cases/eco_logic_swapped_gate"

with open(PATCH) as handle:
    patch = json.load(handle)
gate = next((gate for gate in patch["gates"] if gate["type"] == "sg13g2_or2_1"), None)
if gate is None:
    print(f"no sg13g2_or2_1 in {PATCH}")
    sys.exit(2)
gate["type"] = "sg13g2_and2_1"
print(f"{gate['name']} is now sg13g2_and2_1")

os.makedirs(BAD, exist_ok=True)
bad_patch = os.path.join(BAD, "logic_patch.json")
with open(bad_patch, "w") as handle:
    json.dump(patch, handle, indent=1)

command = ["make", "--no-print-directory", "revb-logic-check", f"REVB_CHECK_PATCH={bad_patch}",
           f"REVB_CHECK_WORK={BAD}/work"]
status = subprocess.run(command).returncode
sys.exit(1 if status != 0 else 0)
