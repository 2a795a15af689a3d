#!/usr/bin/env bash
# Bad input for the fabric reset check: the current packet FIFO with the clear
# synchronizer's output stuck at 1 in the AND, so pops and the decoder's head
# follow the pin's synchronizer alone. A pulse that the fabric domain takes and
# the pin's synchronizer misses then clears both pointers while the core half
# keeps popping, and if the cleared write pointer crosses one edge after the
# read pointer clears, the decoder takes entry 0 again. Exits 1 when the check
# fails on a word taken around a pulse for the fabric half alone, and 2 when
# it fails for any other reason or passes.

set -u

bad=build/checks/cases/fabric_reset_clear_stuck
rm -rf $bad
mkdir -p $bad
cp rtl/*.sv $bad/

python3 - $bad/bsc_pkt_fifo.sv <<'PYTHON' || { echo "case error: the AND of the two synchronizers was not found exactly once"; exit 2; }
import sys

path = sys.argv[1]
text = open(path).read()
both = "assign fabric_rst_synced_n = fabric_pin_synced_n & fabric_clear_synced_n;"
if text.count(both) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(both, "assign fabric_rst_synced_n = fabric_pin_synced_n;"))
PYTHON

flow/checks/fabric_reset $bad > $bad/check.log 2>&1
status=$?
cat $bad/check.log
if [ $status -eq 1 ] && grep -Eq '^FAIL fabric reset short: decoder took .*, fabric-alone (drain|idle) trial ' $bad/check.log; then
    exit 1
fi
echo "case error: the check exited $status without a word taken wrongly around a pulse for the fabric half alone"
exit 2
