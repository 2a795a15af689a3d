#!/usr/bin/env python3
"""Bad input for the logic patch check: a bypassed gate whose load was never moved."""

import json
import os
import subprocess
import sys

PATCH = "build/revb/logic_patch.json"
BAD = "build/checks/cases/eco_logic_loaded_bypass"

with open(PATCH) as handle:
    patch = json.load(handle)
if not patch.get("bypassed"):
    print(f"no bypassed gate in {PATCH}")
    sys.exit(2)
net = patch["bypassed"][0]["net"]
kept = [move for move in patch["moves"] if move["from"] != net]
if len(kept) == len(patch["moves"]):
    print(f"no move from {net} in {PATCH}")
    sys.exit(2)
patch["moves"] = kept
print(f"moves from {net} dropped, {patch['bypassed'][0]['instance']} still listed as bypassed")

os.makedirs(BAD, exist_ok=True)
bad_patch = os.path.join(BAD, "logic_patch.json")
with open(bad_patch, "w") as handle:
    json.dump(patch, handle, indent=1)

# The check must fail on the bypassed gate itself, ahead of the simulation.
command = ["make", "--no-print-directory", "revb-logic-check", f"REVB_CHECK_PATCH={bad_patch}",
           f"REVB_CHECK_WORK={BAD}/work"]
run = subprocess.run(command, capture_output=True, text=True)
sys.stdout.write(run.stdout)
sys.stdout.write(run.stderr)
if run.returncode != 0 and "bypassed gate" in run.stderr:
    sys.exit(1)
sys.exit(0 if run.returncode == 0 else 3)
