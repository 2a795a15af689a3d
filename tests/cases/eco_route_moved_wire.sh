#!/usr/bin/env bash
# Bad input for the ECO route check: one untouched net has a segment moved
# by one Metal2 track (0.48 um), and the check must name that net

set -u

def=${ECO_CASE_DEF:-build/top/6_final.def}
folder=build/checks/cases/eco_route
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
tile_views=${TILE_VIEWS_DIR:-build/tile/views}
mkdir -p $folder
[ -f $def ] || { echo "$def missing"; exit 2; }

# The first net of the DEF stands for the touched one, and the first
# untouched net with a vertical Metal2 segment gets its wire moved.
python3 - "$def" $folder <<'SCRIPT' || exit 2
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()
start = text.index('\nNETS ')
names = re.findall(r'^    - (\S+)', text[start:], re.M)
pattern = re.compile(r'^(\s+NEW Metal2 \( )(\d+)( \d+ \) \( \* \d+ \))$', re.M)
match = pattern.search(text, text.index('\n    - ' + names[1] + ' ', start))
moved = re.findall(r'^    - (\S+)', text[start:match.start()], re.M)[-1]
shifted = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 480) + match.group(3) + text[match.end():]
with open(f'{folder}/moved.def', 'w') as file:
    file.write(shifted)
with open(f'{folder}/touched.txt', 'w') as file:
    file.write(names[0] + '\n')
with open(f'{folder}/moved.txt', 'w') as file:
    file.write(moved + '\n')
SCRIPT

python3 flow/top/eco_def.py check --touched $folder/touched.txt \
    --lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef \
    --lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $tile_views/bsc_tile.lef \
    $def $folder/moved.def > $folder/case.log 2>&1
status=$?
grep -E 'changed|FAIL|pass' $folder/case.log
if [ $status -eq 0 ]; then
    echo "the check passed a DEF with a moved wire"
    exit 0
fi
grep -qF "net $(cat $folder/moved.txt): wiring changed" $folder/case.log || {
    echo "the check failed for another reason, see $folder/case.log"
    exit 2
}
exit 1
