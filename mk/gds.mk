# Merged layouts

# The flow's own merge of the top streams the slice's layout into the cells that the top
# already holds, so each cell used at both levels carries every shape twice. The top's layout
# is merged here instead, once, and sign-off and the hand-off both take this file.
# Any Python with the layout module
PYTHON_EXE ?= python3
GDS_DIR := $(BUILD)/gds
TOP_FINAL_DEF ?= $(call results,wdb_top)/7_eco.def
SLICE_GDS ?= $(call results,wdb_slice)/7_eco.gds
TOP_GDS := $(GDS_DIR)/wdb_top.gds

platform_dir = $(FLOW_HOME)/platforms/asap7
cell_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(platform_dir)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
cell_gds = $(foreach flavour,L SL R,$(platform_dir)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
top_gds_lefs = $(cell_lefs) $(platform_dir)/lef/fakeregfile_32x46.lef $(call results,wdb_slice)/wdb_slice.lef

check_top_cells = $(PYTHON_EXE) checks/gds_cells.py $(addprefix --source ,$(cell_gds) $(SLICE_GDS)) \
  --out $(GDS_DIR)/wdb_top_cells.txt

.PHONY: top-gds gds-check gds-compare gds-bad

top-gds: $(TOP_GDS)

# Fill the top's routed DEF with the cells' layouts and the slice's, then check the result
$(TOP_GDS): $(TOP_FINAL_DEF) $(SLICE_GDS) scripts/merge_gds.py checks/gds_cells.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(TOP_FINAL_DEF) --top wdb_top \
	  --lyt $(platform_dir)/KLayout/asap7.lyt $(addprefix --lef ,$(top_gds_lefs)) \
	  $(addprefix --gds ,$(cell_gds) $(SLICE_GDS)) --allow-empty 'fakeregfile.*' \
	  --empty-list $(GDS_DIR)/wdb_top_empty_cells.txt --out $(GDS_DIR)/wdb_top.new.gds
	$(check_top_cells) --gds $(GDS_DIR)/wdb_top.new.gds
	mv $(GDS_DIR)/wdb_top.new.gds $@

# Check the merged top again, alone
gds-check: $(TOP_GDS)
	$(check_top_cells) --gds $(TOP_GDS)

# Compare the merged top with the flow's merge, layer by layer
gds-compare: $(TOP_GDS)
	$(PYTHON_EXE) scripts/compare_gds.py --gds $(TOP_GDS) --reference $(call results,wdb_top)/6_final.gds \
	  --top wdb_top --out $(GDS_DIR)/wdb_top_compare.txt

# The cell check on the flow's merge and on small bad layouts, which it must fail
gds-bad:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/gds_cells_bad.sh $(call results,wdb_top)/6_final.gds \
	  $(cell_gds) $(SLICE_GDS)

# Trial of pin placeholders for the slice's register files: pins drawn into the slice's layout,
# judged by the slice's DRC and LVS from a copy of its configuration that names this layout,
# then merged into the top, whose DRC and LVS are judged the same way
TRIAL_DIR := $(GDS_DIR)/trial
TRIAL_TOP_DIR := $(GDS_DIR)/trial_top
trial_slice_gds = s|^gds = "$(SLICE_GDS)"|gds = "$(TRIAL_DIR)/wdb_slice.gds"|
.PHONY: gds-placeholder-trial
gds-placeholder-trial:
	mkdir -p $(TRIAL_DIR) $(TRIAL_TOP_DIR)
	$(PYTHON_EXE) scripts/pin_placeholder.py --lef $(platform_dir)/lef/fakeregfile_64x64.lef \
	  --macro fakeregfile_64x64 --layout $(SLICE_GDS) --out $(TRIAL_DIR)/wdb_slice.gds
	sed '$(trial_slice_gds)' signoff/wdb_slice.toml > $(TRIAL_DIR)/wdb_slice.toml
	grep -q '^gds = "$(TRIAL_DIR)/wdb_slice.gds"' $(TRIAL_DIR)/wdb_slice.toml
	signoff run $(TRIAL_DIR)/wdb_slice.toml --only drc,lvs -j $(SIGNOFF_JOBS) --out $(BUILD)/so_slice_placeholder
	$(MAKE) --no-print-directory top-gds SLICE_GDS=$(TRIAL_DIR)/wdb_slice.gds GDS_DIR=$(TRIAL_TOP_DIR)
	sed -e '$(trial_slice_gds)' \
	  -e 's|^report = "$(BUILD)/so_wdb_slice_full/report.json"|report = "$(BUILD)/so_slice_placeholder/report.json"|' \
	  -e 's|^gds = "$(TOP_GDS)"|gds = "$(TRIAL_TOP_DIR)/wdb_top.gds"|' signoff/wdb_top.toml > $(TRIAL_TOP_DIR)/wdb_top.toml
	test $$(grep -c '^gds = "$(GDS_DIR)/trial\|^report = "$(BUILD)/so_slice_placeholder' $(TRIAL_TOP_DIR)/wdb_top.toml) -eq 3
	signoff run $(TRIAL_TOP_DIR)/wdb_top.toml --only drc,lvs -j $(SIGNOFF_JOBS) --out $(BUILD)/so_top_placeholder

# Draw the assembled top from its GDS: placed logic cells, macros, slice outlines and the spine
doc/layout.png: $(TOP_GDS) $(call results,wdb_top)/7_eco.def
	$(PYTHON_EXE) flow/scripts/gds_image.py --gds $< --def $(call results,wdb_top)/7_eco.def \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --png $@ --width 600 \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
