#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD:-$root/build/spw/cdc}
mkdir -p "$out"
rm -f "$out/tb_cdc.vvp" "$out/tb_sync_voted.vvp"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_cdc.vvp" -s tb_cdc "$here/tb_cdc.v" "$root"/rtl/cdc/*.v
vvp -n "$out/tb_cdc.vvp" +seed=${SEED:-7} > "$out/tb_cdc.log" 2>&1
grep -v '\$finish' "$out/tb_cdc.log"

# the FIFO again with its registered full flag
iverilog -g2005 -Wall -Wno-timescale -P tb_cdc.REGISTERED_FULL=1 -o "$out/tb_cdc_full.vvp" -s tb_cdc \
    "$here/tb_cdc.v" "$root"/rtl/cdc/*.v
vvp -n "$out/tb_cdc_full.vvp" +seed=${SEED:-7} > "$out/tb_cdc_full.log" 2>&1
grep -v '\$finish' "$out/tb_cdc_full.log"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_sync_voted.vvp" -s tb_sync_voted "$here/tb_sync_voted.v" \
    "$root"/rtl/cdc/*.v "$root/rtl/ctrl/tmr_copy.v"
vvp -n "$out/tb_sync_voted.vvp" > "$out/tb_sync_voted.log" 2>&1
grep -v '\$finish' "$out/tb_sync_voted.log"

# pointer upsets, with both forms of the full flag
for full in 0 1; do
    rm -f "$out/tb_pointer_upset_$full.vvp"
    iverilog -g2005 -Wall -Wno-timescale -P tb_pointer_upset.REGISTERED_FULL=$full -o "$out/tb_pointer_upset_$full.vvp" \
        -s tb_pointer_upset "$here/tb_pointer_upset.v" "$root"/rtl/cdc/*.v
    vvp -n "$out/tb_pointer_upset_$full.vvp" +seed=${SEED:-7} > "$out/tb_pointer_upset_$full.log" 2>&1
    grep -v '\$finish' "$out/tb_pointer_upset_$full.log"
done

status=0
for log in tb_cdc tb_cdc_full tb_sync_voted tb_pointer_upset_0 tb_pointer_upset_1; do
    grep -qE '^[0-9]+ passed, 0 failed$' "$out/$log.log" || status=1
done
exit $status
