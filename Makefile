# RFI processor build and test

SHELL   := /bin/bash
PYTHON  ?= python3
# The committed seed met every clock and passed every check of flow/pnr.sh
# on the netlist of commit 5d91de4, as did s5, s6 and s9 (place and route
# run record, Checked single copies). Seeds 7 and 10 missed tx100 or dsp96
# on that netlist.
SEED    ?= 8
SEEDS   ?= 5 6 7 8
UNITS   := cdc fft pfb dsp72 spw ctrl top_smoke fallback floorplan sim_models
# top-level scenarios run in CI, side by side from one build
SCENARIOS_CI := default settings upload tapdouble laneskew credit_failover reset_dsp96 reset_dsp72 reset_tx100 tap_edge swap_m8 reset_ext overflow reset_adc_midframe capture_slip \
                reply_credit reset_adc link_faults science_switch tapdouble_pair clockloss fault fault_events token_upset
# scenarios that fail on listed design defects (README, known issues)
SCENARIOS_MISSES := clockloss_slow
export TMPDIR ?= /tmp

.PHONY: test lint model-test pins unit-tests top-test top-misses unit-misses faults-full utilization \
        fullrate settings-full coverage netlist-sim fourstate synth pack planted \
        pnr pnr-seeds fallback multiboot stats model release clean

# CI
test:
	bash tools/ci_test.sh

lint:
	bash flow/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

pins:
	$(PYTHON) flow/pins.py check

unit-tests:
	@set -e; for unit in $(UNITS); do \
	    echo "== $$unit"; bash tests/$$unit/run.sh; \
	done

top-test:
	SCENARIOS="$(SCENARIOS_CI)" bash tests/top/run.sh

top-misses:
	BUILD=build/top_misses SCENARIOS="$(SCENARIOS_MISSES)" bash tests/top/run.sh

# unit steps that fail on listed design defects (README, known issues)
unit-misses:
	CASES=outage OUT=build/ctrl/failover_outage bash tests/ctrl/run_failover_cases.sh

faults-full:
	bash tests/faults/run.sh --full

utilization:
	bash flow/utilization.sh

# RELEASE SIMULATIONS, OUTSIDE CI (hours)
fullrate:
	bash tests/fullrate/run.sh

settings-full:
	bash tests/settings_full/run.sh

coverage:
	bash tests/coverage/run.sh

netlist-sim:
	bash tests/netlist/run.sh

fourstate:
	bash tests/fourstate/run.sh

synth:
	bash flow/synth.sh

pack: synth
	mkdir -p build/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	    --json build/top/rfi_top.json --lpf constraints/rfi_top.lpf \
	    --pack-only --log build/pack/pack.log
	grep -q "Device utilisation" build/pack/pack.log
	grep -q "Program finished normally" build/pack/pack.log

planted:
	$(PYTHON) tools/plant.py run

# FULL-SIZE RUNS, OUTSIDE CI
# Every triplicated copy is bound to its region, and router1 routes the
# bound placement, which router2 left with a few overused wires after 180
# iterations (place and route run record, one vote per group).
PNR_REGIONS := TMR_REGIONS=1 TMR_SPLIT=1 TMR_ASPECT=12 TMR_FILL=0.72 ROUTER=router1
PNR_ARGS    :=

pnr: synth
	$(PNR_REGIONS) RUN=s$(SEED) bash flow/pnr.sh $(SEED) $(PNR_ARGS)
	bash flow/pack.sh s$(SEED)

# Each seed keeps its exit status and its checks in its run folder, and the
# release check reads them. A seed that fails does not stop the others.
pnr-seeds: synth
	mkdir -p build/pnr
	@pids=""; for seed in $(SEEDS); do \
	    $(PNR_REGIONS) RUN=s$$seed bash flow/pnr.sh $$seed $(PNR_ARGS) > build/pnr/seed$$seed.out 2>&1 & \
	    pids="$$pids $$seed:$$!"; \
	done; \
	for entry in $$pids; do \
	    status=0; wait $${entry#*:} || status=$$?; \
	    echo "pnr-seeds: s$${entry%%:*} exited with status $$status"; \
	done
	python3 flow/pnr_table.py --release --netlist build/top/rfi_top.json \
	    build/pnr/s$(SEED) $(foreach seed,$(filter-out $(SEED),$(SEEDS)),build/pnr/s$(seed))
	bash flow/pack.sh s$(SEED)

fallback:
	bash flow/fallback.sh 1 2 3 4

# The bitstreams of pnr-seeds and fallback serve where they exist.
multiboot:
	[ -f build/fallback/rfi_fallback_s1.bit ] || $(MAKE) --no-print-directory fallback
	[ -f build/pnr/s$(SEED)/rfi_top.bit ] || $(MAKE) --no-print-directory pnr
	bash flow/multiboot.sh build/pnr/s$(SEED)/rfi_top.bit

stats:
	PYTHONPATH=model $(PYTHON) -m rfimodel.prototype --report > runs/stats/prototype.txt
	PYTHONPATH=model $(PYTHON) -m rfimodel.stats thresholds --out runs/stats/thresholds.txt
	PYTHONPATH=model $(PYTHON) -m rfimodel.stats noise --intervals 2000 --out runs/stats/noise.txt
	PYTHONPATH=model $(PYTHON) -m rfimodel.stats pulsed --intervals 1000 --out runs/stats/pulsed.txt

model:
	$(MAKE) -C formal

release:
	bash tools/release.sh

clean:
	rm -rf build/*
