#!/usr/bin/env bash
# Bad input for the fabric reset check: the packet FIFO and top of release 1.3
# (0e9cb00). Its entries clear with the fabric reset while the core side still
# reads them, since the core side sees the reset only through the fabric
# domain's synchronizer and then its own, so the decoder takes cleared words
# during a drain. Exits 1 when the check fails on a taken or executed word,
# and 2 when it fails for any other reason or passes.

set -u

bad=build/checks/cases/fabric_reset_release_1_3
rm -rf $bad
mkdir -p $bad
cp rtl/*.sv $bad/
for file in bsc_pkt_fifo.sv bsc_top.sv; do
    git show 0e9cb00:rtl/$file > $bad/$file 2> $bad/git.log || {
        echo "case error: release 1.3's $file is not in this checkout, see $bad/git.log"
        exit 2
    }
done

flow/checks/fabric_reset $bad > $bad/check.log 2>&1
status=$?
cat $bad/check.log
if [ $status -eq 1 ] && grep -Eq '^FAIL fabric reset (drain|window): (decoder took|arm_execute|executed|code_valid)' $bad/check.log; then
    exit 1
fi
echo "case error: the check exited $status without a taken or executed word"
exit 2
