# Project checks on the routed levels

CHECKS_DIR := build/checks
CHECK_INPUTS := $(CHECKS_DIR)/inputs
CHECK_THREADS ?= 1
CHECK_JOBS ?= 2
# Whole sign-off runs of each level, whose netlist and extraction the flat timing reads, and
# the routed results of each level
SIGNOFF_RUNS_wdb_slice ?= build/so_wdb_slice_full
SIGNOFF_RUNS_wdb_top ?= build/so_wdb_top_full
CHECK_RESULTS_wdb_slice ?= $(call results,wdb_slice)
CHECK_RESULTS_wdb_top ?= $(call results,wdb_top)
check_corners := slow fast
check_modes := func shift
check_sessions := $(foreach corner,$(check_corners),$(foreach mode,$(check_modes),$(corner)_$(mode)))
corner_libs_slow := SLOW_LIB_FILES
corner_libs_fast := FAST_LIB_FILES

.PHONY: checks checks-bad checks-inputs checks-flat checks-timing checks-budgets checks-skew checks-slvt checks-layout

# Every check on the routed levels, from a fresh copy of their results
check_results := flat_timing slice_budgets slice_skew slvt_share layout_channels
checks: checks-inputs
	status=0; \
	$(MAKE) --no-print-directory -k checks-flat || status=1; \
	$(MAKE) --no-print-directory -k checks-timing checks-budgets checks-skew checks-slvt checks-layout || status=1; \
	echo "checks: results in $(CHECKS_DIR)"; \
	for result in $(check_results); do \
	  tail -n 1 $(CHECKS_DIR)/$$result.txt 2>/dev/null || echo "check $$result: FAIL, no result"; \
	done; \
	exit $$status

# Each check on a bad input, which it must fail
checks-bad:
	bash tests/cases/checks_bad.sh

# Copy the routed DEFs and the sign-off runs' netlists and parasitics, and list the Liberty of each corner
checks-inputs:
	rm -rf $(CHECK_INPUTS) $(CHECKS_DIR)/flat $(CROSSTALK_DIR) $(foreach result,$(check_results) crosstalk,$(CHECKS_DIR)/$(result).txt)
	$(PYTHON) checks/collect_inputs.py --out $(CHECK_INPUTS) \
	  $(foreach level,wdb_slice wdb_top,--results $(level) $(CHECK_RESULTS_$(level)) \
	    $(foreach run,$(SIGNOFF_RUNS_$(level)),--signoff $(level) $(run)))
	$(foreach corner,$(check_corners),set -o pipefail; \
	  for level in wdb_slice wdb_top; do \
	    $(MAKE) -s --no-print-directory -f checks/platform_libs.mk FLOW_HOME=$(FLOW_HOME) \
	      LEVEL_CONFIG=flow/$$level/config.mk VAR=$(corner_libs_$(corner)) || exit 1; \
	  done | tr ' ' '\n' | grep . | sort -u > $(CHECK_INPUTS)/libs_$(corner).txt || exit 1; \
	  echo "checks-inputs: $$(wc -l < $(CHECK_INPUTS)/libs_$(corner).txt) Liberty files at the $(corner) corner";)

# Time the flat block, one corner and mode a session
checks-flat:
	$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(foreach session,$(check_sessions),$(CHECKS_DIR)/flat/$(session)/done)

# Each session runs its own copy of the scripts, since the timer reads a script as it goes
define flat_recipe
	mkdir -p $(dir $@)
	cp checks/flat_timing.tcl checks/scan_enable_paths.tcl checks/coupling_copy.tcl $(dir $@)
	$(1) CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_MANIFEST=$(CHECK_INPUTS)/manifest.txt CHECK_LIBS=$(CHECK_INPUTS)/libs_$(word 1,$(subst _, ,$*)).txt \
	  CHECK_SDC=constraints/wdb_top_$(word 2,$(subst _, ,$*)).sdc CHECK_SLICE_SDC=constraints/wdb_slice_$(word 2,$(subst _, ,$*)).sdc \
	  CHECK_OUT=$(dir $@) \
	  sta -threads $(CHECK_THREADS) -no_init -no_splash -exit $(dir $@)flat_timing.tcl > $(dir $@)sta.log 2>&1 \
	  || { grep -v '^Warning' $(dir $@)sta.log | tail -n 20; exit 1; }
	grep '^flat_timing:' $(dir $@)sta.log | tail -n 1
	touch $@
endef

$(CHECKS_DIR)/flat/%/done:
	$(call flat_recipe,)

# Judge the flat sessions
checks-timing:
	$(PYTHON) checks/flat_summary.py --flat $(CHECKS_DIR)/flat --sessions $(check_sessions) \
	  --manifest $(CHECK_INPUTS)/manifest.txt --out $(CHECKS_DIR)/flat_timing.txt

checks-budgets:
	$(PYTHON) checks/slice_budgets.py --session $(CHECKS_DIR)/flat/slow_func --session $(CHECKS_DIR)/flat/fast_func \
	  --out $(CHECKS_DIR)/slice_budgets.txt

checks-skew:
	$(PYTHON) checks/slice_skew.py --session $(CHECKS_DIR)/flat/slow_func --session $(CHECKS_DIR)/flat/fast_func \
	  --manifest $(CHECK_INPUTS)/manifest.txt --out $(CHECKS_DIR)/slice_skew.txt

# Count cells and measure the layout from the copied results
checks-slvt:
	$(PYTHON) checks/slvt_share.py --slice $(CHECK_INPUTS)/wdb_slice/final.v --top $(CHECK_INPUTS)/wdb_top/final.v \
	  --out $(CHECKS_DIR)/slvt_share.txt

platform_lefs := $(FLOW_HOME)/platforms/asap7/lef
checks-layout:
	$(PYTHON) checks/layout_channels.py --top-def $(CHECK_INPUTS)/wdb_top/7_eco.def \
	  --slice-def $(CHECK_INPUTS)/wdb_slice/7_eco.def --slice-lef $(CHECK_INPUTS)/wdb_slice/wdb_slice.lef \
	  $(foreach flavour,L SL R,--lef $(platform_lefs)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  --lef $(platform_lefs)/fakeregfile_64x64.lef --lef $(platform_lefs)/fakeregfile_32x46.lef \
	  --out $(CHECKS_DIR)/layout_channels.txt

# Crosstalk bound: every coupling capacitance grounded at twice its value for setup at the
# slow corner, and at none of it for hold at the fast corner, on the flat block and on each
# level alone, each session beside its figure without the bound
CROSSTALK_DIR := $(CHECKS_DIR)/crosstalk
CROSSTALK_JOBS ?= 4
crosstalk_factor_slow := 2
crosstalk_factor_fast := 0
crosstalk_levels := wdb_slice wdb_top
crosstalk_spefs := $(foreach level,$(crosstalk_levels),$(foreach corner,$(check_corners),$(CROSSTALK_DIR)/spef/$(level)_$(corner).spef))
crosstalk_level_sessions := $(foreach level,$(crosstalk_levels),$(foreach session,$(check_sessions),\
  $(CROSSTALK_DIR)/plain/$(level)/$(session)/done $(CROSSTALK_DIR)/bound/$(level)/$(session)/done))

.PHONY: crosstalk crosstalk-sessions
crosstalk:
	test -s $(CHECK_INPUTS)/manifest.txt || $(MAKE) --no-print-directory checks-inputs
	status=0; \
	$(MAKE) --no-print-directory -k -j$(CROSSTALK_JOBS) crosstalk-sessions || status=1; \
	$(PYTHON) checks/crosstalk_summary.py --flat $(CHECKS_DIR)/flat --crosstalk $(CROSSTALK_DIR) \
	  --sessions $(check_sessions) --manifest $(CHECK_INPUTS)/manifest.txt \
	  --out $(CHECKS_DIR)/crosstalk.txt || status=1; \
	$(PYTHON) checks/slice_skew.py --session $(CROSSTALK_DIR)/flat/slow_func --session $(CROSSTALK_DIR)/flat/fast_func \
	  --manifest $(CHECK_INPUTS)/manifest.txt --out $(CHECKS_DIR)/crosstalk_skew.txt || status=1; \
	exit $$status

crosstalk-sessions: $(foreach session,$(check_sessions),$(CHECKS_DIR)/flat/$(session)/done \
  $(CROSSTALK_DIR)/flat/$(session)/done) $(crosstalk_level_sessions)

# The flat block under the bound
$(CROSSTALK_DIR)/flat/%/done: | $(crosstalk_spefs)
	$(call flat_recipe,CHECK_COUPLING=$(crosstalk_factor_$(word 1,$(subst _, ,$*))) CHECK_COUPLING_DIR=$(CROSSTALK_DIR)/spef)

# Each level alone, without and under the bound
level_word = $(if $(filter 1,$(2)),$(patsubst %/,%,$(dir $(1))),$(word $(2),x $(subst _, ,$(notdir $(1)))))
define level_recipe
	mkdir -p $(dir $@)
	cp checks/level_timing.tcl checks/coupling_copy.tcl $(dir $@)
	$(1) CHECK_LEVEL=$(call level_word,$*,1) CHECK_CORNER=$(call level_word,$*,2) CHECK_MODE=$(call level_word,$*,3) \
	  CHECK_MANIFEST=$(CHECK_INPUTS)/manifest.txt CHECK_LIBS=$(CHECK_INPUTS)/libs_$(call level_word,$*,2).txt \
	  CHECK_SDC=constraints/$(call level_word,$*,1)_$(call level_word,$*,3).sdc CHECK_OUT=$(dir $@) \
	  sta -threads $(CHECK_THREADS) -no_init -no_splash -exit $(dir $@)level_timing.tcl > $(dir $@)sta.log 2>&1 \
	  || { grep -v '^Warning' $(dir $@)sta.log | tail -n 20; exit 1; }
	grep '^level_timing:' $(dir $@)sta.log | tail -n 1
	touch $@
endef

$(CROSSTALK_DIR)/plain/%/done:
	$(call level_recipe,)

$(CROSSTALK_DIR)/bound/%/done: | $(crosstalk_spefs)
	$(call level_recipe,CHECK_COUPLING=$(crosstalk_factor_$(call level_word,$*,2)) CHECK_COUPLING_DIR=$(CROSSTALK_DIR)/spef)

# Sign-off's extraction of each level with its coupling scaled by the corner's factor
$(crosstalk_spefs): $(CROSSTALK_DIR)/spef/%.spef:
	mkdir -p $(dir $@)
	$(PYTHON) checks/scale_coupling.py $(crosstalk_factor_$(lastword $(subst _, ,$*))) \
	  $(CHECK_INPUTS)/$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)/$(scan_corner_spef_$(lastword $(subst _, ,$*))).spef $@

# Coupling share of the top's data bus nets on sign-off's extraction, with the slack of the
# nets that couple most, without and under the crosstalk bound
.PHONY: bus-coupling bus-coupling-bad clock-coupling
bus-coupling: $(foreach session,slow_func fast_func,$(CHECKS_DIR)/flat/$(session)/done $(CROSSTALK_DIR)/flat/$(session)/done)
	$(PYTHON) checks/bus_coupling.py $(CHECK_INPUTS)/wdb_top/7_eco.def $(CHECK_INPUTS)/wdb_top/SS.spef \
	  --setup $(CHECKS_DIR)/flat/slow_func $(CROSSTALK_DIR)/flat/slow_func \
	  --hold $(CHECKS_DIR)/flat/fast_func $(CROSSTALK_DIR)/flat/fast_func --report $(CHECKS_DIR)/bus_coupling.txt

# Coupling share of every clock net of each level
clock-coupling:
	$(foreach level,$(crosstalk_levels),$(PYTHON) checks/clock_coupling.py $(level) $(CHECK_INPUTS)/$(level)/7_eco.def \
	  $(CHECK_INPUTS)/$(level)/SS.spef --report $(CHECKS_DIR)/clock_coupling_$(level).txt || exit 1;)

# An extraction without coupling capacitance must fail
bus-coupling-bad:
	! $(PYTHON) checks/bus_coupling.py tests/cases/bus_coupling_ground.def tests/cases/bus_coupling_ground.spef
	@echo "bus-coupling-bad: failed on an extraction without coupling as it must"

# scan_en insertion and slack in shift, from a level's sign-off run at each corner. The top
# reads the slice's timing views, so that the slices' scan_en pins are checked endpoints.
SCAN_LEVEL ?= wdb_slice
SCAN_RUN ?= build/so_$(SCAN_LEVEL)_full
scan_corner_spef_slow := SS
scan_corner_spef_fast := FF
scan_views_wdb_top = $(call results,wdb_slice)/wdb_slice_$(1).lib
.PHONY: scan-enable
scan-enable:
	mkdir -p build/scan_enable
	$(foreach corner,$(check_corners),set -o pipefail; \
	  { $(MAKE) -s --no-print-directory -f checks/platform_libs.mk FLOW_HOME=$(FLOW_HOME) \
	    LEVEL_CONFIG=flow/$(SCAN_LEVEL)/config.mk VAR=$(corner_libs_$(corner)) print; \
	    echo $(call scan_views_$(SCAN_LEVEL),$(corner)); } \
	    | tr ' ' '\n' | grep . > build/scan_enable/libs_$(SCAN_LEVEL)_$(corner).txt || exit 1; \
	  SCAN_LEVEL=$(SCAN_LEVEL) SCAN_CORNER=$(corner) SCAN_LIBS=build/scan_enable/libs_$(SCAN_LEVEL)_$(corner).txt \
	    SCAN_NETLIST=$(SCAN_RUN)/layout/final.v SCAN_SPEF=$(SCAN_RUN)/parasitics/$(scan_corner_spef_$(corner)).spef \
	    SCAN_SDC=constraints/$(SCAN_LEVEL)_shift.sdc SCAN_OUT=build/scan_enable/$(SCAN_LEVEL)_$(corner).txt \
	    sta -no_init -no_splash -exit checks/scan_enable.tcl || exit 1;)

# Spare cells of each level through every stage, from their insertion after global placement
# to the ECO stage: none may be removed, moved, resized or connected
SPARES_DIR := $(CHECKS_DIR)/spares
spare_stages := 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final 7_eco
.PHONY: spare-report
spare-report: $(foreach level,wdb_slice wdb_top,$(SPARES_DIR)/$(level).txt)
define spare_rule
$(SPARES_DIR)/$(1).txt: $(foreach stage,$(spare_stages),$(call results,$(1))/$(stage).odb) flow/scripts/spare_list.tcl checks/spare_report.py
	mkdir -p $(SPARES_DIR)/$(1)
	for stage in $(spare_stages); do \
	  STAGE_ODB=$(call results,$(1))/$$$$stage.odb SPARE_LIST=$(SPARES_DIR)/$(1)/$$$$stage.txt \
	    $(PNR) -exit -no_init flow/scripts/spare_list.tcl >$(SPARES_DIR)/$(1)/$$$$stage.log 2>&1 || exit 1; \
	  tail -n 1 $(SPARES_DIR)/$(1)/$$$$stage.log; \
	done
	$(PYTHON) checks/spare_report.py --level $(1) --out $$@.new \
	  $(foreach stage,$(spare_stages),--stage $(stage)=$(SPARES_DIR)/$(1)/$(stage).txt)
	mv $$@.new $$@
endef
$(foreach level,wdb_slice wdb_top,$(eval $(call spare_rule,$(level))))
