#!/bin/bash
# Control and formatter testbenches. Each step must print its own "N passed, N failed" line.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/ctrl/sim}
mkdir -p "$out"
out=$(cd "$out" && pwd)

control="$rtl/ctrl/tmr_copy.v $rtl/ctrl/tmr_group.v $rtl/ctrl/crc16_byte.v
         $rtl/ctrl/register_file.v $rtl/ctrl/config_channel.v $rtl/ctrl/config_link.v
         $rtl/ctrl/event_crossing.v $rtl/ctrl/command_receiver.v $rtl/ctrl/command_decoder.v
         $rtl/ctrl/control_writer.v $rtl/ctrl/housekeeping.v $rtl/ctrl/event_queue.v
         $rtl/ctrl/control_unit.v"
cdc="$rtl/cdc/cdc_sync.v $rtl/cdc/cdc_sync_voted.v $rtl/cdc/reset_sync.v $rtl/cdc/reset_replica.v $rtl/cdc/cdc_handshake.v
     $rtl/cdc/cdc_async_fifo.v $rtl/cdc/cdc_async_fifo_voted.v"
formatter="$rtl/formatter/formatter.v $rtl/ctrl/crc16_byte.v $rtl/ctrl/tmr_copy.v $rtl/ctrl/tmr_group.v"

total_passed=0
total_failed=0

# Adds the summary line of one step; a step without one counts as a failure.
tally() {
    local name=$1 log=$2 status=$3
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name: no summary line (exit $status)"
        tail -5 "$log"
        total_failed=$((total_failed + 1))
        return
    fi
    echo "$name: $line"
    total_passed=$((total_passed + ${line%% passed*}))
    local failed=${line#*passed, }
    failed=${failed%% failed}
    total_failed=$((total_failed + failed))
    if [ "$failed" = 0 ] && [ "$status" != 0 ]; then
        echo "$name: exit $status"
        total_failed=$((total_failed + 1))
    fi
}

# DEFAULTS OF THE MODEL
# Read straight from the model, so the benches check the generated macros
# independently of the generator.
defaults=$(cd "$root/model" && python3 -c '
from rfimodel import defaults as d
names = ["frames", "long_length", "sk_low", "sk_high", "sk_low_bin0", "sk_high_bin0",
         "power_threshold", "fft_shift", "science_ctrl", "dest_addr"]
print(" ".join("+%s=%d" % (n, getattr(d, n.upper())) for n in names))' 2> "$out/defaults.log")
echo "model defaults: $defaults"

python3 "$root/tools/gen_register_defaults.py" --check --output "$rtl/ctrl/register_defaults.vh" \
    > "$out/check_defaults.log" 2>&1
tally register_defaults "$out/check_defaults.log" $?

# LINT
verilator --lint-only -Wall -I"$rtl/ctrl" $control $cdc --top-module control_unit > "$out/lint_control.log" 2>&1
status=$?
verilator --lint-only -Wall -I"$rtl/ctrl" $control $cdc --top-module config_link >> "$out/lint_control.log" 2>&1
status=$((status | $?))
verilator --lint-only -Wall $formatter --top-module formatter >> "$out/lint_control.log" 2>&1
status=$((status | $?))
verilator --lint-only -Wall $rtl/ctrl/event_crossing.v $cdc --top-module event_crossing >> "$out/lint_control.log" 2>&1
status=$((status | $?))
if [ $status = 0 ]; then
    echo "lint: clean"
    total_passed=$((total_passed + 1))
else
    echo "lint: warnings"
    grep -E '%(Warning|Error)' "$out/lint_control.log" | head -10
    total_failed=$((total_failed + 1))
fi

# ICARUS TESTBENCHES
for bench in tb_register_file tb_config_link tb_command_decoder tb_event_crossing; do
    iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -I"$rtl/ctrl" -o "$out/$bench.vvp" \
        -s $bench "$here/$bench.v" $control $cdc > "$out/$bench.build.log" 2>&1
    status=$?
    if [ $status = 0 ]; then
        timeout 120 vvp -n "$out/$bench.vvp" $defaults > "$out/$bench.log" 2>&1
        status=$?
    else
        cp "$out/$bench.build.log" "$out/$bench.log"
    fi
    tally $bench "$out/$bench.log" $status
done

# FORMATTER, VERILATOR AND THE PACKET MODEL
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_formatter \
    -Mdir "$out/tb_formatter" "$here/tb_formatter.v" $formatter -j 8 > "$out/tb_formatter.build.log" 2>&1
status=$?
if [ $status = 0 ]; then
    timeout 120 "$out/tb_formatter/Vtb_formatter" +log="$out/formatter_packets.txt" > "$out/tb_formatter.log" 2>&1
    status=$?
else
    cp "$out/tb_formatter.build.log" "$out/tb_formatter.log"
fi
tally tb_formatter "$out/tb_formatter.log" $status

python3 "$here/check_formatter.py" "$out/formatter_packets.txt" > "$out/check_formatter.log" 2>&1
tally check_formatter "$out/check_formatter.log" $?

OUT=$out/failover_cases bash "$here/run_failover_cases.sh" > "$out/failover_cases.log" 2>&1
tally failover_cases "$out/failover_cases.log" $?

echo "$total_passed passed, $total_failed failed"
[ $total_failed = 0 ]
