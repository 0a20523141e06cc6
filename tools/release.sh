#!/bin/bash
# Runs every release stage from a clean checkout and writes one line per stage.
cd "$(dirname "$0")/.."
OUT=build/release
mkdir -p $OUT
export TMPDIR=${TMPDIR:-/tmp}
rm -f $OUT/stages.txt
begin=$(date +%s)

stage() {
    local name=$1; shift
    local start=$(date +%s)
    local status=FAIL
    "$@" > $OUT/$name.log 2>&1 && status=PASS
    echo "$status $name $(( $(date +%s) - start )) s" | tee -a $OUT/stages.txt
}

# CHECKOUT
# A release is made from committed files only.
git rev-parse HEAD > $OUT/commit.txt
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: the checkout has local changes"
    git status --short --untracked-files=no
    exit 1
fi
echo "release: commit $(cat $OUT/commit.txt), started $(date -u '+%Y-%m-%d %H:%M UTC')"

# LONG RUNS
# The simulations of hours and the place and route seeds start first. The
# netlist is made once before anything that reads it.
stage fullrate make --no-print-directory fullrate &
stage settings-full make --no-print-directory settings-full &
stage synth make --no-print-directory synth
stage pnr-seeds make --no-print-directory pnr-seeds &

# CHECKS AND SHORTER RUNS
# These yield the processor to the long runs, which set the wall time.
renice -n 10 -p $$ > /dev/null
stage test make --no-print-directory test
stage top-misses make --no-print-directory top-misses
stage unit-misses make --no-print-directory unit-misses
stage faults-full make --no-print-directory faults-full &

# The coverage build runs its scenarios four or more times slower than the CI
# build. In the release run of 7d0ec18 four of them passed the 3,600 s limit
# and the stage held every stage behind it for hours, so it now runs beside
# them with more scenarios at a time and a longer limit.
stage coverage env JOBS=6 TIME_LIMIT=14400 make --no-print-directory coverage &
stage netlist-sim make --no-print-directory netlist-sim
stage fourstate make --no-print-directory fourstate
stage utilization make --no-print-directory utilization
stage stats make --no-print-directory stats
stage model make --no-print-directory model
stage fallback make --no-print-directory fallback
wait
stage multiboot make --no-print-directory multiboot

# SUMMARY
passed=$(grep -c '^PASS' $OUT/stages.txt)
failed=$(grep -c '^FAIL' $OUT/stages.txt)
echo "release: $passed stages passed, $failed failed, $(( ($(date +%s) - begin) / 60 )) min"
[ "$failed" -eq 0 ]
