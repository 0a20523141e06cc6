#!/bin/sh
cd "$(dirname "$0")/../.."
status=0
python3 tests/floorplan/test_checks.py || status=1
python3 -m pytest -q -p no:cacheprovider tests/floorplan/test_pnr_table.py || status=1
python3 tests/floorplan/test_spw_rx_budget.py || status=1
exit $status
