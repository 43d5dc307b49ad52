# Merged layouts

# The slice's layout is the ECO stage's merge with the register files' LEF pins drawn in. The
# flow's own merge of the top streams the slice's layout into the cells that the top already
# holds, so each cell used at both levels carries every shape twice. The top's layout is merged
# here instead, once, from the slice's. Sign-off and the hand-off take both files.
# Any Python with the layout module
PYTHON_EXE ?= python3
GDS_DIR := $(BUILD)/gds
TOP_FINAL_DEF ?= $(call results,wdb_top)/7_eco.def
SLICE_ECO_GDS ?= $(call results,wdb_slice)/7_eco.gds
SLICE_GDS := $(GDS_DIR)/wdb_slice.gds
TOP_GDS := $(GDS_DIR)/wdb_top.gds

platform_dir = $(FLOW_HOME)/platforms/asap7
cell_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(platform_dir)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
cell_gds = $(foreach flavour,L SL R,$(platform_dir)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
top_gds_lefs = $(cell_lefs) $(platform_dir)/lef/fakeregfile_32x46.lef $(call results,wdb_slice)/wdb_slice.lef
entry_macro_lef = $(platform_dir)/lef/fakeregfile_64x64.lef
PIN_PLACEHOLDER_GDS := $(GDS_DIR)/fakeregfile_64x64_pins.gds

# $(call check_top_cells,NAME) checks a merged top, listing its cells in NAME_cells.txt
check_top_cells = $(PYTHON_EXE) checks/gds_cells.py $(addprefix --source ,$(cell_gds) $(SLICE_GDS)) \
  --placeholder $(PIN_PLACEHOLDER_GDS) --out $(GDS_DIR)/$(1)_cells.txt

# $(call merge_top,DEF,NAME) fills a routed top DEF with the cells' layouts and the slice's into
# NAME.gds, and checks the result. Only the top's own register files may stay empty.
define merge_top
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --top wdb_top \
	  --lyt $(platform_dir)/KLayout/asap7.lyt $(addprefix --lef ,$(top_gds_lefs)) \
	  $(addprefix --gds ,$(cell_gds) $(SLICE_GDS)) --allow-empty fakeregfile_32x46 \
	  --empty-list $(GDS_DIR)/$(2)_empty_cells.txt --out $(GDS_DIR)/$(2).new.gds
	$(call check_top_cells,$(2)) --gds $(GDS_DIR)/$(2).new.gds
	mv $(GDS_DIR)/$(2).new.gds $(GDS_DIR)/$(2).gds
endef

# Draw the assembled top from its GDS: placed logic cells, macros, slice outlines and the spine
top_image = $(PYTHON_EXE) flow/scripts/gds_image.py --gds $(TOP_GDS) --def $(call results,wdb_top)/7_eco.def \
  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef

.PHONY: slice-gds top-gds gds-check gds-compare gds-bad

slice-gds: $(SLICE_GDS)
top-gds: $(TOP_GDS)

# Draw the register file's LEF pins alone, as the reference of the slice's placeholder cells
$(PIN_PLACEHOLDER_GDS): $(entry_macro_lef) scripts/pin_placeholder.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) scripts/pin_placeholder.py --lef $(entry_macro_lef) --macro fakeregfile_64x64 --out $@

# Draw the register files' LEF pins into their empty cell in the slice's ECO layout, and check
# the result. The top's DRC draws the LEF pins of the top's own macros only, so without these
# shapes the M4 of the vias on the nested supply pins stands alone there and breaks M4.W.3. The
# cell keeps the macro's name, so that the macro's own layout replaces it at the final merge.
$(SLICE_GDS): $(SLICE_ECO_GDS) $(PIN_PLACEHOLDER_GDS) scripts/pin_placeholder.py checks/gds_cells.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) scripts/pin_placeholder.py --lef $(entry_macro_lef) --macro fakeregfile_64x64 \
	  --layout $(SLICE_ECO_GDS) --out $(GDS_DIR)/wdb_slice.new.gds
	$(PYTHON_EXE) checks/gds_cells.py --gds $(GDS_DIR)/wdb_slice.new.gds $(addprefix --source ,$(cell_gds)) \
	  --placeholder $(PIN_PLACEHOLDER_GDS) --out $(GDS_DIR)/wdb_slice_cells.txt
	mv $(GDS_DIR)/wdb_slice.new.gds $@

# Merge the top's routed DEF
$(TOP_GDS): $(TOP_FINAL_DEF) $(SLICE_GDS) $(PIN_PLACEHOLDER_GDS) scripts/merge_gds.py checks/gds_cells.py
	$(call merge_top,$(TOP_FINAL_DEF),wdb_top)

# Check the merged top again, alone
gds-check: $(TOP_GDS)
	$(call check_top_cells,wdb_top) --gds $(TOP_GDS)

# Compare the merged top with the flow's merge, layer by layer. The flow's merge takes the
# slice's ECO layout, whose register files are empty, so their pin placeholders are left out.
gds-compare: $(TOP_GDS)
	$(PYTHON_EXE) scripts/compare_gds.py --gds $(TOP_GDS) --reference $(call results,wdb_top)/6_final.gds \
	  --top wdb_top --leave-out fakeregfile_64x64 --out $(GDS_DIR)/wdb_top_compare.txt

# The cell check on the flow's merge, on the slice's layout without the pin placeholder and on
# small bad layouts, which it must fail
gds-bad: $(PIN_PLACEHOLDER_GDS)
	PYTHON_EXE=$(PYTHON_EXE) SLICE_ECO_GDS=$(SLICE_ECO_GDS) PIN_PLACEHOLDER_GDS=$(PIN_PLACEHOLDER_GDS) \
	  bash tests/cases/gds_cells_bad.sh $(call results,wdb_top)/6_final.gds $(cell_gds) $(SLICE_GDS)

# Draw the assembled top, and the same with its spare cell clusters marked
doc/layout.png: $(TOP_GDS) $(call results,wdb_top)/7_eco.def
	$(top_image) --png $@ --width 600
doc/spares.png: $(TOP_GDS) $(call results,wdb_top)/7_eco.def
	$(top_image) --png $@ --width 900 --mark '^spare_' --mark-size 3
