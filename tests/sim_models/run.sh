#!/bin/bash
# Simulation models: the DSP PLL model against a drifting ADC clock.
cd "$(dirname "$0")/../.."
OUT=${OUT:-build/sim_models}
MODELS=${MODELS:-tests/sim_models/ecp5_models.v}
mkdir -p $OUT
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pll -Mdir $OUT/obj \
    tests/sim_models/tb_pll.sv $MODELS > $OUT/build.log 2>&1 || { tail -5 $OUT/build.log; echo "0 passed, 1 failed"; exit 1; }
timeout 300 $OUT/obj/Vtb_pll > $OUT/sim.log 2>&1
status=$?
grep -v '^- ' $OUT/sim.log
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $OUT/sim.log | tail -1)
[ -n "$line" ] && [ $status = 0 ] && [ "${line#*passed, }" = "0 failed" ]
