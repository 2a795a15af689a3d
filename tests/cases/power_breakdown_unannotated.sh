#!/bin/sh
# A pin that kept no activity of the sign-off run must fail the tile's breakdown
set -u
good=build/power/bsc_tile
for file in instances.tsv clock_nets.tsv; do
    test -f $good/$file || { echo "case: $good/$file is missing, run make power-tile"; exit 2; }
done
test -f build/tile/signoff/report.json || { echo "case: build/tile/signoff/report.json is missing"; exit 2; }
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
cp $good/instances.tsv $good/clock_nets.tsv $work/
echo 'u_temp_correct/place761/A 0.00000e+00 0.000 unknown' > $work/unannotated.txt
python3 flow/power/breakdown.py bsc_tile $work build/tile/signoff/report.json > $work/log 2>&1
status=$?
tail -n 1 $work/log
exit $status
