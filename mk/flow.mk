# Layout flow targets

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR ?= build/pd
PYTHON ?= python3

# Pin the thread count, since the placer and the router give other results on other counts
NUM_CORES = 8

# The platform sets DONT_USE_CELLS with '=', so the additions go on the command line. DFFHQx4
# has no scan twin. Clock gates stay usable, so that the tree can size the gates that it makes
# leaves.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

results = $(LAYOUT_DIR)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS) \
  SLICE_RESULTS=$(CURDIR)/$(call results,wdb_slice) \
  -o $(CURDIR)/$(call results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call results,$(1))/1_2_yosys.sdc

# Take the synthesized netlist and constraints as the flow's synthesis results
# The flow's make is told that its netlist never changes, and it follows databases only, so
# a new netlist, setting or hook removes the first database, and every later stage is built
# again. The inputs are followed by content: a stamp of their digests is rewritten only when
# one of them changes, so that a new checkout over a kept build folder redoes only what changed.
# The top also follows the slice's LEF and timing views.
slice_view_files = $(call results,wdb_slice)/wdb_slice.lef $(foreach corner,slow fast typical,$(call results,wdb_slice)/wdb_slice_$(corner).lib)

shared_flow_scripts = $(addprefix flow/scripts/,cts_repair.tcl final_corners.tcl place_repair.tcl scan_stitch.tcl \
  scan_swap.tcl macro_clocks.tcl pin_slots.tcl flow_modes.tcl grt_modes.tcl clock_rule.tcl \
  post_global_place.tcl spare_cells.tcl)
flow_inputs_wdb_slice = flow/wdb_slice/config.mk $(shared_flow_scripts) $(wildcard flow/scripts/slice_*.tcl) \
  constraints/wdb_slice_func.sdc constraints/wdb_slice_shift.sdc
flow_inputs_wdb_top = flow/wdb_top/config.mk $(shared_flow_scripts) $(wildcard flow/scripts/top_*.tcl) \
  constraints/wdb_top_func.sdc constraints/wdb_top_shift.sdc $(slice_view_files)
define netlist_rule
$(call results,$(1))/inputs.sha256: build/synth/$(1)/synth.v $(flow_inputs_$(1)) FORCE
	mkdir -p $$(dir $$@)
	sha256sum build/synth/$(1)/synth.v $(flow_inputs_$(1)) >$$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call results,$(1))/1_2_yosys.v: $(call results,$(1))/inputs.sha256
	mkdir -p $$(dir $$@)
	cp build/synth/$(1)/synth.v $$@
	cp constraints/$(1)_func.sdc $$(dir $$@)1_2_yosys.sdc
	rm -f $$(dir $$@)1_synth.odb
endef
$(foreach level,wdb_slice wdb_top,$(eval $(call netlist_rule,$(level))))
.PHONY: FORCE
FORCE:

# Write a stage's database as DEF, for sign-off, the checks and pictures
define def_rule
$(call results,$(1))/$(2).def: $(call results,$(1))/$(2).odb
	STAGE_ODB=$$< STAGE_DEF=$$@ $(PNR) -exit -no_init flow/scripts/write_stage_def.tcl
endef
$(foreach level,wdb_slice wdb_top,$(foreach stage,2_floorplan 3_place,$(eval $(call def_rule,$(level),$(stage)))))

# Draw a stage
image_lefs_wdb_slice = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
image_lefs_wdb_top = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(call results,wdb_slice)/wdb_slice.lef
define image_rule
$(call results,$(1))/$(2).png: $(call results,$(1))/$(2).def
	FLOW_HOME=$(FLOW_HOME) IMAGE_LEFS='$(image_lefs_$(1))' IMAGE_DEF=$(CURDIR)/$$< IMAGE_RESOLUTION=$(3) \
	  IMAGE_PNG=$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/scripts/save_layout_image.tcl
endef
$(foreach stage,2_floorplan 3_place 7_eco,$(eval $(call image_rule,wdb_slice,$(stage),0.1)))
$(foreach stage,2_floorplan 3_place 7_eco,$(eval $(call image_rule,wdb_top,$(stage),0.2)))

.PHONY: slice-floorplan slice-place slice-abstract slice-cts slice-grt slice-route slice-final slice-eco slice-views
slice_netlist = $(call results,wdb_slice)/1_2_yosys.v
slice-floorplan: $(slice_netlist)
	$(call orfs,wdb_slice) floorplan
slice-place: $(slice_netlist)
	$(call orfs,wdb_slice) place
slice-cts: $(slice_netlist)
	$(call orfs,wdb_slice) cts
slice-grt: $(slice_netlist)
	$(call orfs,wdb_slice) grt
slice-route: $(slice_netlist)
	$(call orfs,wdb_slice) route
slice-final: $(slice_netlist)
	$(call orfs,wdb_slice) finish
slice-eco: slice-final
	$(MAKE) --no-print-directory $(addprefix $(call results,wdb_slice)/7_eco.,odb gds)

# Write the slice's LEF and one timing view per corner, each corner in its own session, since
# a session with several corners gives every view the slow clock-to-output. The typical view
# serves the power estimate. slice-abstract takes the placed slice, so that the top can start
# early, and slice-views the routed one after its ECO. Views newer than their database are kept.
define abstract_recipe
	if [ ! $(call results,wdb_slice)/wdb_slice_typical.lib -nt $(call results,wdb_slice)/$(1).odb ]; then \
	  for corner in slow fast typical; do \
	    $(call orfs,wdb_slice) CORNERS=$$corner ABSTRACT_SOURCE=$(1) VIEWS_SDC=$(CURDIR)/constraints/wdb_slice_views.sdc \
	      RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	  done; \
	fi
endef
slice-abstract: slice-place
	$(call abstract_recipe,3_place)
slice-views: slice-eco
	$(call abstract_recipe,7_eco)

# Top level, on the slice's views
$(slice_view_files) &:
	$(MAKE) slice-views

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-eco
top_netlist = $(call results,wdb_top)/1_2_yosys.v
top-floorplan: $(top_netlist) $(slice_view_files)
	$(call orfs,wdb_top) floorplan
top-place: $(top_netlist) $(slice_view_files)
	$(call orfs,wdb_top) place
top-cts: $(top_netlist) $(slice_view_files)
	$(call orfs,wdb_top) cts
top-grt: $(top_netlist) $(slice_view_files)
	$(call orfs,wdb_top) grt
top-route: $(top_netlist) $(slice_view_files)
	$(call orfs,wdb_top) route
top-final: $(top_netlist) $(slice_view_files) $(call results,wdb_slice)/7_eco.gds
	$(call orfs,wdb_top) finish
top-eco: top-final
	$(MAKE) --no-print-directory $(call results,wdb_top)/7_eco.odb

# Post-route ECO of each level
# The stage times the routed level at both corners on the flow's own extraction, repairs
# setup, hold, slew and capacitance only where something misses, and writes 7_eco.odb, .def,
# .v, .spef and .sdc, with the figures before and after in its report. Where nothing misses,
# its database, DEF and netlist are copies of 6_final. WDB_ECO_REPAIR=0 reports without
# repairing.
WDB_ECO_REPAIR ?= 1
define eco_rule
$(call results,$(1))/7_eco.odb $(call results,$(1))/7_eco.def $(call results,$(1))/7_eco.v &: \
  $(call results,$(1))/6_final.odb flow/scripts/eco.tcl
	$(call orfs,$(1)) WDB_ECO_REPAIR=$(WDB_ECO_REPAIR) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco run
	grep -q '^eco: wrote 7_eco' $(LAYOUT_DIR)/logs/asap7/$(1)/base/7_eco.log
endef
$(foreach level,wdb_slice wdb_top,$(eval $(call eco_rule,$(level))))

# Stream the ECO's DEF to GDS, merged as the flow merges 6_final.gds, in a rule of its own
define eco_gds_rule
$(call results,$(1))/7_eco.gds: $(call results,$(1))/7_eco.def
	$(call orfs,$(1)) -f $(CURDIR)/flow/scripts/eco_gds.mk ECO_DEF=$(CURDIR)/$$< ECO_GDS=$(CURDIR)/$$@ eco-gds
endef
$(foreach level,wdb_slice wdb_top,$(eval $(call eco_gds_rule,$(level))))

# Plant a setup and a hold violation in a copy of the routed slice, in the flow variant eco_bad.
# The ECO result check must fail on the planted copy reported without repair, and pass once
# the ECO has repaired it.
eco_bad_flow = $(call orfs,wdb_slice) FLOW_VARIANT=eco_bad
eco_bad_results = $(LAYOUT_DIR)/results/asap7/wdb_slice/eco_bad
eco_bad_logs = $(LAYOUT_DIR)/logs/asap7/wdb_slice/eco_bad
.PHONY: eco-bad
eco-bad:
	rm -rf $(eco_bad_results) $(eco_bad_logs) $(LAYOUT_DIR)/reports/asap7/wdb_slice/eco_bad
	mkdir -p $(eco_bad_results) $(LAYOUT_DIR)/objects/asap7/wdb_slice/eco_bad
	cp $(addprefix $(call results,wdb_slice)/6_final.,odb sdc spef) $(eco_bad_results)/
	$(eco_bad_flow) RUN_SCRIPT=$(CURDIR)/tests/cases/eco_plant.tcl RUN_LOG_NAME_STEM=plant run
	$(eco_bad_flow) WDB_ECO_REPAIR=0 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco_unrepaired run
	mv $(eco_bad_logs)/7_eco.json $(eco_bad_logs)/7_eco_unrepaired.json
	@if $(PYTHON) tests/check_eco.py --metrics $(eco_bad_logs)/7_eco_unrepaired.json --planted; then \
	  echo "eco-bad: the check passed the planted slice without repair"; exit 1; \
	fi
	@echo "eco-bad: the check failed the planted slice without repair, as it must"
	$(eco_bad_flow) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(PYTHON) tests/check_eco.py --metrics $(eco_bad_logs)/7_eco.json --planted
	@echo "eco-bad: the ECO repaired the planted slice"

# Sign-off's early checks on each placed level
layout-early: $(call results,wdb_slice)/3_place.def $(call results,wdb_top)/3_place.def
	signoff run signoff/wdb_slice.toml --early $(call results,wdb_slice)/3_place.def --out build/so_wdb_slice_early
	signoff run signoff/wdb_top.toml --early $(call results,wdb_top)/3_place.def --out build/so_wdb_top_early

# Floorplan and scan targets of each placed level
layout-check: $(foreach level,wdb_slice wdb_top,$(foreach stage,2_floorplan 3_place,$(call results,$(level))/$(stage).def))
	$(PYTHON) tests/check_floorplan.py --design wdb_slice --config flow/wdb_slice/config.mk \
	  --floorplan $(call results,wdb_slice)/2_floorplan.def --placed $(call results,wdb_slice)/3_place.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	$(PYTHON) tests/check_floorplan.py --design wdb_top --config flow/wdb_top/config.mk \
	  --floorplan $(call results,wdb_top)/2_floorplan.def --placed $(call results,wdb_top)/3_place.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef --lef $(call results,wdb_slice)/wdb_slice.lef
	bash tests/cases/check_floorplan_bad.sh

layout-images: $(foreach level,wdb_slice wdb_top,$(foreach stage,2_floorplan 3_place 7_eco,$(call results,$(level))/$(stage).png))

# Write the top's bump feed points for sign-off from its floorplan
.PHONY: bump-sources
bump-sources: $(call results,wdb_top)/2_floorplan.def
	$(PYTHON) flow/scripts/bump_sources.py --def $< --out signoff/wdb_top.bumps.toml
