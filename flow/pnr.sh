#!/bin/bash
set -e -o pipefail
cd "$(dirname "$0")/.."
SEED=${1:-1}
shift || true
RUN=${RUN:-s$SEED}
NETLIST=${NETLIST:-build/top/rfi_top.json}
OUT=build/pnr/$RUN
mkdir -p $OUT
rm -f $OUT/report.json $OUT/rfi_top.json $OUT/rfi_top.config $OUT/table.txt
echo "--seed $SEED --placer ${PLACER:-static} --router ${ROUTER:-router2} TMR_REGIONS=${TMR_REGIONS:-} $*" > $OUT/command.txt

# PLACE AND ROUTE
# flow/floorplan.py binds the block RAMs and multipliers to the rows of their
# units and, with TMR_REGIONS set, the triplicated copies to their regions.
# A seed that router1 has not finished in PNR_TIME_LIMIT seconds fails.
timeout ${PNR_TIME_LIMIT:-12000} nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json $NETLIST --lpf constraints/rfi_top.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router2}" --seed "$SEED" \
    --pre-place flow/floorplan.py \
    --detailed-timing-report \
    --textcfg $OUT/rfi_top.config \
    --write $OUT/rfi_top.json \
    --report $OUT/report.json \
    --log $OUT/pnr.log "$@" 2>&1 | python3 flow/stamp.py > $OUT/stamped.log || nextpnr_status=$?

# Without --timing-allow-fail nextpnr ends with an error on a missed clock,
# after it has written its outputs. The checks below still run on them, and
# the run fails. Where nextpnr wrote no report, the table takes the clocks
# from the log.
status=0
if [ -n "${nextpnr_status:-}" ]; then
    echo "pnr: nextpnr exited with status $nextpnr_status"
    status=1
    if [ ! -f $OUT/report.json ] || [ ! -f $OUT/rfi_top.json ]; then
        python3 flow/pnr_table.py $OUT > $OUT/table.txt || true
        cat $OUT/table.txt
        exit 1
    fi
fi

# CHECKS
# Every check runs, and the script fails if any of them fails. A placement
# made with --no-route has no timing, so only its placement is checked.
EXPECT="--expect links.=tests/spw/tmr_groups.txt --expect dsp72.=tests/dsp72/tmr_groups.txt
        --expect front_end.=tests/pfb/tmr_groups.txt --expect control.=tests/ctrl/tmr_groups.txt
        --expect fft_h.=tests/fft/tmr_groups.txt --expect fft_v.=tests/fft/tmr_groups.txt"
python3 flow/placement_png.py $OUT/rfi_top.json $OUT/placement.png || status=1
case " $* " in
*" --no-route "*)
    python3 flow/check_tmr_netlist.py $OUT/rfi_top.json $EXPECT || status=1
    exit $status
    ;;
esac
python3 flow/pnr_table.py $OUT > $OUT/table.txt || status=1
cat $OUT/table.txt
python3 flow/pnr_report.py $OUT/report.json $OUT/pnr.log || status=1
python3 flow/check_crossings.py $OUT/rfi_top.json $OUT/report.json || status=1
python3 flow/check_crossings.py --hold $OUT/rfi_top.json $OUT/report.json || status=1
if grep -q "Hold/min time violation" $OUT/pnr.log; then echo "pnr: hold violations in the log"; status=1; fi
python3 flow/check_tmr_netlist.py $OUT/rfi_top.json --report $OUT/report.json $EXPECT || status=1
python3 flow/spw_rx_budget.py $OUT > $OUT/spw_rx_budget.txt 2>&1 || status=1
tail -n 12 $OUT/spw_rx_budget.txt
exit $status
