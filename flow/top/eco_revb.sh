#!/usr/bin/env bash
# Revision B: spares wired and routed, with other spares where one is blocked
#
#   flow/top/eco_revb.sh START_ODB PATCH FOLDER
#
# A spare's output was left open in revision A's routing, so a held wire
# can cover every access to it. The router then reports a short at that
# spare, which is set aside, and the patch is mapped and routed again, up
# to eight times. With the spares legalized among locked cells, revision
# A's wires cover more of their pins than before: the first run of release
# 1.3's layout still had 3 shorts after four attempts (8, 6, 4, 3).

set -euo pipefail

start=$1
patch=$2
folder=$3
mkdir -p $folder
exclude=$folder/excluded_spares.txt
: > $exclude
start_def=${start%.odb}.def
test -f $start_def || { echo "revb: no DEF $start_def beside the start database"; exit 1; }
status=0
python3 flow/top/eco_pin_access.py $start_def ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    > $exclude || status=$?
test $status -eq 0 || { echo "revb: the spare access script failed on $start_def"; exit 1; }
sed 's/^/revb: covered in revision A, set aside: /' $exclude

for attempt in 1 2 3 4 5 6 7 8; do
    echo "revb: attempt $attempt, $(wc -l < $exclude) spares set aside"
    attempt_folder=$folder/attempt_$attempt
    rm -rf $attempt_folder
    mkdir -p $attempt_folder
    ECO_START=$start ECO_PATCH=$patch ECO_OUT=$attempt_folder ECO_EXCLUDE=$exclude \
        openroad -threads 4 -no_init -no_splash -exit flow/top/eco_spares.tcl > $attempt_folder/connect.log 2>&1 || \
        { tail -n 30 $attempt_folder/connect.log; exit 1; }
    grep -h '^eco' $attempt_folder/connect.log
    if flow/top/eco_route.sh $attempt_folder/eco_connect.odb $attempt_folder/eco_connect.def \
            $attempt_folder/touched_nets.txt $attempt_folder/route; then
        cp $attempt_folder/route/eco_route.odb $folder/5_2_eco_route.odb
        cp $attempt_folder/touched_nets.txt $attempt_folder/spares_used.txt $folder/
        exit 0
    fi

    # Spares whose inputs stay over the antenna ratio
    # The ECO route can only jump a wire to a higher layer within Metal2 to
    # Metal4, and a long Metal3 run gets no jumper there. The spare at the
    # end of such a wire is set aside, so that the next mapping takes one
    # nearer its driver (an OR2 967 um from its buffer reads about 400
    # against 200 on Metal3).
    report=$attempt_folder/route/reports/drc.rpt
    antennas=$attempt_folder/route/reports/antennas.rpt
    if [ ! -s $report ] && [ -s $antennas ]; then
        blocked=$(sed -n 's|^ *Pin: *\(spare_[a-z]*_[0-9]*_[a-z0-9_]*\)/.*|\1|p' $antennas | sort -u)
        if [ -z "$blocked" ]; then
            echo "revb: the route failed on antennas at no spare, see $antennas"
            exit 1
        fi
        echo "$blocked" | tee -a $exclude | sed 's/^/revb: over the antenna ratio, set aside /'
        continue
    fi

    # Spares inside a router violation's box
    test -s $report || { echo "revb: the route failed without a router violation"; exit 1; }
    blocked=$(python3 - $report $attempt_folder/spares_used.txt <<'PYTHON'
import re
import sys

boxes = [tuple(float(value) for value in match)
         for match in re.findall(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', open(sys.argv[1]).read())]
for line in open(sys.argv[2]):
    if line.startswith('#'):
        continue
    gate, kind, spare, x0, y0, x1, y1 = line.split('\t')
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    if any(bx0 <= x1 and bx1 >= x0 and by0 <= y1 and by1 >= y0 for bx0, by0, bx1, by1 in boxes):
        print(spare)
PYTHON
)
    if [ -z "$blocked" ]; then
        echo "revb: no spare lies in the router's violations, see $report"
        exit 1
    fi
    echo "$blocked" | tee -a $exclude | sed 's/^/revb: set aside /'
done
echo "revb: no routable set of spares in eight attempts"
exit 1
