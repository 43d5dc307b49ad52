# Mask compare of the metal-only ECO

BUILD ?= build
PYTHON_EXE ?= python3
MASK_BASE ?= $(BUILD)/gds/wdb_top.gds
MASK_ECO ?= $(BUILD)/gds/wdb_top_eco1.gds
MASK_DIR := $(BUILD)/checks
MASK_BAD_DIR := $(MASK_DIR)/mask_bad
mask_kit := $(FLOW_HOME)/platforms/asap7

# The layout readers write the slice's soft placement blockages (PLACEMENT_BLK) at 31/0, a
# number that the kit leaves free, so the layer is named here. It is not a mask layer, so it
# must not differ.
mask_compare = $(PYTHON_EXE) checks/mask_compare.py --lyp $(mask_kit)/KLayout/asap7.lyp \
  --lyt $(mask_kit)/KLayout/asap7.lyt --layer-name 31/0=PLACEMENT_BLK --top wdb_top

.PHONY: mask-check mask-check-bad

# Compare the ECO's layout with the base's, layer by layer
mask-check:
	$(mask_compare) --base $(MASK_BASE) --eco $(MASK_ECO) --out $(MASK_DIR)/mask_check.txt

# A moved cell, an added M3 wire and the base itself, from copies of the base
mask-check-bad:
	PYTHON_EXE="$(PYTHON_EXE)" MASK_COMPARE="$(mask_compare)" \
	  bash tests/cases/mask_bad.sh $(MASK_BASE) $(mask_kit)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MASK_BAD_DIR)
