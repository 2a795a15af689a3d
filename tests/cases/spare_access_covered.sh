#!/usr/bin/env bash
# Bad input for the spare access check: revision A's routed DEF with one
# more net whose Metal2 wires run along every track over the first spare
# gate, so that none of its pins can be reached; the check must fail and
# name that spare

set -u

def=${SPARE_ACCESS_CASE_DEF:-build/top/6_final.def}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
folder=build/checks/cases/spare_access
[ -f $def ] || { echo "$def missing"; exit 2; }
rm -rf $folder
mkdir -p $folder

# The good input passes
python3 flow/top/eco_pin_access.py --check $def $lef > $folder/good.txt 2> $folder/good.log || {
    cat $folder/good.log
    echo "the check failed on the good input"
    exit 2
}

# One net covers the first spare gate
python3 - $def $folder/covered.def $folder/spare.txt <<'PYTHON' || exit 2
import re
import sys

source, target, named = sys.argv[1:4]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start, step = (int(value) for value in re.search(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal2", text).groups())
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
found = re.search(r"-\s+(spare_[a-z]+_\d+_(?!dff)\S+)\s+(sg13g2_(?!tie)\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                  components)
if not found:
    sys.exit("no spare gate in the DEF")
name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
# As wide as the widest spare gate (mux2_1), a row high
width = 4.8
first = start + -(-(x - start) // step) * step
segments = []
track = first
while track <= x + int(width * scale):
    segments.append(f"Metal2 ( {track} {y} ) ( * {y + int(3.78 * scale)} )")
    track += step
net = "    - case_cover_net + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(segments) + " ;\n"
heading = re.search(r"\nNETS (\d+) ;\n", text)
text = text[:heading.start()] + f"\nNETS {int(heading.group(1)) + 1} ;\n" + net + text[heading.end():]
open(target, "w").write(text)
open(named, "w").write(name + "\n")
PYTHON

python3 flow/top/eco_pin_access.py --check $folder/covered.def $lef > $folder/case.txt 2> $folder/case.log
status=$?
cat $folder/case.log
if [ $status -eq 0 ]; then
    echo "the check passed a DEF with a covered spare"
    exit 0
fi
if [ $status -ne 1 ] || ! grep -qxF "$(cat $folder/spare.txt)" $folder/case.txt; then
    echo "the check failed for another reason, or did not name $(cat $folder/spare.txt)"
    exit 2
fi
exit 1
