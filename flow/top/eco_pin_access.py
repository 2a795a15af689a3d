#!/usr/bin/env python3
"""Spare cells whose pins revision A's Metal2 wires cover.

usage: eco_pin_access.py [--check] DEF CELL_LEF > spares.txt

A spare pin is reached through a Via1 on a Metal2 track that crosses its
Metal1 shape, or off the track where no track crosses the shape far enough
inside. A track is taken where a wire of another net runs along it
over most of the pin, or beside it closer than the spacing. A spare with a
signal pin on which every track is taken is listed. With --check, the
script is the spare access check of the routed top: it exits 1 when any
spare is listed. A DEF or LEF that it cannot read exits 2.
"""
import re
import sys
from collections import defaultdict

# Metal2 half width plus spacing, the share of a pin that a wire must cover,
# and the Metal1 that a Via1 needs on each side of its centre
REACH = 0.10 + 0.21
COVER = 0.8
VIA_REACH = 0.105

arguments = sys.argv[1:]
check = "--check" in arguments
arguments = [argument for argument in arguments if argument != "--check"]
if len(arguments) != 2:
    print(__doc__, file=sys.stderr)
    sys.exit(2)
def_path, lef_path = arguments


def fail(message):
    print(f"eco_pin_access: {message}", file=sys.stderr)
    sys.exit(2)


# Metal1 pin shapes of each cell
pins = defaultdict(dict)
sizes = {}
macro = pin = None
layer = ""
with open(lef_path) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
            pins[macro].pop(pin, None)
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "Metal1":
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[macro].setdefault(pin, []).append((x0, y0, x1, y1))
        elif words[0] == "POLYGON" and pin and layer == "Metal1":
            values = [float(word) for word in words[1:] if word != ";"]
            xs, ys = values[0::2], values[1::2]
            pins[macro].setdefault(pin, []).append((min(xs), min(ys), max(xs), max(ys)))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

with open(def_path) as file:
    text = file.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
tracks = re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal2", text)
if not units or not tracks:
    fail("no UNITS or Metal2 TRACKS in the DEF")
scale = float(units.group(1))
track_start, track_step = int(tracks.group(1)) / scale, int(tracks.group(2)) / scale

# Spare cells and their places
spares = {}
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master not in pins or "tie" in master:
        continue
    spares[name] = (master, int(x) / scale, int(y) / scale, orient)
if not spares:
    fail("no placed spare cell in the DEF")

# Metal2 wires of every net, and the net on each spare pin
wires = []
pin_net = {}
nets = text[text.index("\nNETS"):text.index("END NETS")]
for block in nets.split("\n    - ")[1:]:
    net = block.split()[0]
    for inst, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
        if inst in spares:
            pin_net[(inst, pin_name)] = net
    for segment in re.findall(r"Metal2((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", block):
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.append((net, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if len(points) == 1:
            x, y = points[0]
            wires.append((net, x, y, x, y))
if not wires:
    fail("no Metal2 wire in the DEF")

# Wires by column of 10 um, to keep the search short
columns = defaultdict(list)
for wire in wires:
    for column in range(int((wire[1] - REACH) // 10), int((wire[3] + REACH) // 10) + 1):
        columns[column].append(wire)


def place(master, x, y, orient, rect):
    width, height = sizes[master]
    x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return x + x0, y + y0, x + x1, y + y1


def via_places(left, right):
    """Metal2 columns where a Via1 fits on a Metal1 shape: every track that
    crosses it, or, on a shape that no track crosses far enough inside, the
    place nearest a track, which the router's pin access also takes."""
    first = int(-(-(left + 0.1 - track_start) // track_step))
    places = []
    track = track_start + first * track_step
    while track <= right - 0.1 + 1e-9:
        places.append(track)
        track += track_step
    if not places and right - left >= 2 * VIA_REACH - 1e-9:
        low, high = left + VIA_REACH, right - VIA_REACH
        nearest = track_start + round((0.5 * (low + high) - track_start) / track_step) * track_step
        places.append(min(max(nearest, low), high))
    return places


blocked = []
for name, (master, x, y, orient) in sorted(spares.items()):
    for pin_name, rects in pins[master].items():
        own = pin_net.get((name, pin_name))
        free = False
        for rect in rects:
            left, bottom, right, top = place(master, x, y, orient, rect)
            for column in via_places(left, right):
                covered = 0.0
                for net, wx0, wy0, wx1, wy1 in columns[int(column // 10)]:
                    if net == own or wx1 < column - REACH or wx0 > column + REACH:
                        continue
                    covered += max(0.0, min(top, wy1 + REACH) - max(bottom, wy0 - REACH))
                if covered < COVER * (top - bottom):
                    free = True
                    break
            if free:
                break
        if not free:
            blocked.append(name)
            break

for name in blocked:
    print(name)
print(f"eco_pin_access: {len(blocked)} of {len(spares)} spares with a covered pin", file=sys.stderr)
if check:
    verdict = "FAIL" if blocked else "PASS"
    print(f"{verdict} spare access: {len(blocked)} of {len(spares)} spares with a covered pin", file=sys.stderr)
    sys.exit(1 if blocked else 0)
