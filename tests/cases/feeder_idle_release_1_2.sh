#!/usr/bin/env bash
# Bad input for the feeder idle check: the feeder of release 1.2 (48dbd69),
# which loads address, data and mask of both halves in every cycle. Exits 1
# when the check fails on an idle half's pins, and 2 when it fails for any
# other reason or passes.

set -u

bad=build/checks/cases/feeder_idle_release_1_2
mkdir -p $bad
git show 48dbd69:rtl/bsc_sram_feeder.sv > $bad/bsc_sram_feeder.sv 2> $bad/git.log || {
    echo "case error: release 1.2's feeder is not in this checkout, see $bad/git.log"
    exit 2
}

flow/checks/feeder_idle $bad/bsc_sram_feeder.sv > $bad/check.log 2>&1
status=$?
cat $bad/check.log
if [ $status -eq 1 ] && grep -q 'pins changed at .* with memory_enable low' $bad/check.log; then
    exit 1
fi
echo "case error: the check exited $status without an idle pin failure"
exit 2
