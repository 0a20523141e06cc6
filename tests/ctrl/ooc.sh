#!/bin/bash
# Out-of-context synthesis and placement of the control units, outside CI.
# Usage: ooc.sh UNIT SEED, UNIT one of control_unit, formatter, config_link.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
unit=$1
seed=${2:-1}
out=$root/build/ctrl/ooc/$unit
mkdir -p "$out"

ctrl=$root/rtl/ctrl
cdc=$root/rtl/cdc
case $unit in
    formatter)
        sources="$root/rtl/formatter/formatter.v $ctrl/crc16_byte.v $ctrl/tmr_copy.v $ctrl/tmr_group.v"
        clocks="clk 96" ;;
    control_unit)
        sources="$ctrl/tmr_copy.v $ctrl/tmr_group.v $ctrl/crc16_byte.v $ctrl/register_file.v
                 $ctrl/command_receiver.v $ctrl/command_decoder.v $ctrl/control_writer.v
                 $ctrl/housekeeping.v $ctrl/event_queue.v $ctrl/control_unit.v"
        clocks="clk 33.3" ;;
    config_link)
        sources="$ctrl/tmr_copy.v $ctrl/tmr_group.v $ctrl/config_channel.v $ctrl/config_link.v
                 $cdc/cdc_sync.v $cdc/cdc_sync_voted.v $cdc/reset_sync.v $cdc/reset_replica.v $cdc/cdc_handshake.v
                 $cdc/cdc_async_fifo_voted.v"
        clocks="ctrl_clk 33.3 dsp96_clk 128 dsp72_clk 96" ;;
    *)
        echo "unknown unit $unit"; exit 1 ;;
esac

# SYNTHESIS
sources=$(echo $sources)
if [ ! -f "$out/$unit.json" ]; then
    yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS -I$ctrl $sources; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -o $out/stat.txt stat"
fi

# PLACE AND ROUTE
: > "$out/clocks.py"
set -- $clocks
while [ $# -gt 0 ]; do
    echo "ctx.addClock(\"$1\", $2)" >> "$out/clocks.py"
    shift 2
done
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" \
    --json "$out/$unit.json" --pre-pack "$out/clocks.py" \
    --report "$out/report_seed$seed.json" --log "$out/pnr_seed$seed.log" > /dev/null 2>&1
grep -E "Max frequency for clock|(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$out/pnr_seed$seed.log" | tail -7
