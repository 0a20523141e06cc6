#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/pfb/ooc}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS rtl/common/secded_enc.v rtl/common/secded_dec.v \
    rtl/pfb/pfb_tap_ram.v rtl/pfb/pfb_delay_ram.v rtl/pfb/pfb_report_ram.v rtl/pfb/pfb_tap_read.v rtl/pfb/pfb_tap_bank.v rtl/pfb/pfb_multiply.v rtl/pfb/pfb_filter.v \
    rtl/pfb/pfb_frontend.v rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v; \
    synth_ecp5 -nowidelut -top pfb_frontend -json $out/pfb_frontend.json; tee -o $out/stat.txt stat; \
    select -module pfb_frontend t:DP16KD; tee -o $out/ebr.txt dump"

# Every triplicated group of the queue and the staging register must be kept.
python3 tools/check_tmr_groups.py "$out/pfb_frontend.json" pfb_frontend tests/pfb/tmr_groups.txt

# Both tap RAM ports must read before they write.
modes=$(grep -E 'parameter .WRITEMODE_[AB]' "$out/ebr.txt" | sort | uniq -c)
echo "$modes"
echo "$modes" | grep -q 'NORMAL\|WRITETHROUGH' && { echo "DP16KD write mode is not READBEFOREWRITE" >&2; exit 1; }

for seed in ${SEEDS:-1 2 3}; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --json "$out/pfb_frontend.json" --freq 160 --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

# The last line of each log is the routed result.
for seed in ${SEEDS:-1 2 3}; do
    line=$(grep "Max frequency for clock" "$out/pnr_$seed.log" | tail -n 1)
    [ -n "$line" ] || { echo "seed $seed: no timing result" >&2; exit 1; }
    echo "seed $seed: $line"
done
