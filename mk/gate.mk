# Slice clock gating on the RTL

GATE_ENV = SIM_COMMAND='$(SIM_RTL_COMMAND)' SIM_TOP='$(SIM_TOP_OPTION)' LIBERTY='$(CELL_LIBERTY)'
GATE_DIR = $(SIM_DIR)/gate

.PHONY: sim-gate sim-gate-bad sim-gate-bad-shut sim-gate-bad-test-enable

# Every test of the top-level bench inside the gating bench
sim-gate:
	$(GATE_ENV) tests/gate/run.sh $(GATE_DIR)

# The check must fail with a slice clock held low and with a gate held open
sim-gate-bad: sim-gate-bad-shut sim-gate-bad-test-enable

sim-gate-bad-shut:
	@if $(GATE_ENV) tests/gate/run.sh $(GATE_DIR)_shut +test=idle +gate_shut; then \
	  echo "sim-gate-bad: the check passed with slice 2's clock held low"; exit 1; \
	fi
	@grep -q "^BENCH FAIL: slice clock gating: slice 2 clock stopped" $(GATE_DIR)_shut/test_idle.log || \
	  { echo "sim-gate-bad: the check failed, but not on slice 2's stopped clock"; exit 1; }
	@echo "sim-gate-bad: the check failed on slice 2's stopped clock as it must"

sim-gate-bad-test-enable:
	@if $(GATE_ENV) tests/gate/run.sh $(GATE_DIR)_test_enable +test=idle +gate_test_enable; then \
	  echo "sim-gate-bad: the check passed with slice 1's gate held open"; exit 1; \
	fi
	@grep -q "^BENCH FAIL: slice clock gating: slice 1 clock runs" $(GATE_DIR)_test_enable/test_idle.log || \
	  { echo "sim-gate-bad: the check failed, but not on slice 1's running clock"; exit 1; }
	@echo "sim-gate-bad: the check failed on slice 1's running clock as it must"
