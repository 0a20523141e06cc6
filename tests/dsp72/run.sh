#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/dsp72/sim}
rtl=${RTL:-$root/rtl}
here=$root/tests/dsp72
mkdir -p "$out"
passed=0
failed=0

# Adds the last "N passed, N failed" line of a log to the totals, or one failure without it
tally() {
    local name=$1 log=$2 status=$3
    local line
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name: no result line (exit $status)"
        failed=$((failed + 1))
        return
    fi
    echo "$name: $line"
    set -- $line
    passed=$((passed + $1))
    failed=$((failed + $3))
    if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
        failed=$((failed + 1))
    fi
}

sources="$rtl/common/secded_enc.v $rtl/ctrl/tmr_copy.v $rtl/ctrl/tmr_group.v
         $rtl/dsp72/dsp72_secded_dec.v $rtl/dsp72/dsp72_ram.v $rtl/dsp72/dsp72_pulse.v
         $rtl/dsp72/dsp72_flag_unit.v $rtl/dsp72/dsp72_spectrum_parity.v $rtl/dsp72/dsp72_core.v"

# LINT, SPLIT DECODER AND SPECTRUM FIFO PARITY, IN THE BACKGROUND
(
    if verilator --lint-only -Wall --top-module dsp72_core $sources > "$out/lint.log" 2>&1; then
        echo "1 passed, 0 failed" >> "$out/lint.log"
    else
        echo "0 passed, 1 failed" >> "$out/lint.log"
    fi
) &
lint_job=$!
(
    iverilog -g2005 -o "$out/tb_secded_split" "$here/tb_secded_split.v" "$rtl/common/secded_enc.v" \
        "$rtl/common/secded_dec.v" "$rtl/dsp72/dsp72_secded_dec.v" > "$out/split.log" 2>&1 &&
        vvp -n "$out/tb_secded_split" >> "$out/split.log" 2>&1
) &
split_job=$!
(
    iverilog -g2005 -s tb_spectrum_fifo -o "$out/tb_spectrum_fifo" "$here/tb_spectrum_fifo.v" \
        "$rtl/cdc/cdc_async_fifo.v" "$rtl/cdc/reset_sync.v" "$rtl/cdc/reset_replica.v" "$rtl/cdc/cdc_sync.v" $sources > "$out/fifo.log" 2>&1 &&
        vvp -n "$out/tb_spectrum_fifo" >> "$out/fifo.log" 2>&1
) &
fifo_job=$!

# DIRECTED TESTS OF THE PROTOCOL MODELS, IN THE BACKGROUND
# Each test runs from its own reset on one build, with no pacing and no upsets.
directed=(f8 f11 f12 f13 f14a f14b deposit)
(
    built=1
    if python3 "$here/gen_directed.py" --out "$out/directed" > "$out/directed_case.log" 2>&1; then
        verilator --cc --exe --build -O2 -j "${JOBS:-$(nproc)}" -Wno-fatal --Mdir "$out/directed_obj" -o tb_directed \
            --top-module dsp72_core "$here/tb_directed.vlt" $sources "$here/tb_directed.cpp" \
            > "$out/directed_build.log" 2>&1
        built=$?
    fi
    for test in "${directed[@]}"; do
        if [ $built -eq 0 ]; then
            "$out/directed_obj/tb_directed" "$out/directed/$test.txt" > "$out/directed_$test.log" 2>&1
            echo $? > "$out/directed_$test.status"
        else
            echo "0 passed, 1 failed" > "$out/directed_$test.log"
            echo 1 > "$out/directed_$test.status"
        fi
    done
) &
directed_job=$!

# REFERENCE AGAINST THE MODEL
python3 "$here/check_model.py" > "$out/model.log" 2>&1
status=$?
if [ $status -eq 0 ]; then echo "1 passed, 0 failed" >> "$out/model.log"; else echo "0 passed, 1 failed" >> "$out/model.log"; fi
tally model "$out/model.log" $status

# UNIT TESTBENCH (VERILATOR)
# The pacing seeds run side by side, and the first one writes the trace for the replay.
seeds=(${SEEDS:-${SEED:-1 2 3}})
python3 "$here/gen_case.py" --out "$out/case" ${GEN_ARGS:-} > "$out/case.log" 2>&1 || echo "0 passed, 1 failed" >> "$out/case.log"
verilator --cc --exe --build -O2 -j "${JOBS:-$(nproc)}" -Wno-fatal --Mdir "$out/obj" -o tb_dsp72 \
    --top-module dsp72_core "$here/tb_dsp72.vlt" $sources "$here/tb_dsp72.cpp" > "$out/build.log" 2>&1
built=$?
[ $built -eq 0 ] || tail -30 "$out/build.log"
unit_jobs=()
trace="$out/trace.txt"
for seed in "${seeds[@]}"; do
    if [ $built -eq 0 ]; then
        TRACE="$trace" TMR_GROUPS="${TMR_GROUPS:-$here/tmr_groups.txt}" "$out/obj/tb_dsp72" "$out/case" "$seed" \
            > "$out/unit_$seed.log" 2>&1 &
        unit_jobs+=($!)
    else
        echo "0 passed, 1 failed" > "$out/unit_$seed.log"
        unit_jobs+=("")
    fi
    trace=""
done
for i in "${!seeds[@]}"; do
    seed=${seeds[$i]}
    status=1
    if [ -n "${unit_jobs[$i]}" ]; then
        wait "${unit_jobs[$i]}"
        status=$?
    fi
    grep -v "passed, .* failed$" "$out/unit_$seed.log" | tail -12
    tally "unit, pacing seed $seed" "$out/unit_$seed.log" $status
done

# FOUR-STATE RUNS (ICARUS)

iverilog -g2005 -o "$out/tb_replay" "$here/tb_replay.v" $sources > "$out/replay.log" 2>&1 &&
    vvp -n "$out/tb_replay" +trace="$out/trace.txt" >> "$out/replay.log" 2>&1
status=$?
grep -v "passed, .* failed$" "$out/replay.log" | grep -v "finish called" | tail -5
tally replay "$out/replay.log" $status

wait $directed_job
for test in "${directed[@]}"; do
    grep -E "^(FAIL|F[0-9]+ )" "$out/directed_$test.log" | head -12
    tally "directed $test" "$out/directed_$test.log" "$(cat "$out/directed_$test.status" 2>/dev/null || echo 1)"
done

wait $lint_job
tally lint "$out/lint.log" 0
wait $split_job
tally decoder "$out/split.log" $?
wait $fifo_job
status=$?
grep -E "^(FAIL|words)" "$out/fifo.log"
tally "spectrum FIFO parity" "$out/fifo.log" $status

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
