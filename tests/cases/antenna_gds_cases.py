"""Good and bad GDS for the antenna check of the GDS.

An inverter of the kit's library has 600 um of Metal2 on its input, about
500 times its gate area. A diode joins that net on Metal2 in the good case
and only through Metal3 in the bad one, which the kit's own deck passes.
Writes build/checks/cases/antenna_*.gds and exits 0 when the good one
passes and the bad one fails.
"""

import os
import subprocess
import sys

import klayout.db as db

FOLDER = "build/checks/cases"
LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
DIODE_X = 20.0


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def write(name, diode_on_metal2):
    layout = db.Layout()
    layout.read(LIBRARY)
    top = layout.create_cell("antenna_case")
    for cell_name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", DIODE_X)):
        cell = layout.cell(cell_name)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    # Inverter input (its Metal1 pin A) and 600 um of Metal2 to the west
    box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
    box(top, layout, METAL2, -600.0, 1.54, 0.62, 1.83)

    # Diode pin A, up to Metal2
    box(top, layout, VIA1, DIODE_X + 0.41, 1.59, DIODE_X + 0.60, 1.78)
    if diode_on_metal2:
        box(top, layout, METAL2, 0.30, 1.54, DIODE_X + 0.66, 1.83)
    else:
        box(top, layout, METAL2, DIODE_X + 0.35, 1.54, DIODE_X + 0.66, 1.83)
        box(top, layout, VIA2, 0.37, 1.59, 0.56, 1.78)
        box(top, layout, VIA2, DIODE_X + 0.41, 1.59, DIODE_X + 0.60, 1.78)
        box(top, layout, METAL3, 0.30, 1.50, DIODE_X + 0.66, 1.87)

    # Only the case's own cells are written
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    path = os.path.join(FOLDER, name)
    layout.write(path)
    return path


os.makedirs(FOLDER, exist_ok=True)
good = write("antenna_good.gds", True)
bad = write("antenna_bad.gds", False)

check = [os.environ.get("PYTHON_EXE", sys.executable), "flow/checks/antenna_gds.py"]
good_status = subprocess.run(check + [good, "antenna_case", os.path.join(FOLDER, "antenna_good"), "--threads", "1"]).returncode
bad_status = subprocess.run(check + [bad, "antenna_case", os.path.join(FOLDER, "antenna_bad"), "--threads", "1"]).returncode
print(f"antenna cases: good exit {good_status}, bad exit {bad_status}")
sys.exit(0 if good_status == 0 and bad_status != 0 else 1)
