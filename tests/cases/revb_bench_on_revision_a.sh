#!/usr/bin/env bash
# Bad input for revision B's bench: the released RTL, which drops opcode 6.
# Runs the ABORT tests of the patched bench against RTL_DIR (rtl by default)
# and exits 1 when every one of them fails, as it must on revision A, and 0
# when any passes. With build/revb/src/rtl every test must pass.
#   revb_bench_on_revision_a.sh [RTL_DIR]

set -u

rtl=${1:-rtl}
build=build/checks/cases/revb_bench_on_revision_a
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=("+test=abort +seed=10" "+test=abort_strobe +seed=11" "+test=abort_reset +seed=12")

fault() {
    echo "case error: $*"
    exit 2
}

# Inputs
for tool in verilator patch timeout; do
    command -v $tool > /dev/null || fault "$tool not found"
done
for file in design.json eco/revision_b/tb.patch tb/bsc_model_pkg.sv tb/bsc_top_tb.sv \
    flow/checks/clock_gate_models.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$file" ] || fault "$file is missing"
done
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fault "design.json has no file list"
sources=$(echo "$sources" | sed "s|rtl/|$rtl/|g")
for file in $sources; do
    [ -f "$file" ] || fault "$file is missing"
done

# Patched bench
rm -rf $build
mkdir -p $build/src
cp -R tb $build/src/
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $build/src < eco/revision_b/tb.patch \
    > $build/patch.log 2>&1 || fault "eco/revision_b/tb.patch does not apply, see $build/patch.log"

timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL --Mdir $build/obj --top-module bsc_top_tb -o bench \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    flow/checks/clock_gate_models.v $sources $build/src/tb/bsc_model_pkg.sv $build/src/tb/bsc_top_tb.sv \
    > $build/build.log 2>&1 || fault "verilator failed, see $build/build.log"

# Runs
# A failed assertion stops the run as a BENCH FAIL does.
passed=0
for args in "${tests[@]}"; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    timeout 120 $build/obj/bench $args +period_ns=8.695 > $build/$name.log 2>&1
    if grep -q -E '^BENCH FAIL|Assertion failed' $build/$name.log; then
        echo "$name: $(grep -m 1 -E '^BENCH FAIL|Assertion failed' $build/$name.log)"
    elif grep -q '^BENCH PASS' $build/$name.log; then
        echo "$name: BENCH PASS on $rtl"
        passed=$((passed + 1))
    else
        fault "$name: the bench printed no result, see $build/$name.log"
    fi
done

[ $passed -eq 0 ] || exit 0
exit 1
