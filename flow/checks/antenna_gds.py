"""Antenna ratios of a GDS, with every metal inside its macros, where a diode or driver protects a gate only from the metal that joins them.

    antenna_gds.py GDS TOPCELL FOLDER [--threads N] [--timeout SECONDS]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

# The kit's antenna deck flags a diode once for the whole net, so a driver
# or diode that only a higher metal joins protects the lower layers too.
# Its copy here drops that flag and gives each layer's ratio of a gate the
# value 0 where a diode joins the gate on that layer's connectivity. Each
# edit must match exactly once, or the kit's deck has changed and the check
# stops.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


# Figure of each rule's layer, as the deck names it
FIGURES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"FAIL antenna GDS: {message}")
    sys.exit(1)


def strict_deck(kit_folder, path):
    source = os.path.join(kit_folder, "antenna.drc")
    try:
        with open(source) as file:
            text = file.read()
    except OSError as error:
        fail(f"kit deck unreadable: {error}")
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"kit deck {source}: '{pattern}' matched {count} times, not once")

    # The copy lives outside the kit, so it is pointed at the kit's rule
    # values.
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_folder}'", text, flags=re.M)
    if count != 1:
        fail(f"kit deck {source}: script_dir set {count} times, not once")
    with open(path, "w") as file:
        file.write(text)


def read_report(path):
    """Items of each category of a KLayout report database."""
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"report {path} unreadable: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    items = root.find("items")
    if items is None or not categories:
        fail(f"report {path} has no categories or no item list")
    found = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        found.setdefault(category, []).append((cell, values))
    return categories, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} missing")
    kit_folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    os.makedirs(args.folder, exist_ok=True)
    deck = os.path.join(args.folder, "antenna_strict.drc")
    report = os.path.join(args.folder, "antenna.lyrdb")
    log = os.path.join(args.folder, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    strict_deck(kit_folder, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"klayout ran past {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"klayout did not start: {error}")
    if status != 0:
        fail(f"klayout exit {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    categories, found = read_report(report)
    rules = [name for name in categories if name.startswith("Ant.")]
    if not any(name.startswith("Ant.b_") for name in rules) or not any(name.startswith("Ant.d_") for name in rules):
        fail(f"report {report} lacks the cumulative metal or via rules")
    total = 0
    gates = set()
    for name in rules:
        items = found.get(name, [])
        total += len(items)
        if not items:
            continue
        figure = FIGURES.get(name.split("_", 1)[-1])
        ranked = []
        for cell, values in items:
            text = " ".join(values)
            polygon = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", text)
            value = re.search(r"\[#" + re.escape(figure or "") + r"\] float: ([-\d.e+]+)", text) if figure else None
            where = f"{cell} at {polygon.group(1)}, {polygon.group(2)}" if polygon else cell
            gates.add(where)
            ranked.append((float(value.group(1)) if value else float("nan"), where))
        ranked.sort(key=lambda entry: -entry[0] if entry[0] == entry[0] else 0)
        print(f"{name}: {len(items)} gates, worst " + "; ".join(f"{value:.1f} ({where})" for value, where in ranked[:3]))
    unknown = sorted(set(found) - set(rules))
    if unknown:
        fail(f"report {report} has items of unknown categories {unknown}")
    if total:
        fail(f"{len(gates)} gates over a ratio, {total} items in {args.gds} ({len(rules)} rules read, see {report})")
    print(f"PASS antenna GDS: {args.gds}, {len(rules)} rules, no gate over its ratio")


if __name__ == "__main__":
    main()
