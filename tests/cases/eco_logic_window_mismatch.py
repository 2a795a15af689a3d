#!/usr/bin/env python3
"""Bad input for the window comparison of the logic patch: an a21oi where the o21ai belongs."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "eco"))
import logic_patch  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# nand2(A=side, B=or2(old, abort)), whose window is o21ai(A1=old, A2=abort, B1=side)
library = logic_patch.read_liberty(LIBERTY)
old, abort, side, top = ("old", 10), ("old", 11), ("old", 12), ("new", "chain:1")
chain = [{"type": "sg13g2_or2_1", "inputs": {"A": old, "B": abort}, "output": {"X": top}}]
gate_pins = {"A": side, "B": top}
function = library["sg13g2_nand2_1"].pins["Y"]["function"]


def window(cell_type):
    result = ("new", "window:1")
    return [{"type": cell_type, "inputs": {"A1": old, "A2": abort, "B1": side}, "output": {"Y": result}}], result


good = logic_patch.compare_window("good", chain, function, gate_pins, *window("sg13g2_o21ai_1"), library)
print(f"o21ai window matches over {good} inputs")
try:
    logic_patch.compare_window("bad", chain, function, gate_pins, *window("sg13g2_a21oi_1"), library)
except logic_patch.Failure as error:
    print(f"FAIL {error}")
    sys.exit(1)
print("a21oi window was not caught")
sys.exit(0)
