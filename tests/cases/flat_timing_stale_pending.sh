#!/usr/bin/env bash
# Bad input for flat_timing.tcl: a pending row for a budget that the routed
# top meets (the core_clk spread at the fast corner), which must fail

set -u

folder=build/checks/cases/flat_stale
mkdir -p $folder
[ -f build/top/6_final.v ] || { echo "build/top/6_final.v missing"; exit 2; }
echo "bsc_top.flat_core_clk_spread_fast  a stale row: the spread meets its budget at this corner" > $folder/pending

FLAT_PENDING=$folder/pending FLAT_MODE=func FLAT_CORNER=fast \
    timeout 3600 sta -threads 3 -no_init -no_splash -exit flow/checks/flat_timing.tcl > $folder/flat_func_fast.log 2>&1
status=$?
grep -E '^(PASS|FAIL|PENDING) .*spread' $folder/flat_func_fast.log
if ! grep -q "^FAIL flat func fast core_clk spread: .*still lists bsc_top.flat_core_clk_spread_fast" $folder/flat_func_fast.log; then
    echo "the stale pending row did not fail the spread"
    exit 0
fi
exit $status
