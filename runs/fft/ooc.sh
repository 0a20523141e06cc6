#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/fft/ooc
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS rtl/fft/fft_delay.v rtl/fft/fft_stage.v rtl/fft/fft_rotate.v \
    rtl/fft/fft_twiddle.v rtl/fft/fft_twiddle_rom.v rtl/fft/fft2048.v rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v; \
    synth_ecp5 -nowidelut -top fft2048 -json $out/fft2048.json; tee -o $out/stat.txt stat"
python3 tools/check_tmr_groups.py "$out/fft2048.json" fft2048 tests/fft/tmr_groups.txt

for seed in ${SEEDS:-1 2 3}; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --json "$out/fft2048.json" --freq 128 --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
    runs="$runs $!"
done
status=0
for run in $runs; do
    wait $run || status=1
done

grep -h "Max frequency for clock" "$out"/pnr_*.log
exit $status
