#!/bin/bash
cd "$(dirname "$0")/../.."

# The sample runs in CI beside the default scenario. --full flips every bit
# and injects every listed word in two simulations, flips every pointer bit
# of the FIFOs and every scrub slot bit in two more, flips every delay-line
# count bit and handshake word bit in a fifth, and flips registers around
# the holds and resets in a sixth, outside CI, three at a time. The second
# call finds the build up to date.
export BUILD=${BUILD:-build/faults/top} TIME_LIMIT=${TIME_LIMIT:-3000}
if [ "$1" != "--full" ]; then
    SCENARIOS=fault bash tests/top/run.sh
    exit
fi

failed=0
SCENARIOS="fault_full fault_full_2 fault_full_3" bash tests/top/run.sh || failed=1
SCENARIOS="fault_full_4 fault_full_5 fault_events" bash tests/top/run.sh || failed=1
exit $failed
