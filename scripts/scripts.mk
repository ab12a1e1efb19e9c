# Own sign-off checks

OWN_CHECKS := strip-liberty xcheck operand-bus-check operand-bus-proof command-latency flat-timing ir-instances check-targets scan-shift

.PHONY: own-checks $(OWN_CHECKS) scripts-fail

# SRAM view with its power removed, for the top's sign-off
strip-liberty:
	python3 $(ROOT)/scripts/strip_liberty_power.py

xcheck:
	$(ROOT)/scripts/xcheck/xcheck.sh

# The bench's runs with the operand bus multicycle path asserted in every bank controller
operand-bus-check:
	$(ROOT)/scripts/operand_bus_check.sh

# LOAD and UNLOAD at many phases of hclk against clk, each with its stream port rising at the
# clk edge that the Interface gives
command-latency:
	$(ROOT)/scripts/command_latency.sh

# One sta session for each mode and corner
flat-timing:
	@mkdir -p $(BUILD)/own_checks/flat_timing; \
	failed=0; \
	for mode in func shift capture; do \
	  for corner in SS FF; do \
	    log=$(BUILD)/own_checks/flat_timing/$$mode.$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit -threads $(NUM_CORES) \
	      $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^flat_timing: \|^FLAT TIMING\|^Error" $$log; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL: $$failed of 6 sessions"; exit 1; fi; \
	echo "FLAT TIMING PASS: 6 sessions"

check-targets:
	python3 $(ROOT)/scripts/check_targets.py

scan-shift:
	python3 $(ROOT)/scripts/scan_shift_sim.py

# Every own check, continuing past failures
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Each check on a bad input, which it must reject
scripts-fail:
	$(ROOT)/tests/scripts_fail.sh

# Cells, buffers, hold cells and their area on the top's final database
CELL_MIX_ODB ?= $(BUILD)/sumcheck_array/results/asap7/sumcheck_array/eco/6_final.odb
.PHONY: cell-mix
cell-mix:
	CELL_MIX_ODB=$(CELL_MIX_ODB) openroad -no_init -no_splash -exit -threads 1 $(ROOT)/scripts/cell_mix.tcl
