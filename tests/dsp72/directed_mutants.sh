#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/dsp72/mutants}
here=$root/tests/dsp72
mkdir -p "$out"

python3 "$here/gen_directed.py" --out "$out/case" > "$out/case.log" 2>&1 || { cat "$out/case.log"; exit 1; }

# name, tests, then the sed expressions that switch the rule off in dsp72_core.v
mutants=(
    "bank_at_write|f8|s/wire        we0 = e_valid\[9\] \&\& !e_bank\[9\];/wire        we0 = e_valid[9] \&\& !active_bank;/;s/wire        we1 = e_valid\[9\] \&\&  e_bank\[9\];/wire        we1 = e_valid[9] \&\& active_bank;/"
    "swap_before_drain|f11|s/wire        sp_drained = sp_run \&\& sp_bin\[10\] \&\& sp_valid == 7'd0;/wire        sp_drained = sp_run \&\& sp_bin[10];/"
    "sweep_kept_at_swap|f12|s/long_swap ? 5'd0 : {sw_valid\[4:1\], sw_issue || sw_cancel}/{sw_valid[4:1], sw_issue || sw_cancel}/;s/sw_valid\[5\] \&\& !long_swap \&\& /sw_valid[5] \&\& /"
    "sweep_write_with_read|f13|s/ \&\& !sw_cancel;/;/"
    "read_without_write_back|f13|s/{sw_valid\[4:1\], sw_issue || sw_cancel}/{sw_valid[4:1], sw_issue}/"
    "write_back_counted|f13|s/sw_valid\[4\] \&\& !(f_valid\[4\] \&\& f4_space == 2'd3)/sw_valid[4]/"
    "sweep_restart|f14a f14b|s/long_swap || (sweep_event \&\& !sw_run)/long_swap || sweep_event/"
    "count_word_uncounted|deposit|s/ss_unc_t  <= sw4 ? ss_unc  : 5'd0;/ss_unc_t  <= sw4 ? {1'b0, ss_unc[3:0]} : 5'd0;/"
)

build() {
    local name=$1 expressions=$2
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$root/rtl" "$dir/rtl"
    sed -i "$expressions" "$dir/rtl/dsp72/dsp72_core.v"
    if cmp -s "$root/rtl/dsp72/dsp72_core.v" "$dir/rtl/dsp72/dsp72_core.v"; then
        echo "mutation not applied" > "$dir/build.log"
        return 1
    fi
    diff "$root/rtl/dsp72/dsp72_core.v" "$dir/rtl/dsp72/dsp72_core.v" > "$dir/change.diff"
    local rtl=$dir/rtl
    verilator --cc --exe --build -O2 -j 1 -Wno-fatal --Mdir "$dir/obj" -o tb_directed --top-module dsp72_core \
        "$here/tb_directed.vlt" $rtl/common/secded_enc.v $rtl/ctrl/tmr_copy.v $rtl/ctrl/tmr_group.v \
        $rtl/dsp72/dsp72_secded_dec.v $rtl/dsp72/dsp72_ram.v $rtl/dsp72/dsp72_pulse.v $rtl/dsp72/dsp72_flag_unit.v \
        $rtl/dsp72/dsp72_spectrum_parity.v $rtl/dsp72/dsp72_core.v "$here/tb_directed.cpp" > "$dir/build.log" 2>&1
}

jobs=()
for entry in "${mutants[@]}"; do
    IFS='|' read -r name tests expressions <<< "$entry"
    build "$name" "$expressions" &
    jobs+=($!)
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 2; done
done
wait

status=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name tests expressions <<< "$entry"
    dir=$out/$name
    for test in $tests; do
        if [ ! -x "$dir/obj/tb_directed" ]; then
            echo "$name, $test: not built"
            status=1
            continue
        fi
        "$dir/obj/tb_directed" "$out/case/$test.txt" > "$dir/$test.log" 2>&1
        result=$?
        line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/$test.log" | tail -1)
        if [ $result -ne 0 ] && grep -q "^FAIL" "$dir/$test.log"; then
            echo "$name, $test: fails as it must ($line, exit $result)"
            grep "^FAIL" "$dir/$test.log" | head -4 | sed 's/^/    /'
        else
            echo "$name, $test: NOT CAUGHT ($line, exit $result)"
            status=1
        fi
    done
done
exit $status
