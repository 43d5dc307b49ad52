# Synthesis targets

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR = build/synth
# The proof runs in the real folder behind build/, which the synthesis rule has made by then
EQ_DIR = $(or $(realpath build),$(error build/ is missing))/eq
SYNTH_THREADS ?= 4
include tools/equiv.mk

# Sources from the design description, without the macros' simulation models
design_sources = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' designs/$(1).json))

# Macro views of each level; the top reads the slice's slow view, so the slice is laid out first
SLICE_VIEW = build/pd/results/asap7/wdb_slice/base/wdb_slice_slow.lib
macro_libs_wdb_slice = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
macro_libs_wdb_top = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(SLICE_VIEW)
clocks_wdb_slice = core_clk
clocks_wdb_top = core_clk reg_clk

# ENTRIES=N synthesizes the slice with another size into its own folder
ENTRIES ?=
parameters_wdb_slice = $(if $(ENTRIES),ENTRIES=$(ENTRIES))
folder = $(SYNTH_DIR)/$(1)$(if $(parameters_$(1)),_$(subst =,,$(parameters_$(1))))

define synth_rule
$(call folder,$(1))/synth.v: tools/synth.tcl constraints/$(1)_func.sdc designs/$(1).json $(call design_sources,$(1))
	@echo "synth: $(1)"
	mkdir -p $(call folder,$(1))
	set -o pipefail; $(SYNTH) tools/synth.tcl $(1) $(call folder,$(1)) $(PLATFORM_DIR) $(SYNTH_THREADS) \
	  constraints/$(1)_func.sdc '$(parameters_$(1))' '$(macro_libs_$(1))' $(call design_sources,$(1)) \
	  2>&1 | tee $(call folder,$(1))/synth.log

.PHONY: eq-$(1)
eq-$(1): $(call folder,$(1))/synth.v
	$(call equivalence,$(1),$(abspath $(or $(NETLIST),$(call folder,$(1))/synth.v)),$$(EQ_DIR)/$(1),$(clocks_$(1)),\
	  $(parameters_$(1)),$(abspath $(macro_libs_$(1))),$(call design_sources,$(1)),$(if $(NETLIST),,$(abspath $(call folder,$(1))/hints)))
endef
$(foreach level,wdb_slice wdb_top,$(eval $(call synth_rule,$(level))))
$(call folder,wdb_top)/synth.v: $(SLICE_VIEW)

.PHONY: synth synth-slice synth-top eq
synth-slice: $(call folder,wdb_slice)/synth.v
synth-top: $(call folder,wdb_top)/synth.v
synth: synth-slice synth-top
eq: eq-wdb_slice eq-wdb_top
