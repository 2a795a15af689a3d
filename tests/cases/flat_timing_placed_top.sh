#!/usr/bin/env bash
# Bad input for flat_timing.tcl: the top as placed, with no clock tree and
# with parasitics estimated from placement, which misses setup and hold and
# puts the clock arrival over the spread, insertion and offset budgets

set -u

folder=build/checks/cases/flat_placed
mkdir -p $folder
[ -f build/top/3_place.odb ] || { echo "build/top/3_place.odb missing"; exit 2; }

status=0
for corner in slow fast; do
    CASE_CORNER=$corner CASE_FOLDER=$folder openroad -threads 3 -no_init -no_splash -exit \
        tests/cases/flat_timing_placed_top.tcl > $folder/write_$corner.log 2>&1 ||
        { tail -n 20 $folder/write_$corner.log; exit 2; }
    # No pending rows, so that every budget is judged as it stands
    FLAT_PENDING=/dev/null FLAT_MODE=func FLAT_CORNER=$corner FLAT_TOP_NETLIST=$folder/3_place.v \
        FLAT_TOP_SPEF=$folder/3_place_$corner.spef \
        timeout 3600 sta -threads 3 -no_init -no_splash -exit flow/checks/flat_timing.tcl \
        > $folder/flat_func_$corner.log 2>&1 || status=1
    grep -E '^(PASS|FAIL) ' $folder/flat_func_$corner.log

    # Each clock budget must fail on its own as well
    for budget in spread insertion "level offset"; do
        if ! grep -qE "^FAIL flat func $corner core_clk $budget:" $folder/flat_func_$corner.log; then
            echo "the core_clk $budget budget did not fail at the $corner corner"
            exit 0
        fi
    done
done
exit $status
