#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${FFT_OUT:-build/fft}/sim
rtl=${FFT_RTL:-rtl/fft}
mkdir -p "$out"

python3 rtl/fft/gen_twiddles.py "$out/fft_twiddle_rom.v"
cmp "$out/fft_twiddle_rom.v" rtl/fft/fft_twiddle_rom.v

tmr="rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v"
verilator --lint-only -Wall -I"$rtl" --top-module fft2048 "$rtl"/*.v $tmr

python3 tests/fft/compare_model.py
python3 tests/fft/make_vectors.py --out "$out" ${FFT_SEED:+--seed "$FFT_SEED"}
python3 tests/fft/make_vectors.py --slot --out "$out/slot" ${FFT_SEED:+--seed "$FFT_SEED"}

# The testbench writes twiddle errors straight into the table memories.
verilator --cc --exe --build -O2 -j 4 --top-module fft2048 -I"$rtl" -CFLAGS -DTWIDDLE_ACCESS \
    -Mdir "$out/obj" -o tb_fft2048 tests/fft/tb_fft2048.vlt "$rtl"/*.v $tmr "$PWD/tests/fft/tb_fft2048.cpp" > "$out/build.log"

# A second model, for the counts of the EBR delay lines, runs beside an upset-free copy.
verilator --cc --exe --build -O2 -j 4 --top-module fft2048 -I"$rtl" \
    -Mdir "$out/count_obj" -o tb_fft_count tests/fft/tb_fft_count.vlt "$rtl"/*.v $tmr "$PWD/tests/fft/tb_fft_count.cpp" > "$out/count_build.log"

status=0
"$out/obj/tb_fft2048" "$out" || status=1
echo "slot upsets from configuration:"
"$out/obj/tb_fft2048" "$out/slot" || status=1
echo "delay-line count upsets:"
"$out/count_obj/tb_fft_count" || status=1
exit $status
