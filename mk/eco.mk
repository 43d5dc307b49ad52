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
