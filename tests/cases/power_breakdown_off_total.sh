#!/bin/sh
# The tile's breakdown against a sign-off figure 2% above its own sum must fail
set -u
good=build/power/bsc_tile
for file in instances.tsv clock_nets.tsv unannotated.txt; do
    test -f $good/$file || { echo "case: $good/$file is missing, run make power-tile"; exit 2; }
done
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
cp $good/instances.tsv $good/clock_nets.tsv $good/unannotated.txt $work/
python3 - "$work" <<'PY'
import csv, json, sys
work = sys.argv[1]
with open(f"{work}/instances.tsv") as file:
    total = sum(float(row["total_w"]) for row in csv.DictReader(file, delimiter="\t"))
with open(f"{work}/report.json", "w") as file:
    json.dump({"figures": {"power_mw": total * 1e3 * 1.02}}, file)
PY
python3 flow/power/breakdown.py bsc_tile $work $work/report.json > $work/log 2>&1
status=$?
tail -n 1 $work/log
exit $status
