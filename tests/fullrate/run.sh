#!/bin/bash
# Full-rate run of the top-level testbench: one long integration with the diagnostic stream.
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/fullrate}
INTERVALS=${INTERVALS:-138}
LONG=${LONG:-}
THREADS=${THREADS:-1}
CASE=${CASE:-tests/cases/top_fullrate.txt}
SCENARIO=${SCENARIO:-fullrate}
mkdir -p $BUILD

fail() {
    echo "fullrate: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# SCENARIO LIST
# Only the scenario run is built, so scenarios in progress elsewhere cannot
# break a build that has to start on time.
[ -f tests/top/scenario_$SCENARIO.svh ] || fail "no scenario file tests/top/scenario_$SCENARIO.svh"
echo "\`include \"scenario_$SCENARIO.svh\"" > $BUILD/scenarios.svh

# BUILD
# The RTL is copied first, so the record can name the exact sources of a run
# that lasts hours.
rm -rf $BUILD/rtl
cp -r rtl $BUILD/rtl
rm -rf $BUILD/tb
mkdir -p $BUILD/tb
cp -r tests/top $BUILD/tb/top
[ -d tests/faults ] && cp -r tests/faults $BUILD/tb/faults
cp tests/sim_models/ecp5_models.v $BUILD/tb
(git rev-parse HEAD; git status --short rtl tests/top tests/faults tests/sim_models;
 cat $(find $BUILD/rtl $BUILD/tb -type f | sort) | sha1sum) > $BUILD/sources.txt
SOURCES=""
for pattern in $(cat flow/rfi_top.f); do
    SOURCES="$SOURCES +incdir+$BUILD/$(dirname $pattern) $(ls $BUILD/$pattern)"
done
start=$(date +%s)
verilator --binary --timing -j ${JOBS:-5} --threads $THREADS -O3 --top-module tb_top \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DNO_DIAGNOSTIC_PROBES \
    --Mdir $BUILD/obj -o tb_top +incdir+$BUILD/tb/top +incdir+$BUILD \
    -MAKEFLAGS "OPT_SLOW=-O1 OPT_FAST=-O3 OPT_GLOBAL=-O2" \
    $BUILD/tb/ecp5_models.v $SOURCES $BUILD/tb/top/adc_model.sv $BUILD/tb/top/spw_node.sv $BUILD/tb/top/tb_top.sv \
    > $BUILD/build.log 2>&1 || { tail -20 $BUILD/build.log; fail "Verilator build failed"; }
echo "fullrate: build took $(( $(date +%s) - start )) s"

# STREAM
# The checker needs the samples up to the last interval, and the ADC starts
# well inside the margin of 1,024 frames. A run with shorter intervals sets
# FRAMES and MODEL_FRAMES from its own plan.
FRAMES=${FRAMES:-$(( INTERVALS * 384 + 1024 ))}
MODEL_FRAMES=${MODEL_FRAMES:-$(( INTERVALS * 384 + 768 ))}
PYTHONPATH=model python3 tests/fullrate/gen_stream.py $CASE --out $BUILD/case --frames $FRAMES \
    ${LONG:+--long $LONG} || fail "stream generation failed"

# SIMULATION
# While the simulation runs, the model is run once over every frame of the
# run as soon as the log holds the first interval, and the packets received
# so far are compared every CHECK_EVERY seconds.
# STEPS thins out the time steps of the models: lanes that change on the ADC
# clock edges and a node that polls every 200 ns in Run.
LIMIT_NS=$(( (INTERVALS + 4) * 8192000 + 20000000 ))
STEPS=${STEPS-+adc_edge_lanes +node_run_poll=200}
rm -f $BUILD/sim.log $BUILD/status
rm -rf $BUILD/check
start=$(date +%s)
(
    timeout ${TIME_LIMIT:-18000} $BUILD/obj/tb_top +scenario=$SCENARIO +case_dir=$BUILD/case +log=$BUILD/sim.log \
        +intervals=$INTERVALS +time_limit=$LIMIT_NS $(cat $BUILD/case/plusargs) $STEPS > $BUILD/sim.out 2>&1
    echo $? > $BUILD/status
) &

# partial_check [--reuse-model]: compares the complete lines of the log so far
partial_check() {
    sed '$d' $BUILD/sim.log > $BUILD/partial.log
    python3 tests/top/check_top.py $BUILD/partial.log --case $BUILD/case --model model --out $BUILD/check \
        --model-frames $MODEL_FRAMES "$@" > $BUILD/partial.out 2>&1
    echo "fullrate: after $(( $(date +%s) - start )) s, $(grep -c '^interval ' $BUILD/partial.log) intervals," \
        "$(grep -E '^[0-9]+ passed' $BUILD/partial.out) (the log is incomplete, so its end checks fail)"
}

while [ ! -f $BUILD/status ] && ! grep -q "^interval " $BUILD/sim.log 2>/dev/null; do sleep 10; done
if [ ! -f $BUILD/status ]; then
    sleep 60
    partial_check
fi
last=$(date +%s)
while [ ! -f $BUILD/status ]; do
    sleep 10
    if [ $(( $(date +%s) - last )) -ge ${CHECK_EVERY:-1800} ]; then
        partial_check --reuse-model
        last=$(date +%s)
    fi
done
status=$(cat $BUILD/status)
seconds=$(( $(date +%s) - start ))
echo "fullrate: simulation exit $status after $seconds s"
echo $seconds > $BUILD/seconds

# CHECKS
failed=0
reuse=""
[ -f $BUILD/check/segment0.expected ] && reuse=--reuse-model
python3 tests/top/check_top.py $BUILD/sim.log --case $BUILD/case --model model --out $BUILD/check \
    --model-frames $MODEL_FRAMES --simulation-status $status $reuse || failed=1
python3 tests/fullrate/check_fullrate.py $BUILD/sim.log --expected $BUILD/check/segment0.expected \
    --seconds $seconds --intervals $INTERVALS $PLAN_ARGS || failed=1
exit $failed
