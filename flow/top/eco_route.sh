#!/usr/bin/env bash
# bsc_top metal-only ECO route
#
#   flow/top/eco_route.sh ODB DEF NETS FOLDER
#
# ODB and DEF are the routed top after the ECO's connection changes, NETS
# lists the nets whose pins changed (one a line, as named in the DEF), and
# FOLDER receives eco_route.odb, eco_route.def, the logs and the reports.
# Each OpenROAD session runs on 4 threads.

set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 ODB DEF NETS FOLDER" >&2
    exit 2
fi
odb=$1
def=$2
nets=$3
folder=$4
threads=4
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
tile_views=${TILE_VIEWS_DIR:-build/tile/views}
sram_lef=$platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
openroad_run="openroad -threads $threads -no_init -no_splash -exit"
mkdir -p $folder/reports $folder/logs
export ECO_FOLDER=$folder ECO_ODB=$odb ECO_NETS=$nets TILE_VIEWS_DIR=$tile_views TOP_BUILD_DIR=$folder
export QT_QPA_PLATFORM=offscreen
start=$(date +%s)

step() {
    local name=$1
    shift
    echo "eco route: $name"
    if ! "$@" > $folder/logs/$name.log 2>&1; then
        tail -n 30 $folder/logs/$name.log
        echo "eco route: $name failed, see $folder/logs/$name.log"
        exit 1
    fi
    grep -h '^eco' $folder/logs/$name.log || true
}

# Other nets held, touched nets routed in a scratch session
step hold python3 flow/top/eco_def.py hold --tech-lef $platform/lef/sg13g2_tech.lef --touched $nets $def $folder/held.def
step route $openroad_run flow/top/eco_route.tcl

# New wiring spliced into the real DEF and database
step splice python3 flow/top/eco_def.py splice --touched $nets $def $folder/routed.def $folder/patched.def
step apply $openroad_run flow/top/eco_route_apply.tcl

# Every untouched net, cell and pin as before, touched nets joined
step check python3 flow/top/eco_def.py check --touched $nets --routed $folder/patched.def \
    --lef $platform/lef/sg13g2_tech.lef --lef $platform/lef/sg13g2_stdcell.lef \
    --lef $sram_lef --lef $tile_views/bsc_tile.lef $def $folder/eco_route.def

echo "eco route: done in $(( $(date +%s) - start )) s"
