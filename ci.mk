# CONTINUOUS INTEGRATION
# Each step records PASS or FAIL in $(CI_DIR)/results; the summary line counts them, and ci fails
# when any step failed. A step that cannot run counts as failed.
CI_DIR := $(BUILD)/ci
CI_STEPS := signoff-function signoff-function-eco1 flow equivalence signoff-early reset-xcheck scan-shift link-restart

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo "PASS $$step" | tee -a $(CI_DIR)/results; \
	  else \
	    tail -n 25 $(CI_DIR)/$$step.log; echo "FAIL $$step" | tee -a $(CI_DIR)/results; \
	  fi; \
	done
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results); failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off checks of the sources: lock, design description, bench, mutants and, since the RTL
# freeze, coverage.
ci-step-signoff-function:
	signoff run signoff/srio_trunk.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-function

# The same checks of the release 1.2 sources, on the copy that the ECO patch makes.
ci-step-signoff-function-eco1: eco1-sources
	signoff run signoff/srio_trunk_eco1.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-function-eco1

# The flow through global placement and scan stitching with its constraint, macro, supply,
# floorplan and scan checks.
ci-step-flow: ci-flow

# The stitched netlist of that flow against the RTL, scan held off.
$(LAYOUT)/scan_stitch.v: $(LAYOUT)/scan_stitch.odb flow/write_netlist.tcl
	IN_DB=$< OUT_NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(LAYOUT)/write_netlist.log 2>&1

ci-step-equivalence: $(LAYOUT)/scan_stitch.v
	$(MAKE) --no-print-directory equivalence-check EQ_NETLIST=$(LAYOUT)/scan_stitch.v EQ_SCAN=1

# Constraints and taps of the placed design at every mode and corner.
ci-step-signoff-early: $(LAYOUT)/scan_stitch.def
	signoff run signoff/srio_trunk.toml --early $(LAYOUT)/scan_stitch.def --out $(BUILD)/signoff/ci-early

# No control output unknown after reset, in four states, and a run with the AXI reset never
# driven that must fail.
ci-step-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck-bad

# Every chain of the stitched netlist shifts, and a copy with one chain cut short fails.
ci-step-scan-shift: $(LAYOUT)/scan_stitch.v
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory scan-shift-bad

# The trunk-restart ports of one link against a store and controller model.
ci-step-link-restart: link-restart-test
