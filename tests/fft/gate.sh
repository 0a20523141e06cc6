#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/fft/gate
mkdir -p "$out"

# Memories go to flip-flops here, because the library model of DP16KD has no behaviour.
yosys -q -l "$out/synth.log" -p "read_verilog rtl/fft/fft_delay.v rtl/fft/fft_stage.v rtl/fft/fft_rotate.v \
    rtl/fft/fft_twiddle.v rtl/fft/fft_twiddle_rom.v rtl/fft/fft2048.v rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v; \
    hierarchy -top fft2048; proc; \
    attrmap -remove ram_style; synth_ecp5 -nowidelut -nobram -nolutram -top fft2048; \
    write_verilog -noattr $out/fft2048_syn.v"

# The netlist keeps the twiddle tables in flip-flops, out of reach of the testbench's injection.
python3 tests/fft/make_vectors.py --out "$out" --no-twiddle

lib=$(yosys-config --datdir)/lattice

verilator --cc --exe --build -O1 -j 14 -Wno-fatal -Wno-lint -Wno-style --top-module fft2048 \
    -I"$lib" -Mdir "$out/obj" -o tb_gate "$out/fft2048_syn.v" "$lib/cells_sim_ecp5.v" \
    "$PWD/tests/fft/mult18x18d_model.v" \
    "$PWD/tests/fft/tb_fft2048.cpp" > "$out/build.log"

"$out/obj/tb_gate" "$out"
