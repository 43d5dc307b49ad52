# Flathead-WDB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := wdb_slice wdb_top
BUILD := build

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk
include mk/checks.mk
include mk/sim.mk
include mk/gate.mk
include mk/gds.mk
include mk/handoff.mk

.PHONY: all model bench ci ci-flow-slice ci-flow-top flow-results eq-flow signoff clean

all: handoff

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Testbench on the RTL through the sign-off command
bench:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/so_$${level}_bench || exit 1; \
	done

# Layout flow of each level through detailed routing and the ECO to its merged layout, slice
# views first
ci-flow-slice: slice-final slice-eco slice-views
	$(MAKE) slice-gds
ci-flow-top: top-final top-eco
	$(MAKE) top-gds

# Flow results against the pending list, and the check's bad case
flow-results:
	python3 tests/check_flow.py --design wdb_slice --logs $(LAYOUT_DIR)/logs/asap7/wdb_slice/base --last-stage route
	python3 tests/check_flow.py --design wdb_top --logs $(LAYOUT_DIR)/logs/asap7/wdb_top/base --last-stage route
	bash tests/cases/check_flow_bad.sh

# Prove the flow's last netlist of each level, after the ECO, equal to the RTL
eq-flow:
	$(MAKE) eq-wdb_slice NETLIST=$(CURDIR)/$(call results,wdb_slice)/7_eco.v
	$(MAKE) eq-wdb_top NETLIST=$(CURDIR)/$(call results,wdb_top)/7_eco.v

# Every level from a clean checkout to GDS, then the whole sign-off, slice first, and the
# project's own checks: flat timing, budgets, skew, SLVT, utilization and channels, scan
# shift, four-state reset, slice clock gating, the idle power ratio, the data buses' coupling
# share and the scan_en timing of each level, each check also on its bad input, with the
# ECO stage on a planted violation and the layout merge on layouts with cells defined twice,
# and the spare cells of both levels through every stage. The top's run reads the slice's run
# for its levels check. SIGNOFF_FLAGS=--record renews the figures in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
# Power runs at a time beside the sign-off runs, each on SIM_THREADS cores
SIGNOFF_POWER_JOBS ?= 3
signoff: ci-flow-slice ci-flow-top
	status=0; \
	signoff run signoff/wdb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/so_wdb_slice_full || status=1; \
	echo "signoff: idle power simulation started beside the top's sign-off run, log $(BUILD)/sim_power.log"; \
	$(MAKE) -k sim-power POWER_JOBS=$(SIGNOFF_POWER_JOBS) >$(BUILD)/sim_power.log 2>&1 & power=$$!; \
	signoff run signoff/wdb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/so_wdb_top_full || status=1; \
	$(MAKE) -k checks SIGNOFF_RUNS_wdb_slice=$(BUILD)/so_wdb_slice_full SIGNOFF_RUNS_wdb_top=$(BUILD)/so_wdb_top_full \
	    || status=1; \
	$(MAKE) -k bus-coupling clock-coupling scan-enable SIGNOFF_RUNS_wdb_top=$(BUILD)/so_wdb_top_full || status=1; \
	$(MAKE) -k scan-enable SCAN_LEVEL=wdb_top || status=1; \
	$(MAKE) -k sim-scan sim-reset sim-gate checks-bad sim-bad sim-gate-bad bus-coupling-bad gds-bad eco-bad spare-report \
	    || status=1; \
	wait $$power || { echo "signoff: sim-power failed"; status=1; }; \
	tail -n 30 $(BUILD)/sim_power.log; \
	echo "signoff: own checks and sign-off runs done, status $$status"; \
	exit $$status

# Continuous integration
ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD)/*
