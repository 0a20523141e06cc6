#!/bin/bash
# Line coverage of the RTL by the top-level testbench, over the scenarios in SCENARIOS.
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/coverage}
SCENARIOS=${SCENARIOS:-$(ls tests/top/scenario_*.svh | sed 's|.*/scenario_||; s|\.svh$||' | grep -vE '^(fullrate|settings_full)$')}
TARGET=${TARGET:-90}
mkdir -p $BUILD

fail() {
    echo "coverage: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in verilator verilator_coverage python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# SCENARIO LIST
for file in tests/top/scenario_*.svh; do
    echo "\`include \"$(basename $file)\""
done > $BUILD/scenarios.svh

# BUILD
SOURCES=""
for pattern in $(cat flow/rfi_top.f); do
    SOURCES="$SOURCES +incdir+$(dirname $pattern) $(ls $pattern)"
done
verilator --binary --timing -j ${JOBS:-3} --coverage-line --top-module tb_top \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --Mdir $BUILD/obj -o tb_top +incdir+tests/top +incdir+$BUILD \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O2 OPT_GLOBAL=-O1" \
    tests/sim_models/ecp5_models.v $SOURCES tests/top/adc_model.sv tests/top/spw_node.sv tests/top/tb_top.sv \
    > $BUILD/build.log 2>&1 || { tail -20 $BUILD/build.log; fail "Verilator build failed"; }

# SIMULATIONS
# Each scenario is checked as in the top-level run, so the figure comes only
# from runs that pass or whose failures are listed. SIM_JOBS scenarios run at
# once. With KEEP set, a scenario whose simulation ended with status 0 and
# left its coverage data in an earlier run is not run again, which is only
# sound when the RTL has not changed since that run.
for name in $SCENARIOS; do
    [ -f tests/top/scenario_$name.svh ] || fail "no scenario file tests/top/scenario_$name.svh"
    case_text=tests/cases/top_$name.txt
    [ -f $case_text ] || case_text=tests/cases/top_default.txt
    if [ -n "${KEEP:-}" ] && [ "$(cat $BUILD/$name/status 2>/dev/null)" = 0 ] && [ -f $BUILD/$name/coverage.dat ]; then
        echo "coverage: scenario $name kept from the earlier run"
        continue
    fi
    mkdir -p $BUILD/$name
    rm -f $BUILD/$name/sim.log $BUILD/$name/coverage.dat
    (
        PYTHONPATH=model python3 tests/top/gen_case.py $case_text --out $BUILD/$name/case \
            > $BUILD/$name/case.out 2>&1 || { echo 99 > $BUILD/$name/status; exit; }
        timeout ${TIME_LIMIT:-3600} $BUILD/obj/tb_top +scenario=$name +case_dir=$BUILD/$name/case \
            +log=$BUILD/$name/sim.log +verilator+coverage+file+$BUILD/$name/coverage.dat > $BUILD/$name/sim.out 2>&1
        echo $? > $BUILD/$name/status
    ) &
    while [ $(jobs -r | wc -l) -ge ${SIM_JOBS:-${JOBS:-3}} ]; do sleep 5; done
done
wait

# A scenario without coverage data is left out of the figure and fails the run.
checks=0
missing=""
files=""
for name in $SCENARIOS; do
    status=$(cat $BUILD/$name/status)
    python3 tests/top/check_top.py $BUILD/$name/sim.log --case $BUILD/$name/case --model model \
        --out $BUILD/$name/check --simulation-status $status > $BUILD/$name/check.out 2>&1 || checks=1
    echo "coverage: scenario $name, simulation exit $status, $(tail -n 1 $BUILD/$name/check.out)"
    if [ -f $BUILD/$name/coverage.dat ]; then
        files="$files $BUILD/$name/coverage.dat"
    else
        echo "coverage: scenario $name wrote no coverage data"
        missing="$missing $name"
    fi
done
[ -n "$files" ] || fail "no scenario wrote coverage data"

# REPORT
verilator_coverage --write-info $BUILD/coverage.info $files > $BUILD/merge.log 2>&1 \
    || { cat $BUILD/merge.log; fail "verilator_coverage failed"; }
verilator_coverage --annotate $BUILD/annotated --annotate-min 1 $files > $BUILD/annotate.log 2>&1 \
    || { cat $BUILD/annotate.log; fail "verilator_coverage --annotate failed"; }
python3 tests/coverage/report.py $BUILD/coverage.info --root rtl --target $TARGET \
    --out $BUILD/uncovered.txt --scenarios "$(echo $SCENARIOS)" --missing "$(echo $missing)"
result=$?
[ $checks -eq 0 ] || echo "coverage: a scenario failed its checks, see above"
[ -z "$missing" ] || { echo "coverage: no data from$missing"; result=1; }
exit $result
