# Functional ECO on the routed top

# The ECO's sources are the project's RTL, bench, interface and design description with the
# patches in eco/ applied, in a copy in the build folder. A patch that no longer applies
# stops the build.
ECO_NAME := wdb_top_eco1
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
eco_patches := $(sort $(wildcard eco/*.patch))
eco_design := $(ECO_SRC)/designs/$(ECO_NAME).json

.PHONY: eco-sources
eco-sources: $(eco_design)
$(eco_design): $(eco_patches) designs/wdb_top.json scripts/eco_design.py $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv) doc/interface.rst
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc designs $(ECO_SRC)/
	for patch in $(eco_patches); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) <$$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/designs/wdb_top.json --root $(ECO_SRC) --out $@

# Synthesize the patched RTL as the base top is synthesized; this netlist is the ECO's
# reference for its equivalence
ECO_SYNTH := $(SYNTH_DIR)/$(ECO_NAME)
eco_sources = $$($(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/macros/" not in f))' $(eco_design))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v
$(ECO_SYNTH)/synth.v: $(eco_design) tools/synth.tcl constraints/wdb_top_func.sdc $(SLICE_VIEW)
	@echo "synth: $(ECO_NAME)"
	mkdir -p $(ECO_SYNTH)
	set -o pipefail; $(SYNTH) tools/synth.tcl wdb_top $(ECO_SYNTH) $(PLATFORM_DIR) $(SYNTH_THREADS) \
	  constraints/wdb_top_func.sdc '' '$(macro_libs_wdb_top)' $(eco_sources) 2>&1 | tee $(ECO_SYNTH)/synth.log

# Compare the changed registers' fan-in cones of the base layout and the patched netlist, and
# write the changed cones for mapping onto the spare cells' types
# The change touches the D logic of the eight RANK_RUN registers of the core domain.
ECO_REGISTERS := u_regs.rank_run*
ECO_BASE_NETLIST ?= $(call results,wdb_top)/7_eco.v
eco_liberty = $(EQ_LIBS) $(macro_libs_wdb_top)
$(ECO_DIR)/cones.txt $(ECO_DIR)/cone.v $(ECO_DIR)/cone_pins.txt &: $(ECO_SYNTH)/synth.v $(ECO_BASE_NETLIST) flow/scripts/eco_cones.py
	$(PYTHON) flow/scripts/eco_cones.py --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH)/synth.v \
	  --liberty $(eco_liberty) --registers '$(ECO_REGISTERS)' --report $(ECO_DIR)/cones.txt \
	  --cone-rtl $(ECO_DIR)/cone.v --leaves $(ECO_DIR)/cone_pins.txt

# Map the changed cones onto the spare cells' own masters, as the base top carries them
$(ECO_DIR)/cone_mapped.v: $(ECO_DIR)/cone.v tools/eco_map.tcl $(ECO_BASE_NETLIST)
	set -o pipefail; $(SYNTH) tools/eco_map.tcl $(PLATFORM_DIR) $< $@ $$(grep -oE '^ *[A-Za-z0-9_]+ +spare_[0-9]+_[a-z]+[0-9]' \
	  $(ECO_BASE_NETLIST) | awk '{print $$1}' | sort -u) 2>&1 | tee $(ECO_DIR)/cone_mapped.log
$(ECO_DIR)/plan.txt: $(ECO_DIR)/cone_mapped.v $(ECO_DIR)/cone_pins.txt flow/scripts/eco_plan.py
	$(PYTHON) flow/scripts/eco_plan.py --mapped $< --pins $(ECO_DIR)/cone_pins.txt --out $@

# Wire the mapped gates onto the nearest free spares of the routed base top, route the changed
# nets alone with every other net held, splice their wires into the base layout and time it.
# The changed nets run on M2 to M4, so M5 to M7 keep their masks.
ECO_VARIANT := eco1
ECO_TOP_LAYER := M4
# A spare within 6 um of a partition stands in a channel, and counts 60 um farther
ECO_CHANNEL_REACH := 6
ECO_CHANNEL_COST := 60
eco_results := $(LAYOUT_DIR)/results/asap7/wdb_top/$(ECO_VARIANT)
eco_logs := $(LAYOUT_DIR)/logs/asap7/wdb_top/$(ECO_VARIANT)
eco_flow = $(call orfs,wdb_top) FLOW_VARIANT=$(ECO_VARIANT)
ECO_BASE_ODB ?= $(call results,wdb_top)/7_eco.odb
.PHONY: eco-layout
eco-layout: $(eco_results)/7_eco.def

$(eco_results)/eco_patched.def $(eco_results)/eco_nets.txt &: $(ECO_DIR)/plan.txt $(ECO_BASE_ODB) flow/scripts/eco_spares.tcl
	mkdir -p $(eco_results) $(eco_logs) $(LAYOUT_DIR)/objects/asap7/wdb_top/$(ECO_VARIANT) \
	  $(LAYOUT_DIR)/reports/asap7/wdb_top/$(ECO_VARIANT)
	$(eco_flow) ECO_BASE_ODB=$(CURDIR)/$(ECO_BASE_ODB) ECO_PLAN=$(CURDIR)/$(ECO_DIR)/plan.txt \
	  ECO_NET_PREFIX=$(ECO_VARIANT) ECO_CHANNEL_REACH=$(ECO_CHANNEL_REACH) ECO_CHANNEL_COST=$(ECO_CHANNEL_COST) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=eco_spares run
$(eco_results)/eco_routed.def: $(eco_results)/eco_patched.def flow/scripts/eco_route.tcl
	$(eco_flow) ECO_TOP_LAYER=$(ECO_TOP_LAYER) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=eco_route run
$(eco_results)/eco_spliced.def: $(eco_results)/eco_routed.def flow/scripts/eco_splice.py
	$(PYTHON) flow/scripts/eco_splice.py --patched $(eco_results)/eco_patched.def --routed $< \
	  --nets $(eco_results)/eco_nets.txt --out $@
$(eco_results)/6_final.odb: $(eco_results)/eco_spliced.def flow/scripts/eco_final.tcl
	cp $(call results,wdb_top)/7_eco.sdc $(eco_results)/6_final.sdc
	$(eco_flow) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_final.tcl RUN_LOG_NAME_STEM=eco_final run

# Time the ECO top at both corners and modes on the flow's extraction, repairing nothing, since
# a metal-only change may add no cell
$(eco_results)/7_eco.def $(eco_results)/7_eco.v &: $(eco_results)/6_final.odb flow/scripts/eco.tcl
	$(eco_flow) WDB_ECO_REPAIR=0 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	grep -q '^eco: wrote 7_eco' $(eco_logs)/7_eco.log

# Merge the ECO top's layout with the cells' and the slice's, as the base top is merged
ECO_GDS := $(GDS_DIR)/$(ECO_NAME).gds
.PHONY: eco-gds
eco-gds: $(ECO_GDS)
$(ECO_GDS): $(eco_results)/7_eco.def $(SLICE_GDS) $(PIN_PLACEHOLDER_GDS) scripts/merge_gds.py checks/gds_cells.py
	$(call merge_top,$(eco_results)/7_eco.def,$(ECO_NAME))

# Prove the ECO top's netlist equal to the patched RTL, and show the checker finding it unequal
# to the base RTL
.PHONY: eco-eq eco-eq-base
eco_netlist := $(eco_results)/7_eco.v
eco-eq: $(eco_netlist) $(eco_design)
	$(call equivalence,wdb_top,$(abspath $(eco_netlist)),$(EQ_DIR)/$(ECO_NAME),$(clocks_wdb_top),,$(abspath $(macro_libs_wdb_top)),$(eco_sources),)
eco-eq-base: $(eco_netlist)
	$(call equivalence,wdb_top,$(abspath $(eco_netlist)),$(EQ_DIR)/$(ECO_NAME)_base,$(clocks_wdb_top),,$(abspath $(macro_libs_wdb_top)),$(call design_sources,wdb_top),,unequal)

# The top's spares from their insertion through the base stages to the ECO top: the spares that
# the ECO wires are counted as used, by type and place, and the others as left
.PHONY: eco-spare-report
eco-spare-report: $(SPARES_DIR)/$(ECO_NAME).txt
$(SPARES_DIR)/$(ECO_NAME).txt: $(SPARES_DIR)/wdb_top.txt $(eco_results)/7_eco.odb flow/scripts/spare_list.tcl checks/spare_report.py
	STAGE_ODB=$(eco_results)/7_eco.odb SPARE_LIST=$(SPARES_DIR)/wdb_top/eco.txt \
	  $(PNR) -exit -no_init flow/scripts/spare_list.tcl >$(SPARES_DIR)/wdb_top/eco.log 2>&1
	tail -n 1 $(SPARES_DIR)/wdb_top/eco.log
	$(PYTHON) checks/spare_report.py --level $(ECO_NAME) --out $@.new \
	  $(foreach stage,$(spare_stages),--stage $(stage)=$(SPARES_DIR)/wdb_top/$(stage).txt) \
	  --stage eco=$(SPARES_DIR)/wdb_top/eco.txt
	mv $@.new $@

# The ECO's test on the base top's routed netlist, which must fail it, and on the ECO top's,
# which must pass it, each with the routed slice
.PHONY: eco-test-netlists
eco-test-netlists: $(eco_netlist)
	$(MAKE) --no-print-directory eco-test-netlist NETLIST_TOP=$(call results,wdb_top)/7_eco.v \
	  NETLIST_SLICE=$(call results,wdb_slice)/7_eco.v EXPECT=fail
	$(MAKE) --no-print-directory eco-test-netlist NETLIST_TOP=$(eco_netlist) \
	  NETLIST_SLICE=$(call results,wdb_slice)/7_eco.v EXPECT=pass

# The ECO top from the routed base top to its sign-off, and the ECO's own checks: flat timing,
# port budgets and the other routed-level checks with the ECO top, the mask compare and its bad
# cases, both proofs, the ECO's test on the RTL and on both netlists, and the spares used
ECO_CHECKS_DIR := $(BUILD)/checks_eco1
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) --no-print-directory eco-layout eco-gds
	status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/so_$(ECO_NAME)_full || status=1; \
	$(MAKE) --no-print-directory -k checks CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_RESULTS_wdb_top=$(eco_results) \
	  SIGNOFF_RUNS_wdb_slice=$(BUILD)/so_wdb_slice_full SIGNOFF_RUNS_wdb_top=$(BUILD)/so_$(ECO_NAME)_full || status=1; \
	$(MAKE) --no-print-directory -k mask-check mask-check-bad eco-eq eco-eq-base eco-test-rtl eco-test-netlists \
	  eco-spare-report || status=1; \
	echo "eco-signoff: sign-off run and own checks of the ECO top done, status $$status"; \
	exit $$status
