#!/bin/bash
# Front-end frame alignment at capture slips.
set -u
cd "$(dirname "$0")/../.."
rtl=${PFB_RTL:-rtl/pfb}
out=${PFB_OUT:-build/pfb/capture_slips}
mkdir -p "$out"

verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_capture_slips \
    -Mdir "$out/obj" tests/pfb/tb_capture_slips.v "$rtl"/*.v rtl/common/secded_enc.v rtl/common/secded_dec.v \
    rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
timeout 300 "$out/obj/Vtb_capture_slips" > "$out/sim.log" 2>&1
status=$?
grep -v '^- ' "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$line" ] && [ "$status" = 0 ] && [ "${line#*passed, }" = "0 failed" ]
