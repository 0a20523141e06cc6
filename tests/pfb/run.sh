#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
rtl=${PFB_RTL:-rtl/pfb}

verilator --lint-only -Wall -Irtl/common --top-module pfb_frontend "$rtl"/*.v rtl/common/secded_enc.v rtl/common/secded_dec.v \
    rtl/ctrl/tmr_copy.v rtl/ctrl/tmr_group.v

python3 tests/pfb/run_tests.py --rtl "$rtl" --out ${PFB_OUT:-build/pfb/sim}

bash tests/pfb/run_capture_slips.sh
