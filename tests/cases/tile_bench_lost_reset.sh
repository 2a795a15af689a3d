#!/usr/bin/env bash
# Bad inputs for the tile bench's reset test, each a bsc_tile with one
# register out of reset. Exits 1 when the bench fails on every one, as it
# must, and 0 when it passes any of them.

set -u

build=build/checks/cases/tile_bench_lost_reset
test_args="+test=reset_idle +seed=3 +period_ns=8.695"

fault() {
    echo "case error: $*"
    exit 2
}

# Inputs
command -v verilator > /dev/null || fault "verilator not found"
for file in rtl/bsc_tile.sv tb/bsc_tile_tb.sv tb/bsc_model_pkg.sv flow/checks/clock_gate_models.v; do
    [ -f "$file" ] || fault "$file is missing"
done

# Faults
# step_valid_t0: a step_valid seen in reset is taken as a step.
# attenuator_t4: the attenuator codes keep their last value through a reset.
declare -A edits=(
    [step_valid_t0]='s/valid_t0_q <= 1.b0;/valid_t0_q <= step_valid;/'
    [attenuator_t4]='s/atten_code_t4_q <= .0;/atten_code_t4_q <= atten_code_t4_q;/'
)

passed=0
for name in step_valid_t0 attenuator_t4; do
    bad=$build/$name
    mkdir -p $bad
    perl -pe "${edits[$name]}" rtl/bsc_tile.sv > $bad/bsc_tile.sv
    cmp -s rtl/bsc_tile.sv $bad/bsc_tile.sv && fault "$name: the reset was not found"

    timeout 600 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT --Mdir $bad/obj --top-module bsc_tile_tb -o bench \
        rtl/bsc_config_pkg.sv rtl/bsc_clock_gate.sv rtl/bsc_temp_correct.sv rtl/bsc_beam_accum.sv \
        rtl/bsc_phase_quant.sv rtl/bsc_atten_quant.sv $bad/bsc_tile.sv flow/checks/clock_gate_models.v \
        tb/bsc_model_pkg.sv tb/bsc_tile_tb.sv > $bad/build.log 2>&1 ||
        fault "$name: verilator failed, see $bad/build.log"

    # A failed assertion of the tile stops the run as a BENCH FAIL would.
    timeout 120 $bad/obj/bench $test_args > $bad/run.log 2>&1
    if grep -q -E '^BENCH FAIL|Assertion failed' $bad/run.log; then
        echo "$name: $(grep -m 1 -E '^BENCH FAIL|Assertion failed' $bad/run.log)"
    elif grep -q '^BENCH PASS' $bad/run.log; then
        echo "$name: the bench passed the faulty tile"
        passed=$((passed + 1))
    else
        fault "$name: the bench printed no result, see $bad/run.log"
    fi
done

[ $passed -eq 0 ] || exit 0
exit 1
