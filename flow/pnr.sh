#!/bin/bash
set -e -o pipefail
cd "$(dirname "$0")/.."
SEED=${1:-1}
shift || true
RUN=${RUN:-s$SEED}
NETLIST=${NETLIST:-build/top/rfi_top.json}
OUT=build/pnr/$RUN
mkdir -p $OUT
rm -f $OUT/report.json $OUT/rfi_top.json $OUT/rfi_top.config $OUT/table.txt $OUT/checks.txt $OUT/exit_status
echo "--seed $SEED --placer ${PLACER:-static} --router ${ROUTER:-router2} TMR_REGIONS=${TMR_REGIONS:-} $*" > $OUT/command.txt

# RUN RECORD
# checks.txt gets the netlist and one PASS or FAIL line per check, and
# exit_status the script's status however it ends. The release check of
# flow/pnr_table.py reads both, and a line or file that is missing fails it.
trap 'echo $? > $OUT/exit_status' EXIT
netlist_sha1=$(sha1sum < $NETLIST | cut -d' ' -f1)
echo "netlist $netlist_sha1" > $OUT/checks.txt
status=0

record() {
    local name=$1; shift
    if "$@"; then
        echo "PASS $name" >> $OUT/checks.txt
    else
        echo "FAIL $name" >> $OUT/checks.txt
        status=1
    fi
}

# PLACE AND ROUTE
# flow/floorplan.py binds the block RAMs and multipliers to the rows of their
# units, the receive clock path beside the link pins and, with TMR_REGIONS
# set, the triplicated copies to their regions. A seed that router1 has not
# finished in PNR_TIME_LIMIT seconds fails.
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
if [ -n "${nextpnr_status:-}" ]; then
    echo "pnr: nextpnr exited with status $nextpnr_status"
    echo "FAIL nextpnr status $nextpnr_status" >> $OUT/checks.txt
    status=1
    if [ ! -f $OUT/report.json ] || [ ! -f $OUT/rfi_top.json ]; then
        python3 flow/pnr_table.py $OUT > $OUT/table.txt || true
        cat $OUT/table.txt
        exit 1
    fi
else
    echo "PASS nextpnr" >> $OUT/checks.txt
fi

# CHECKS
# Every check runs, and the script fails if any of them fails. A placement
# made with --no-route has no timing, so only its placement is checked.
EXPECT="--expect links.=tests/spw/tmr_groups.txt --expect dsp72.=tests/dsp72/tmr_groups.txt
        --expect front_end.=tests/pfb/tmr_groups.txt --expect control.=tests/ctrl/tmr_groups.txt
        --expect fft_h.=tests/fft/tmr_groups.txt --expect fft_v.=tests/fft/tmr_groups.txt"
record picture python3 flow/placement_png.py $OUT/rfi_top.json $OUT/placement.png
case " $* " in
*" --no-route "*)
    record tmr_netlist python3 flow/check_tmr_netlist.py $OUT/rfi_top.json $EXPECT
    exit $status
    ;;
esac
record clocks python3 flow/pnr_table.py $OUT > $OUT/table.txt
cat $OUT/table.txt
record report python3 flow/pnr_report.py $OUT/report.json $OUT/pnr.log
record crossings python3 flow/check_crossings.py $OUT/rfi_top.json $OUT/report.json
record hold python3 flow/check_crossings.py --hold $OUT/rfi_top.json $OUT/report.json
if grep -q "Hold/min time violation" $OUT/pnr.log; then
    echo "pnr: hold violations in the log"
    echo "FAIL hold_log" >> $OUT/checks.txt
    status=1
else
    echo "PASS hold_log" >> $OUT/checks.txt
fi
record tmr_netlist python3 flow/check_tmr_netlist.py $OUT/rfi_top.json --report $OUT/report.json $EXPECT
record spw_rx_budget python3 flow/spw_rx_budget.py $OUT > $OUT/spw_rx_budget.txt 2>&1
tail -n 12 $OUT/spw_rx_budget.txt
cat $OUT/checks.txt
exit $status
