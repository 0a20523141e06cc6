#!/bin/bash
# Builds the top-level testbench once and runs each scenario in SCENARIOS side by side.
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/top_tb}
SCENARIOS=${SCENARIOS:-default}
mkdir -p $BUILD

fail() {
    echo "top: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# RTL_ROOT points the build at a copy of rtl/ for mutation runs, MODELS at
# another copy of the primitive models
RTL_ROOT=${RTL_ROOT:-.}
MODELS=${MODELS:-tests/sim_models/ecp5_models.v}

# SCENARIO LIST
for file in tests/top/scenario_*.svh; do
    echo "\`include \"$(basename $file)\""
done > $BUILD/scenarios.svh.new
cmp -s $BUILD/scenarios.svh.new $BUILD/scenarios.svh || mv $BUILD/scenarios.svh.new $BUILD/scenarios.svh
rm -f $BUILD/scenarios.svh.new

# BUILD
SOURCES=""
for pattern in $(cat flow/rfi_top.f); do
    SOURCES="$SOURCES +incdir+$RTL_ROOT/$(dirname $pattern) $(ls $RTL_ROOT/$pattern)"
done
# JOBS sets the compile jobs, fewer on a machine short of memory
verilator --binary --timing -j ${JOBS:-8} --top-module tb_top -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --Mdir $BUILD/obj -o tb_top +incdir+tests/top +incdir+$BUILD \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O2 OPT_GLOBAL=-O1" \
    $MODELS $SOURCES tests/top/adc_model.sv tests/top/spw_node.sv tests/top/tb_top.sv \
    > $BUILD/build.log 2>&1 || { tail -20 $BUILD/build.log; fail "Verilator build failed"; }

# CASES AND SIMULATIONS
# A scenario uses tests/cases/top_NAME.txt where it exists, else the default case.
for name in $SCENARIOS; do
    [ -f tests/top/scenario_$name.svh ] || fail "no scenario file tests/top/scenario_$name.svh"
    case_text=tests/cases/top_$name.txt
    [ -f $case_text ] || case_text=tests/cases/top_default.txt
    mkdir -p $BUILD/$name
    rm -f $BUILD/$name/sim.log
    (
        PYTHONPATH=model python3 tests/top/gen_case.py $case_text --out $BUILD/$name/case \
            > $BUILD/$name/case.out 2>&1 || { echo 99 > $BUILD/$name/status; exit; }
        start=$(date +%s)
        timeout ${TIME_LIMIT:-1800} $BUILD/obj/tb_top +scenario=$name +case_dir=$BUILD/$name/case \
            +log=$BUILD/$name/sim.log > $BUILD/$name/sim.out 2>&1
        echo $? > $BUILD/$name/status
        echo $(( $(date +%s) - start )) > $BUILD/$name/seconds
    ) &
done
wait

# CHECKS
# CHECK_ARGS adds checker options, such as --corrupt-expected
failed=0
for name in $SCENARIOS; do
    status=$(cat $BUILD/$name/status)
    echo "top: scenario $name, simulation exit $status after $(cat $BUILD/$name/seconds 2>/dev/null) s"
    [ "$status" = 99 ] && { cat $BUILD/$name/case.out; failed=1; continue; }
    python3 tests/top/check_top.py $BUILD/$name/sim.log --case $BUILD/$name/case --model model \
        --out $BUILD/$name/check --simulation-status $status $CHECK_ARGS || failed=1
done
exit $failed
