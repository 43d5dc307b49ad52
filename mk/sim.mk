# Netlist simulations and the idle power ratio

include tools/sim.mk

SIM_DIR := $(BUILD)/sim
SIM_ENV = SIM_COMMAND='$(SIM_NETLIST_COMMAND)' SIM_TOP='$(SIM_TOP_OPTION)' SIM_INCDIR='$(SIM_INCDIR_OPTION)'
CELL_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))
stitch_log = $(LAYOUT_DIR)/logs/asap7/$(1)/base/3_3_place_gp.log

.PHONY: sim-scan sim-scan-slice sim-scan-top sim-scan-bad

# Scan shift through every chain of the routed slice and of the routed top with its slices
sim-scan: sim-scan-slice sim-scan-top

sim-scan-slice:
	$(SIM_ENV) LIBERTY='$(CELL_LIBERTY)' tests/scan/run.sh wdb_slice $(SIM_DIR)/scan_slice \
	  $(call results,wdb_slice)/7_eco.v $(call stitch_log,wdb_slice)

sim-scan-top:
	$(SIM_ENV) LIBERTY='$(CELL_LIBERTY)' tests/scan/run.sh wdb_top $(SIM_DIR)/scan_top \
	  $(call results,wdb_top)/7_eco.v $(call stitch_log,wdb_top) \
	  $(call results,wdb_slice)/7_eco.v $(call stitch_log,wdb_slice)

# The shift check must fail on a slice whose clock gate has lost scan_en
sim-scan-bad:
	@if $(SIM_ENV) LIBERTY='$(CELL_LIBERTY)' tests/scan/run.sh wdb_slice $(SIM_DIR)/scan_bad \
	  tests/cases/scan_gate_cut.v tests/cases/scan_gate_cut.log; then \
	  echo "sim-scan-bad: the check passed a slice with a cut clock gate"; exit 1; \
	fi
	@grep -q "^scan result: chain 5: 3 flops, [0-9]* bits checked, [1-9]" $(SIM_DIR)/scan_bad/judge.log || \
	  { echo "sim-scan-bad: the check failed, but not on chain 5"; exit 1; }
	@echo "sim-scan-bad: the check failed on chain 5 as it must"

.PHONY: sim-reset sim-reset-rtl sim-reset-netlist sim-reset-bad

# Four-state reset of the top from an unknown state, on the RTL and the routed netlist
sim-reset: sim-reset-rtl sim-reset-netlist

sim-reset-rtl:
	SIM_COMMAND='$(SIM_RTL_COMMAND)' SIM_TOP='$(SIM_TOP_OPTION)' LIBERTY='$(CELL_LIBERTY)' \
	  tests/reset/run.sh rtl $(SIM_DIR)/reset_rtl

sim-reset-netlist:
	$(SIM_ENV) LIBERTY='$(CELL_LIBERTY)' tests/reset/run.sh netlist $(SIM_DIR)/reset_netlist \
	  $(call results,wdb_top)/7_eco.v $(call results,wdb_slice)/7_eco.v

# The reset check must fail on a top whose lookup answer flop has no reset
sim-reset-bad:
	@if SIM_COMMAND='$(SIM_RTL_COMMAND)' SIM_TOP='$(SIM_TOP_OPTION)' LIBERTY='$(CELL_LIBERTY)' \
	  tests/reset/run.sh case $(SIM_DIR)/reset_bad tests/cases/reset_x_top.sv; then \
	  echo "sim-reset-bad: the check passed a top with an unknown lkp_hit_valid"; exit 1; \
	fi
	@grep -q "^reset result: .* unknown output samples on lkp_hit_valid" $(SIM_DIR)/reset_bad/judge.log || \
	  { echo "sim-reset-bad: the check failed, but not on lkp_hit_valid"; exit 1; }
	@echo "sim-reset-bad: the check failed on lkp_hit_valid as it must"

.PHONY: sim-power sim-power-runs sim-power-snapshot sim-power-ratio sim-power-bad

# Standard-cell power of the idle window over that of the workload window, both levels, with
# each slice instance's own activity
POWER_DIR = $(SIM_DIR)/power
# The top's configuration reads the slice's whole sign-off run, which must be done first
SLICE_SIGNOFF_REPORT = build/so_wdb_slice_full/report.json
power_windows := idle workload
power_instances := u_slice0 u_slice1 u_slice2 u_slice3
POWER_RUNS = $(foreach window,$(power_windows),wdb_top_$(window) $(foreach instance,$(power_instances),wdb_slice_$(window)_$(instance)))
slice_layout = build/pd/results/asap7/wdb_slice/base
top_layout = build/pd/results/asap7/wdb_top/base
POWER_INPUTS = build/synth/wdb_slice/synth.v $(addprefix $(slice_layout)/,7_eco.def wdb_slice.lef \
  wdb_slice_slow.lib wdb_slice_typical.lib wdb_slice_fast.lib) $(SLICE_GDS) \
  build/synth/wdb_top/synth.v $(top_layout)/7_eco.def $(TOP_GDS) $(SLICE_SIGNOFF_REPORT)
sim-power: sim-power-runs
	$(MAKE) -s sim-power-ratio

# Copy both levels' layout once, so that all runs read the same one, then run POWER_JOBS at a time
POWER_JOBS ?= 1
sim-power-runs: sim-power-snapshot
	$(MAKE) -s -j $(POWER_JOBS) $(addprefix sim-power-,$(POWER_RUNS))

sim-power-snapshot:
	tests/power/snapshot.sh $(POWER_DIR)/tree $(POWER_INPUTS)

$(foreach window,$(power_windows),sim-power-wdb_top_$(window)): sim-power-%:
	POWER_THREADS=$(SIM_THREADS) tests/power/run.sh $(POWER_DIR)/tree tests/power/$*.toml $(POWER_DIR)/$*

$(foreach window,$(power_windows),$(foreach instance,$(power_instances),sim-power-wdb_slice_$(window)_$(instance))): sim-power-wdb_slice_%:
	POWER_THREADS=$(SIM_THREADS) tests/power/run.sh $(POWER_DIR)/tree tests/power/wdb_slice_$(word 1,$(subst _u_, u_,$*)).toml \
	  $(POWER_DIR)/wdb_slice_$* $(word 2,$(subst _u_, u_,$*))

sim-power-ratio:
	python3 tests/power/idle_ratio.py --folder $(POWER_DIR) --limit-pct 15

# The ratio must fail on reports whose idle figures are 30% of the workload's, and on a slice
# run that took the activity of another instance than its own
sim-power-bad:
	@mkdir -p $(SIM_DIR); python3 tests/power/idle_ratio.py --folder tests/cases/power_ratio_high --limit-pct 15 > $(SIM_DIR)/power_bad.log; \
	  status=$$?; cat $(SIM_DIR)/power_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^idle ratio: FAIL, 30.00% " $(SIM_DIR)/power_bad.log; then \
	    echo "sim-power-bad: the check did not fail on a ratio of 30%"; exit 1; \
	  fi
	@echo "sim-power-bad: the check failed on a ratio of 30% as it must"
	@rm -rf $(SIM_DIR)/power_wrong_instance && cp -r tests/cases/power_ratio_high $(SIM_DIR)/power_wrong_instance
	@cp tests/cases/power_ratio_high/wdb_slice_idle_u_slice0.design.json $(SIM_DIR)/power_wrong_instance/wdb_slice_idle_u_slice3.design.json
	@python3 tests/power/idle_ratio.py --folder $(SIM_DIR)/power_wrong_instance --limit-pct 15 > $(SIM_DIR)/power_bad.log; \
	  status=$$?; cat $(SIM_DIR)/power_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q "wdb_slice_idle_u_slice3: the run's design file names dut.u_slice0" $(SIM_DIR)/power_bad.log; then \
	    echo "sim-power-bad: the check did not fail on the activity of another instance"; exit 1; \
	  fi
	@echo "sim-power-bad: the check failed on a slice run with the activity of another instance as it must"

# Every check of this file on its broken case
.PHONY: sim-bad
sim-bad: sim-scan-bad sim-reset-bad sim-power-bad
