# Equivalence proof of a netlist against the RTL

EQ_KIT = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach flavour,LVT SLVT RVT,\
  $(EQ_KIT)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQ_KIT)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(EQ_KIT)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQ_KIT)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQ_KIT)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)
quoted = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

# $(call equivalence,TOP,NETLIST,FOLDER,CLOCKS,PARAMETERS,MACRO_LIBS,SOURCES,HINTS[,unequal])
# With unequal as the ninth argument the recipe passes only when the checker proves the two
# designs different (its exit status 1), and fails on a proof of equality or on no answer.
# The checker refuses links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are left out of both designs and
# scan_en is held at 0, which compares the functional mode alone.
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence: $(2) against the RTL of $(1) in $(3)"
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS) $(6)) $(if $(filter wdb_top,$(1)),--blackbox wdb_slice) \
	  $(addprefix -G ,$(5)) --remove-port scan_out --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(7)
	@echo "equivalence: reference findings"; cat $(3)/in/ref.findings
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.findings; then \
	  echo "equivalence: the RTL leaves values open, so its x may take any value that serves"; \
	  echo "golden_x: dont_care" > $(3)/golden_x; else echo "golden_x: free" > $(3)/golden_x; fi
	python3 scripts/drop_outputs.py $(2) $(3)/in/net.v $(1) scan_out
	$(if $(8),cp -r $(8) $(3)/in/hints)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted,$(EQ_LIBS) $(6))" \
	  "mode: replace" \
	  "coarse_cells: true" \
	  "clock_gates: as_enables" \
	  "clock: $(call quoted,$(4))" \
	  "constants: {scan_en: 0}" \
	  $(if $(word 2,$(4)),"control_rule: off") \
	  $(if $(8),"hints: ['in/hints']") \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "threads: $(EQ_THREADS)" \
	  "report_json: report.json" \
	  "log_file: eq.log" > $(3)/job.yaml
	cat $(3)/golden_x >> $(3)/job.yaml
	cd $(3) && $(CURDIR)/scripts/expect_exit.sh $(if $(9),1,0) $(EQUIV) --config job.yaml
	@echo "equivalence: $(1) passed, the checker found the designs $(if $(9),unequal,equal) as expected"
endef
