#!/usr/bin/env python3
"""Power breakdown of one level from flow/power/breakdown.tcl's tables.

usage: breakdown.py LEVEL OUT RUN_REPORT [TILE_REPORT]
"""
import csv
import json
import re
import sys
from collections import Counter, defaultdict

# The sum of the instances must give the sign-off figure within this share
TOLERANCE = 0.001

level, out, run_report = sys.argv[1:4]
tile_report = sys.argv[4] if len(sys.argv) > 4 else None


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def figure(path, key):
    try:
        with open(path) as file:
            value = json.load(file)["figures"][key]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: no figure {key} ({error})")
    return float(value)


def unit_of(name, cell):
    if cell == "bsc_tile":
        return "tiles"
    if name.startswith("spare_"):
        return "spares"
    parts = re.split(r"[/.]", name)[:-1]
    for part in parts:
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]$", "", part[2:])
    return "top level"


def strength(cell):
    found = re.search(r"_(\d+)$", cell)
    return int(found.group(1)) if found else 0


try:
    with open(f"{out}/instances.tsv") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    with open(f"{out}/clock_nets.tsv") as file:
        nets = list(csv.DictReader(file, delimiter="\t"))
except OSError as error:
    fail(str(error))
if not rows or not nets:
    fail("empty instance or clock net table")

try:
    with open(f"{out}/unannotated.txt") as file:
        unannotated = [line.strip() for line in file if line.strip()]
except OSError as error:
    fail(str(error))
if unannotated:
    fail(f"{len(unannotated)} pins without the run's activity, the first {unannotated[0]}")

sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lines = defaultdict(float)
units = defaultdict(lambda: defaultdict(float))
strengths = defaultdict(Counter)
tiles = 0
for row in rows:
    cell = row["cell"].removeprefix("sg13g2_")
    group = row["group"]
    total = float(row["total_w"]) * 1e3
    held = float(row["clock_only_w"]) * 1e3
    unit = unit_of(row["instance"], row["cell"])
    if row["cell"] == "bsc_tile":
        tiles += 1
        continue
    if group == "clock":
        line = "clock gates" if "lgcp" in cell else "tree buffers"
        lines[line] += total
        units[unit]["clock"] += total
    elif group == "register":
        lines["flip-flop clock pins"] += held
        lines["registers"] += total - held
        units[unit]["clock"] += held
        units[unit]["register"] += total - held
    elif group == "macro":
        lines["SRAM access (A_CLK)"] += held
        lines["SRAM input pins"] += total - held
        units[unit]["macro"] += total
    elif group == "combinational":
        lines["combinational"] += total
        units[unit]["combinational"] += total
    elif total > 0:
        fail(f"{row['instance']} ({row['cell']}) draws {total} mW outside every group")
    if group != "other" and not cell.startswith(("fill", "decap", "antenna", "tie")):
        strengths[group][strength(cell)] += 1

own = sum(lines.values())
tile_mw = 0.0
if tiles:
    if tile_report is None:
        fail(f"{tiles} tiles and no tile report")
    tile_mw = figure(tile_report, "power_mw")
    lines["tiles (their own run)"] = tiles * tile_mw
    units["tiles"]["macro"] = tiles * tile_mw
total = own + tiles * tile_mw
signoff = figure(run_report, "power_mw")
difference = total - signoff

groups = [
    ("clock network", ["tree buffers", "clock gates", "flip-flop clock pins"]),
    ("registers", ["registers"]),
    ("combinational", ["combinational"]),
    ("macros", ["SRAM access (A_CLK)", "SRAM input pins", "tiles (their own run)"]),
]

report = [f"{level} power at the typical corner, mW", ""]
report.append(f"{'group':<16}{'line':<26}{'mW':>9}{'share':>8}")
for group, members in groups:
    for member in members:
        if member in lines:
            report.append(f"{group:<16}{member:<26}{lines[member]:9.3f}{100 * lines[member] / total:7.1f}%")
            group = ""
report.append(f"{'total':<42}{total:9.3f}")
report.append(f"{'sign-off figure':<42}{signoff:9.3f}")
report.append(f"{'difference':<42}{difference:9.4f}")
report.append("")

report.append(f"{'unit':<18}{'clock':>9}{'register':>10}{'comb.':>9}{'macro':>9}{'total':>9}")
for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    cells = [parts.get(key, 0.0) for key in ("clock", "register", "combinational", "macro")]
    report.append(f"{unit:<18}" + "".join(f"{value:9.3f}" if i else f"{value:9.3f}" for i, value in enumerate(cells))
                  + f"{sum(cells):9.3f}")
report.append("")

sizes = sorted({size for counter in strengths.values() for size in counter})
report.append("cells by drive strength (fill, tap, tie and diode cells left out)")
report.append(f"{'group':<16}" + "".join(f"{'x' + str(size) if size else 'other':>7}" for size in sizes))
for group in ("clock", "register", "combinational", "macro"):
    if group in strengths:
        report.append(f"{group:<16}" + "".join(f"{strengths[group][size]:7d}" for size in sizes))
report.append("")

wire = sum(float(net["wire_f"]) for net in nets) * 1e15
pins = sum(float(net["pin_f"]) for net in nets) * 1e15
report.append(f"clock nets: {len(nets)}, wire {wire:.1f} fF, pins {pins:.1f} fF")
by_driver = defaultdict(lambda: [0, 0.0, 0.0])
for net in nets:
    entry = by_driver[net["driver"].removeprefix("sg13g2_")]
    entry[0] += 1
    entry[1] += float(net["wire_f"]) * 1e15
    entry[2] += float(net["pin_f"]) * 1e15
for driver, (count, wire_f, pin_f) in sorted(by_driver.items()):
    report.append(f"  {driver:<14}{count:6d} nets  wire {wire_f:9.1f} fF  pins {pin_f:9.1f} fF")

with open(f"{out}/breakdown.txt", "w") as file:
    file.write("\n".join(report) + "\n")
print("\n".join(report))

if abs(difference) > TOLERANCE * signoff:
    fail(f"the instances give {total:.3f} mW against the sign-off figure {signoff:.3f} mW")
