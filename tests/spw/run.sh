#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/spw/sim}
mkdir -p "$out"
sources="$rtl/spw/*.v $rtl/cdc/*.v $rtl/ctrl/tmr_copy.v $rtl/ctrl/tmr_group.v"
total_passed=0
total_failed=0

# Adds the summary line of one step; a step without one counts as a failure.
tally() {
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -n 1)
    if [ -z "$line" ]; then
        echo "$1: no result line (exit $3)"
        tail -n 5 "$2"
        total_failed=$((total_failed + 1))
        return
    fi
    echo "$1: $line"
    total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
    if [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ] && [ "$3" -ne 0 ]; then
        echo "$1: exit $3"
        total_failed=$((total_failed + 1))
    fi
}

# LINT
if verilator --lint-only -Wall --top-module spw_links $sources > "$out/lint.log" 2>&1; then
    echo "1 passed, 0 failed" >> "$out/lint.log"
else
    echo "0 passed, 1 failed" >> "$out/lint.log"
    grep -E '%(Warning|Error)' "$out/lint.log" | head -n 10
fi
tally lint "$out/lint.log" 0

# TRIPLICATION KEPT THROUGH SYNTHESIS
rm -f "$out/spw_links.json"
yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS $sources; synth_ecp5 -nowidelut -top spw_links -json $out/spw_links.json" \
    > /dev/null 2>&1
python3 "$root/tools/check_tmr_groups.py" "$out/spw_links.json" spw_links "$here/tmr_groups.txt" > "$out/check_tmr.log" 2>&1
tally check_tmr "$out/check_tmr.log" $?

# ICARUS TESTBENCHES
for bench in tb_spw_codec tb_spw_links; do
    rm -f "$out/$bench.vvp"
    iverilog -g2005 -Wall -Wno-timescale -o "$out/$bench.vvp" -s $bench \
        "$here/$bench.v" "$here/spw_peer.v" $sources > "$out/$bench.build.log" 2>&1
    vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
    status=$?
    grep '^FAIL' "$out/$bench.log"
    tally $bench "$out/$bench.log" $status
done

# POINTER UPSETS IN THE PACKET FIFO
rm -f "$out/tb_packet_upset.vvp"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_packet_upset.vvp" -s tb_packet_upset "$here/tb_packet_upset.v" \
    $sources > "$out/tb_packet_upset.build.log" 2>&1
vvp -n "$out/tb_packet_upset.vvp" +seed=${SEED:-7} > "$out/tb_packet_upset.log" 2>&1
status=$?
grep '^FAIL' "$out/tb_packet_upset.log"
tally tb_packet_upset "$out/tb_packet_upset.log" $status

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
