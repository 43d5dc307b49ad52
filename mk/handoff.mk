# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF_wdb_slice ?= $(BUILD)/so_wdb_slice_full
HANDOFF_RESULTS_wdb_slice ?= $(call results,wdb_slice)
HANDOFF_SIGNOFF_wdb_top ?= $(BUILD)/so_wdb_top_full
HANDOFF_RESULTS_wdb_top ?= $(call results,wdb_top)
handoff_gds_wdb_top = $(TOP_GDS)
handoff_corners := slow fast typical
handoff_modes := func shift
platform_dir = $(FLOW_HOME)/platforms/asap7

# Kit Liberty of each corner, and sign-off's name for it
kit_libs_slow := WC_NLDM_LIB_FILES
kit_libs_fast := BC_NLDM_LIB_FILES
kit_libs_typical := TC_NLDM_LIB_FILES
signoff_corner_slow := SS
signoff_corner_fast := FF
signoff_corner_typical := TT

# Each level delivers the layout that its sign-off run judged. In both, the slice's register
# files hold the pin placeholder.
handoff_gds_wdb_slice = $(SLICE_GDS)
handoff_gds_sources_wdb_slice = $(cell_gds)
handoff_gds_sources_wdb_top = $(cell_gds) $(SLICE_GDS)

.PHONY: handoff handoff-clean handoff-wdb_slice handoff-wdb_top handoff-manifest handoff-readback handoff-bad

# Views of both levels from their routed databases and sign-off runs, then the read-back
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-clean && \
	$(MAKE) --no-print-directory handoff-wdb_slice && \
	$(MAKE) --no-print-directory handoff-wdb_top && \
	$(MAKE) --no-print-directory handoff-manifest && \
	$(MAKE) --no-print-directory handoff-readback; \
	status=$$?; \
	echo "handoff: views in $(HANDOFF), exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF)

# Write the views of one level. Each corner's timing view is written in a session of its own.
handoff-wdb_slice: $(SLICE_GDS)
handoff-wdb_top: $(handoff_gds_wdb_top)
handoff-wdb_slice handoff-wdb_top: handoff-%:
	@test -n "$(PYTHON_EXE)" || { echo "handoff: PYTHON_EXE is not set"; exit 1; }
	$(if $(filter wdb_top,$*),@test -f $(HANDOFF)/wdb_slice/wdb_slice.gds \
	  || { echo "handoff: the top takes the slice's views; run make handoff-wdb_slice first"; exit 1; })
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	rm -f $(HANDOFF_WORK)/$*/rows.txt
	$(PYTHON) scripts/handoff_inputs.py --level $* --results $(HANDOFF_RESULTS_$*) --gds $(handoff_gds_$*) \
	  --signoff $(HANDOFF_SIGNOFF_$*) --out $(HANDOFF_WORK)/$*/inputs.txt

# List each corner's Liberty
	$(foreach corner,$(handoff_corners),set -o pipefail; \
	  { $(foreach var,$(kit_libs_$(corner)) ADDITIONAL_LIBS,$(MAKE) -s --no-print-directory -f checks/platform_libs.mk \
	      FLOW_HOME=$(FLOW_HOME) LEVEL_CONFIG=flow/$*/config.mk VAR=$(var) print &&) true; \
	    $(if $(filter wdb_top,$*),echo $(HANDOFF)/wdb_slice/wdb_slice_$(corner).lib;) \
	  } | tr ' ' '\n' | grep . > $(HANDOFF_WORK)/$*/libs_$(corner).txt || exit 1;)

# Copy sign-off's parasitics and the routed netlist
	$(foreach corner,$(handoff_corners),\
	  cp $(HANDOFF_SIGNOFF_$*)/parasitics/$(signoff_corner_$(corner)).spef $(HANDOFF)/$*/$*_$(corner).spef || exit 1; \
	  echo "$(HANDOFF)/$*/$*_$(corner).spef $* SPEF $(corner) - signoff" >> $(HANDOFF_WORK)/$*/rows.txt;)
	cp $(HANDOFF_RESULTS_$*)/7_eco.v $(HANDOFF)/$*/$*.v
	echo "$(HANDOFF)/$*/$*.v $* netlist - - netlist" >> $(HANDOFF_WORK)/$*/rows.txt

# Resolve the constraints of each mode, and the functional ones without drivers for the views
	$(foreach mode,$(handoff_modes),\
	  HANDOFF_LEVEL=$* HANDOFF_MODE=$(mode) HANDOFF_SDC=constraints/$*_$(mode).sdc \
	  HANDOFF_DB=$(HANDOFF_RESULTS_$*)/7_eco.odb HANDOFF_OUT=$(HANDOFF)/$*/$*_$(mode).sdc \
	  HANDOFF_VIEWS_OUT=$(if $(filter func,$(mode)),$(HANDOFF_WORK)/$*/views.sdc) \
	  $(foreach corner,$(handoff_corners),HANDOFF_LIBS_$(corner)=$(HANDOFF_WORK)/$*/libs_$(corner).txt \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$*/$*_$(corner).spef) \
	  $(PNR) -no_init -exit flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$*/sdc_$(mode).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$*/sdc_$(mode).log; exit 1; }; \
	  grep '^handoff_sdc:' $(HANDOFF_WORK)/$*/sdc_$(mode).log; \
	  echo "$(HANDOFF)/$*/$*_$(mode).sdc $* SDC - $(mode) constraints/$*_$(mode).sdc" >> $(HANDOFF_WORK)/$*/rows.txt;)

# Write the timing views, one corner a session, and the LEF with the slow one
	$(foreach corner,$(handoff_corners),\
	  HANDOFF_LEVEL=$* HANDOFF_CORNER=$(corner) HANDOFF_LIBS=$(HANDOFF_WORK)/$*/libs_$(corner).txt \
	  HANDOFF_DB=$(HANDOFF_RESULTS_$*)/7_eco.odb HANDOFF_SPEF=$(HANDOFF)/$*/$*_$(corner).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$*/views.sdc HANDOFF_LIB_OUT=$(HANDOFF)/$*/$*_$(corner).lib \
	  HANDOFF_LEF_OUT=$(if $(filter slow,$(corner)),$(HANDOFF)/$*/$*.lef) \
	  $(PNR) -no_init -exit flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$*/views_$(corner).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$*/views_$(corner).log; exit 1; }; \
	  grep '^handoff_views:' $(HANDOFF_WORK)/$*/views_$(corner).log; \
	  echo "$(HANDOFF)/$*/$*_$(corner).lib $* Liberty $(corner) func database+signoff" >> $(HANDOFF_WORK)/$*/rows.txt;)
	echo "$(HANDOFF)/$*/$*.lef $* LEF - - database" >> $(HANDOFF_WORK)/$*/rows.txt

# Copy the judged layout and check that no cell in it is defined twice
	cp $(handoff_gds_$*) $(HANDOFF)/$*/$*.gds
	$(PYTHON_EXE) checks/gds_cells.py --gds $(HANDOFF)/$*/$*.gds $(addprefix --source ,$(handoff_gds_sources_$*)) \
	  --placeholder $(PIN_PLACEHOLDER_GDS) --empty-list $(HANDOFF_WORK)/$*/empty_cells.txt \
	  --placeholder-list $(HANDOFF_WORK)/$*/placeholder_cells.txt --out $(HANDOFF_WORK)/$*/gds_cells.txt
	echo "$(HANDOFF)/$*/$*.gds $* GDS - - gds" >> $(HANDOFF_WORK)/$*/rows.txt

# List every view with its level, corner or mode, digest and origin
handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --rows $(HANDOFF_WORK)/wdb_slice/rows.txt --rows $(HANDOFF_WORK)/wdb_top/rows.txt \
	  --inputs wdb_slice $(HANDOFF_WORK)/wdb_slice/inputs.txt --inputs wdb_top $(HANDOFF_WORK)/wdb_top/inputs.txt \
	  --empty wdb_slice $(HANDOFF_WORK)/wdb_slice/empty_cells.txt --empty wdb_top $(HANDOFF_WORK)/wdb_top/empty_cells.txt \
	  --placeholders wdb_slice $(HANDOFF_WORK)/wdb_slice/placeholder_cells.txt \
	  --placeholders wdb_top $(HANDOFF_WORK)/wdb_top/placeholder_cells.txt \
	  --out $(HANDOFF)/manifest.csv

# Read every view back as chip integration will: the layout, and each level timed at each
# corner and mode from its netlist, LEF, Liberty, parasitics and standalone constraints
handoff-readback:
	$(PYTHON_EXE) scripts/handoff_readback.py --manifest $(HANDOFF)/manifest.csv --pnr $(PNR) \
	  --platform $(platform_dir) --out $(HANDOFF)/readback

# The read-back on broken views, which it must fail
handoff-bad:
	PNR=$(PNR) FLOW_HOME=$(FLOW_HOME) bash tests/cases/handoff_bad.sh $(HANDOFF)
