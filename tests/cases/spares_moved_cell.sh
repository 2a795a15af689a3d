#!/usr/bin/env bash
# Bad input for the spares stage's check of unmoved cells: the list of the
# tree stage's places has one cell one site (0.48 um) to the east, and the
# stage must stop and name that cell

set -u

cts=${SPARES_CASE_DB:-build/top/4_2_cts.odb}
folder=build/checks/cases/spares
tile_views=${TILE_VIEWS_DIR:-build/tile/views}
[ -f $cts ] || { echo "$cts missing"; exit 2; }
rm -rf $folder
mkdir -p $folder/reports
ln -s $(realpath $cts) $folder/4_2_cts.odb
stage="openroad -threads 4 -no_init -no_splash -exit flow/top/spares.tcl"

# A good run writes the list and passes
QT_QPA_PLATFORM=offscreen TOP_BUILD_DIR=$folder TILE_VIEWS_DIR=$tile_views $stage > $folder/good.log 2>&1 || {
    echo "the stage failed on the good input, see $folder/good.log"
    exit 2
}
grep -E '^spares: all [0-9]+ cells of the tree stage in place$' $folder/good.log || {
    echo "the good run gave no count of unmoved cells, see $folder/good.log"
    exit 2
}

# The first cell that is no spare moves in the list
awk -F '\t' -v OFS='\t' '!done && $1 !~ /^spare_/ { $2 += 480; done = 1; print $1 > "/dev/stderr" } { print }' \
    $folder/objects/4_2_cts_places.tsv > $folder/moved.tsv 2> $folder/moved.txt
[ -s $folder/moved.txt ] || { echo "no cell to move in $folder/objects/4_2_cts_places.tsv"; exit 2; }

SPARES_PLACES=$folder/moved.tsv QT_QPA_PLATFORM=offscreen TOP_BUILD_DIR=$folder TILE_VIEWS_DIR=$tile_views \
    $stage > $folder/case.log 2>&1
status=$?
grep -E 'spares: .*(moved|in place)' $folder/case.log
if [ $status -eq 0 ]; then
    echo "the stage passed a list with a moved cell"
    exit 0
fi
grep -qF "tree stage moved, first $(cat $folder/moved.txt) " $folder/case.log || {
    echo "the stage failed for another reason, see $folder/case.log"
    exit 2
}
exit 1
