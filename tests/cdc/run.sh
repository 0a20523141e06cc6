#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${BUILD:-$root/build/spw/cdc}
mkdir -p "$out"
rm -f "$out/tb_cdc.vvp" "$out/tb_sync_voted.vvp"
iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_cdc.vvp" -s tb_cdc "$here/tb_cdc.v" "$rtl"/cdc/*.v
vvp -n "$out/tb_cdc.vvp" +seed=${SEED:-7} > "$out/tb_cdc.log" 2>&1
grep -v '\$finish' "$out/tb_cdc.log"

# the FIFO again with its registered full flag
iverilog -g2005 -Wall -Wno-timescale -P tb_cdc.REGISTERED_FULL=1 -o "$out/tb_cdc_full.vvp" -s tb_cdc \
    "$here/tb_cdc.v" "$rtl"/cdc/*.v
vvp -n "$out/tb_cdc_full.vvp" +seed=${SEED:-7} > "$out/tb_cdc_full.log" 2>&1
grep -v '\$finish' "$out/tb_cdc_full.log"

# the FIFO with triplicated pointers
iverilog -g2005 -Wall -Wno-timescale -DVOTED_UNIT -o "$out/tb_cdc_voted.vvp" -s tb_cdc \
    "$here/tb_cdc.v" "$rtl"/cdc/*.v "$rtl/ctrl/tmr_copy.v" "$rtl/ctrl/tmr_group.v"
vvp -n "$out/tb_cdc_voted.vvp" +seed=${SEED:-7} > "$out/tb_cdc_voted.log" 2>&1
grep -v '\$finish' "$out/tb_cdc_voted.log"

iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_sync_voted.vvp" -s tb_sync_voted "$here/tb_sync_voted.v" \
    "$rtl"/cdc/*.v "$rtl/ctrl/tmr_copy.v"
vvp -n "$out/tb_sync_voted.vvp" > "$out/tb_sync_voted.log" 2>&1
grep -v '\$finish' "$out/tb_sync_voted.log"

# single upsets in both FIFO modules
upset() {
    name=$1
    shift
    iverilog -g2005 -Wall -Wno-timescale "$@" -o "$out/$name.vvp" -s tb_fifo_upset "$here/tb_fifo_upset.v" \
        "$rtl"/cdc/*.v "$rtl/ctrl/tmr_copy.v" "$rtl/ctrl/tmr_group.v"
    vvp -n "$out/$name.vvp" +seed=${SEED:-7} > "$out/$name.log" 2>&1
    echo "$name:"
    grep -v '\$finish' "$out/$name.log"
}

upset tb_fifo_upset
upset tb_fifo_upset_full -DREGISTERED_UNIT -P tb_fifo_upset.REGISTERED_FULL=1
upset tb_fifo_upset_voted -DVOTED_UNIT -P tb_fifo_upset.VOTED=1 -P tb_fifo_upset.ADDR=1
upset tb_fifo_upset_voted8 -DVOTED_UNIT -P tb_fifo_upset.VOTED=1 -P tb_fifo_upset.ADDR=3

# pointer upsets against the recovery bound, with both forms of the full flag
for full in 0 1; do
    rm -f "$out/tb_pointer_upset_$full.vvp"
    iverilog -g2005 -Wall -Wno-timescale -P tb_pointer_upset.REGISTERED_FULL=$full -o "$out/tb_pointer_upset_$full.vvp" \
        -s tb_pointer_upset "$here/tb_pointer_upset.v" "$rtl"/cdc/*.v "$rtl/ctrl/tmr_copy.v" \
        "$rtl/ctrl/tmr_group.v"
    vvp -n "$out/tb_pointer_upset_$full.vvp" +seed=${SEED:-7} > "$out/tb_pointer_upset_$full.log" 2>&1
    echo "tb_pointer_upset_$full:"
    grep -v '\$finish' "$out/tb_pointer_upset_$full.log"
done

# held and output word upsets in the handshake, without and with its check
for check in 0 1; do
    rm -f "$out/tb_handshake_upset_$check.vvp"
    iverilog -g2005 -Wall -Wno-timescale -P tb_handshake_upset.CHECK=$check -o "$out/tb_handshake_upset_$check.vvp" \
        -s tb_handshake_upset "$here/tb_handshake_upset.v" "$rtl"/cdc/*.v > "$out/tb_handshake_upset_$check.log" 2>&1
    vvp -n "$out/tb_handshake_upset_$check.vvp" >> "$out/tb_handshake_upset_$check.log" 2>&1
    echo "tb_handshake_upset_$check:"
    grep -v '\$finish' "$out/tb_handshake_upset_$check.log"
done

status=0
for log in tb_cdc tb_cdc_full tb_cdc_voted tb_sync_voted tb_fifo_upset tb_fifo_upset_full tb_fifo_upset_voted \
        tb_fifo_upset_voted8 tb_pointer_upset_0 tb_pointer_upset_1 tb_handshake_upset_0 tb_handshake_upset_1; do
    grep -qE '^[0-9]+ passed, 0 failed$' "$out/$log.log" || status=1
done
exit $status
