#!/bin/sh
set -e
cd "$(dirname "$0")/.."
mkdir -p build/top
SOURCES=$(echo $(cat flow/rfi_top.f))

# The netlist is made again only when the sources, this script or Yosys
# change, so stages that run side by side share one netlist.
INPUTS=$( (yosys -V; find rtl flow/synth.sh flow/rfi_top.f -type f | sort | xargs cat) | sha1sum | cut -d' ' -f1)
if [ -f build/top/rfi_top.json ] && [ "$(cat build/top/inputs.sha1 2>/dev/null)" = "$INPUTS" ]; then
    echo "synth: build/top/rfi_top.json is up to date ($INPUTS)"
else
    rm -f build/top/inputs.sha1
    yosys -q -l build/top/synth.log -p "
        read_verilog -DSYNTHESIS -Irtl/ctrl $SOURCES;
        synth_ecp5 -nowidelut -top rfi_top -json build/top/rfi_top.json;
        tee -o build/top/synth_stat.txt stat"
    echo $INPUTS > build/top/inputs.sha1
fi

python3 flow/pins.py check --json build/top/rfi_top.json
