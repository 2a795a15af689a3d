#!/usr/bin/env bash
# Bad input for the fabric reset check: the current packet FIFO with its read
# pointer cleared on the pin's synchronizer as well as on the fabric domain's
# reset. A fabric_rst_n pulse shorter than the minimum can then clear the read
# pointer while the write pointer keeps its place, and the core reads words
# again or reads entries that were never written. Exits 1 when the check fails
# on a word taken around a short pulse, and 2 when it fails for any other
# reason or passes.

set -u

bad=build/checks/cases/fabric_reset_pin_only
rm -rf $bad
mkdir -p $bad
cp rtl/*.sv $bad/

python3 - $bad/bsc_pkt_fifo.sv <<'PYTHON' || { echo "case error: the read pointer's clear was not found exactly once"; exit 2; }
import sys

path = sys.argv[1]
text = open(path).read()
clear = "end else if (!fabric_clear_synced_n) begin"
if text.count(clear) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(clear, "end else if (!fabric_rst_synced_n) begin"))
PYTHON

flow/checks/fabric_reset $bad > $bad/check.log 2>&1
status=$?
cat $bad/check.log
if [ $status -eq 1 ] && grep -Eq '^FAIL fabric reset short: decoder took' $bad/check.log; then
    exit 1
fi
echo "case error: the check exited $status without a word taken wrongly around a short pulse"
exit 2
