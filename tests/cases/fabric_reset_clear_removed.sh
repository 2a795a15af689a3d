#!/usr/bin/env bash
# Bad input for the fabric reset check: the packet FIFO and top of release 1.3
# (0e9cb00) with only the entries' asynchronous clear removed. The core side
# still sees the fabric reset through both synchronizers, so it reads on for a
# few core edges after the fabric side has taken its last word, and an ARM
# transferred in the first fabric edges after fabric_rst_n falls executes.
# Exits 1 when the check fails on such a window word, and 2 when it fails for
# any other reason or passes.

set -u

bad=build/checks/cases/fabric_reset_clear_removed
rm -rf $bad
mkdir -p $bad
cp rtl/*.sv $bad/
for file in bsc_pkt_fifo.sv bsc_top.sv; do
    git show 0e9cb00:rtl/$file > $bad/$file 2> $bad/git.log || {
        echo "case error: release 1.3's $file is not in this checkout, see $bad/git.log"
        exit 2
    }
done

python3 - $bad/bsc_pkt_fifo.sv <<'PYTHON' || { echo "case error: the entry block of release 1.3's FIFO was not found"; exit 2; }
import re
import sys

path = sys.argv[1]
text = open(path).read()
block = re.compile(r"always_ff @\(posedge entry_clk or negedge fabric_rst_n\) begin\s*"
                   r"if \(!fabric_rst_n\) begin\s*word <= '0;\s*end else begin\s*word <= pkt_data;\s*end\s*end")
text, count = block.subn("always_ff @(posedge entry_clk) begin word <= pkt_data; end", text)
if count != 1:
    sys.exit(1)
open(path, "w").write(text)
PYTHON

flow/checks/fabric_reset $bad > $bad/check.log 2>&1
status=$?
cat $bad/check.log
if [ $status -eq 1 ] && grep -Eq '^FAIL fabric reset window: (arm_execute is 1|code_valid is 1|executed)' $bad/check.log; then
    exit 1
fi
echo "case error: the check exited $status without an executed window word"
exit 2
