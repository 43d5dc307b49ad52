# ECO bench test on RTL and netlists

ECO_TEST_DIR = $(SIM_DIR)/eco_test
ECO_TEST_ENV = SIM_TOP='$(SIM_TOP_OPTION)' LIBERTY='$(CELL_LIBERTY)' ECO_DESIGN='$(eco_design)'
NETLIST_TOP ?=
NETLIST_SLICE ?=
EXPECT ?=

.PHONY: eco-test-rtl eco-test-netlist

# The patched bench's new test must fail on the project's RTL and pass on the patched RTL
eco-test-rtl: eco-sources
	@echo "eco-test-rtl: unpatched RTL, the test must fail"
	@SIM_COMMAND='$(SIM_RTL_COMMAND)' $(ECO_TEST_ENV) tests/eco/run.sh $(ECO_TEST_DIR)/rtl fail rtl designs/wdb_top.json
	@echo "eco-test-rtl: patched RTL, the test must pass"
	@SIM_COMMAND='$(SIM_RTL_COMMAND)' $(ECO_TEST_ENV) tests/eco/run.sh $(ECO_TEST_DIR)/rtl_eco pass rtl $(eco_design)
	@echo "eco-test-rtl: PASS, the test fails on the unpatched RTL and passes on the patched RTL"

# The same test on a netlist of the top with the slice's netlist, for example
#   make eco-test-netlist NETLIST_TOP=.../wdb_top/base/7_eco.v NETLIST_SLICE=.../wdb_slice/base/7_eco.v EXPECT=fail
eco-test-netlist: eco-sources
	@if [ -z "$(NETLIST_TOP)" ] || [ -z "$(NETLIST_SLICE)" ] || [ -z "$(filter pass fail,$(EXPECT))" ]; then \
	  echo "eco-test-netlist: give NETLIST_TOP, NETLIST_SLICE and EXPECT=pass or EXPECT=fail"; exit 1; \
	fi
	@echo "eco-test-netlist: $(NETLIST_TOP) with $(NETLIST_SLICE), the test must $(EXPECT)"
	@SIM_COMMAND='$(SIM_NETLIST_COMMAND)' $(ECO_TEST_ENV) ECO_TEST_SECONDS=3600 \
	  tests/eco/run.sh $(ECO_TEST_DIR)/netlist $(EXPECT) netlist $(NETLIST_TOP) $(NETLIST_SLICE)
	@echo "eco-test-netlist: PASS, the test did $(EXPECT) on the netlist as it must"
