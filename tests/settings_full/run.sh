#!/bin/bash
cd "$(dirname "$0")/../.."
export BUILD=${BUILD:-build/settings_full}
export INTERVALS=${INTERVALS:-202}
export SCENARIO=settings_full
export CASE=tests/cases/top_settings_full.txt
export JOBS=${JOBS:-4}

# FRAMES OF THE PLAN
# M is 384 up to interval 2, 192 from interval 3 to 127 and 384 from 128 on.
frames=0
for (( number = 0; number < INTERVALS; number++ )); do
    if (( number >= 3 && number < 128 )); then
        frames=$(( frames + 192 ))
    else
        frames=$(( frames + 384 ))
    fi
done
export FRAMES=$(( frames + 1024 ))
export MODEL_FRAMES=$(( frames + 768 ))
export PLAN_ARGS="--frames-plan 0:384,3:192,128:384 --long-plan 0:128,1:64"

exec bash tests/fullrate/run.sh
