# CONTINUOUS INTEGRATION
# The steps run in lanes side by side: the checks of each release's sources, and for releases
# 1.1, 1.3 and 1.4 the flow with what reads its netlist. Each step records PASS or FAIL in
# $(CI_DIR)/results with its time; the summary counts them, and ci fails when any step failed or
# left no result. A lane's steps run in order, and a step's log is printed only when it fails.
# The patched copies of releases 1.2, 1.3 and 1.4, and the floorplan of RTL freeze, are made once
# before the lanes start, because steps of several lanes read them and two lanes making one copy
# at once left a broken design description.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 5
CI_LANES := sources sources-eco1 sources-lp sources-release14 layout layout-lp layout-release14
CI_LANE_sources := signoff-function link-cases
CI_LANE_sources-eco1 := signoff-function-eco1
CI_LANE_sources-lp := lp-bench lp-power-up-reset signoff-function-lp
CI_LANE_sources-release14 := release14-cases release14-cases-before release14-cases-release13 signoff-function-release14
CI_LANE_layout := flow equivalence signoff-early scan-shift reset-xcheck link-restart
CI_LANE_layout-lp := lp-flow lp-equivalence lp-equivalence-release12 lp-signoff-early
CI_LANE_layout-release14 := release14-flow release14-equivalence release14-signoff-early
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/results
	@$(MAKE) --no-print-directory eco1-sources lp-sources release14-sources release14-before-sources \
	  $(LAYOUT)/scan_swap.odb > $(CI_DIR)/sources.log 2>&1 || \
	  { cat $(CI_DIR)/sources.log; echo "FAIL patched sources" | tee -a $(CI_DIR)/results; exit 1; }
	@run_lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-step-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; tail -n 25 $(CI_DIR)/$$step.log; fi; \
	    echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results; \
	  done; \
	}; \
	$(foreach lane,$(CI_LANES),run_lane $(CI_LANE_$(lane)) &) wait
	@for step in $(CI_STEPS); do \
	  grep -q " $$step " $(CI_DIR)/results || echo "FAIL $$step (no result)" | tee -a $(CI_DIR)/results; \
	done
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results); failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off checks of the sources: lock, design description, bench, mutants and, since the RTL
# freeze, coverage.
ci-step-signoff-function:
	signoff run signoff/srio_trunk.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function

# The same checks of the release 1.2 sources, on the copy that the ECO patch makes.
ci-step-signoff-function-eco1: eco1-sources
	signoff run signoff/srio_trunk_eco1.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function-eco1

# The two link cases on the RTL of every release, and on the copies with one line changed, where
# each must fail.
ci-step-link-cases:
	$(MAKE) --no-print-directory link-cases
	$(MAKE) --no-print-directory link-cases-bad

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

# The trunk-restart ports of one link against a store and controller model, and a broken copy
# of the transmitter that must fail.
ci-step-link-restart:
	$(MAKE) --no-print-directory link-restart-test
	$(MAKE) --no-print-directory link-restart-test-bad

# RELEASE 1.3
# The same bench as release 1.2 (and a changed copy that must fail), the reset from random starts
# (and a broken copy that must fail), the sign-off checks of the 1.3 sources, the flow through global placement and stitching on the 1.3 copy with its checks,
# its stitched netlist against the 1.3 RTL, the 1.3 RTL against the 1.2 RTL (and a broken copy
# that must fail), and the early sign-off run.
ci-step-lp-bench:
	$(MAKE) --no-print-directory lp-bench-check
	$(MAKE) --no-print-directory lp-bench-check-bad

ci-step-lp-power-up-reset: lp-sources
	$(MAKE) --no-print-directory power-up-reset
	$(MAKE) --no-print-directory power-up-reset-bad

ci-step-signoff-function-lp: lp-sources
	signoff run signoff/$(LP).toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function-lp

ci-step-lp-flow: lp-synth
	$(LP_MAKE) ci-flow FLOOR_START=$(LAYOUT)/scan_swap.def

ci-step-lp-equivalence: lp-synth
	$(LP_MAKE) ci-step-equivalence

ci-step-lp-equivalence-release12:
	$(MAKE) --no-print-directory lp-equivalence-release12
	$(MAKE) --no-print-directory lp-equivalence-release12-bad

ci-step-lp-signoff-early: lp-synth
	$(LP_MAKE) $(LP_LAYOUT)/scan_stitch.odb
	signoff run signoff/$(LP).toml --early $(LP_LAYOUT)/scan_stitch.def --out $(BUILD)/signoff/ci-early-lp

# RELEASE 1.4
# The directed cases on the 1.4 RTL, each mend's case on the sources without the mends (where it
# must fail), the cases of the change of function on release 1.3's RTL (where the cases of each
# fixed defect must fail), the sign-off checks of the 1.4 sources with its bench, the extra
# benches and mutants, and the flow through global placement and stitching on the 1.4 copy with
# its netlist proof and the early sign-off run.
ci-step-release14-cases: release14-sources
	$(MAKE) --no-print-directory release14-cases

ci-step-release14-cases-before: release14-before-sources
	$(MAKE) --no-print-directory release14-cases-before

ci-step-release14-cases-release13: lp-sources
	$(MAKE) --no-print-directory release14-cases-release13

ci-step-signoff-function-release14: release14-sources
	signoff run signoff/$(R14).toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function-release14

ci-step-release14-flow: release14-synth
	$(R14_MAKE) ci-flow FLOOR_START=$(LAYOUT)/scan_swap.def

ci-step-release14-equivalence: release14-synth
	$(R14_MAKE) ci-step-equivalence

ci-step-release14-signoff-early: release14-synth
	$(R14_MAKE) $(R14_LAYOUT)/scan_stitch.odb
	signoff run signoff/$(R14).toml --early $(R14_LAYOUT)/scan_stitch.def --out $(BUILD)/signoff/ci-early-release14
