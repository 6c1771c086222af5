# RELEASE 1.4 SYNTHESIS
# The reference build is release 1.3's synthesis run again by synth_eco.tcl, which also writes
# how its operators were built, and it must give release 1.3's netlist byte for byte. The 1.4
# sources are then built like it (-like), so that unchanged logic comes out as it did.
ECO2_REFERENCE := $(ECO2_DIR)/reference
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(SYNTH_TOP).v
# The file list comes from the design description itself, so that a SYNTH_RTL given for another
# target (equivalence-check) leaves these builds alone.
ECO2_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(ECO2_FILES))
ECO2_BASE_RTL = $(addprefix $(LP_SRC)/,$(ECO2_FILES))
ECO2_THREADS ?= $(THREADS)
ECO2_SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) SYNTH_FLOWS=$(SYNTH_FLOWS) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_UNITS="$(SYNTH_UNITS)"
ECO2_SETTINGS = $(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS) threads $(SYNTH_THREADS)

$(ECO2_DIR)/reference.stamp: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO2_BASE_RTL) $(LP_SYNTH)/$(SYNTH_TOP).v $(wildcard constraints/*.sdc) flow/aging.tcl tools/synth_eco.tcl; \
	  echo "$(ECO2_SETTINGS)"; } | cmp -s - $@ || \
	  { sha256sum $(ECO2_BASE_RTL) $(LP_SYNTH)/$(SYNTH_TOP).v $(wildcard constraints/*.sdc) flow/aging.tcl tools/synth_eco.tcl; \
	  echo "$(ECO2_SETTINGS)"; } > $@

$(ECO2_REFERENCE)/$(SYNTH_TOP).v: $(ECO2_DIR)/reference.stamp
	@rm -rf $(ECO2_REFERENCE) && mkdir -p $(ECO2_REFERENCE)
	@start=$$SECONDS; $(ECO2_SYNTH_ENV) SYNTH_OUT=$(abspath $(ECO2_REFERENCE)) SYNTH_RTL="$(abspath $(ECO2_BASE_RTL))" \
	  gatesyn tools/synth_eco.tcl > $(ECO2_REFERENCE)/synth.log 2>&1 || { tail -20 $(ECO2_REFERENCE)/synth.log; exit 1; }; \
	  echo "eco2: reference build in $$((SECONDS - start)) s"
	@cmp $@ $(LP_SYNTH)/$(SYNTH_TOP).v || \
	  { echo "eco2: the reference build differs from release 1.3's netlist"; mv $@ $@.differs; exit 1; }
	@echo "eco2: reference build equals release 1.3's netlist"

$(ECO2_DIR)/synth.stamp: $(ECO2_DIR)/sources.stamp FORCE
	@{ sha256sum $(ECO2_RTL) tools/synth_eco.tcl $(wildcard constraints/*.sdc) flow/aging.tcl; \
	  echo "$(ECO2_SETTINGS)"; } | cmp -s - $@ || \
	  { sha256sum $(ECO2_RTL) tools/synth_eco.tcl $(wildcard constraints/*.sdc) flow/aging.tcl; \
	  echo "$(ECO2_SETTINGS)"; } > $@

$(ECO2_NETLIST): $(ECO2_DIR)/synth.stamp $(ECO2_REFERENCE)/$(SYNTH_TOP).v
	@rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	@start=$$SECONDS; $(ECO2_SYNTH_ENV) SYNTH_OUT=$(abspath $(ECO2_SYNTH)) SYNTH_RTL="$(abspath $(ECO2_RTL))" \
	  SYNTH_LIKE=$(abspath $(ECO2_REFERENCE))/choices.txt \
	  gatesyn tools/synth_eco.tcl > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }; \
	  echo "eco2: 1.4 build in $$((SECONDS - start)) s"
	@grep -h "FLOW-040\|FLOW-063\|Logic cells" $(ECO2_SYNTH)/synth.log

# PROOF OF THE ECO LAYOUT
# The routed netlist of the ECO against the 1.4 build, as one round of the cut difference that
# must find nothing to change: scan held off, scan outputs left out and the layout's clock-gate
# copies taken back onto their originals.
ECO2_FINAL_PROOF := $(ECO2_DIR)/final_proof

.PHONY: eco2-final-proof
eco2-final-proof: $(ECO2_FINAL)/$(DESIGN).v $(ECO2_NETLIST)
	@start=$$SECONDS; ECO_ROUNDS=1 ECO_THREADS=$(ECO2_THREADS) tools/eco_cut.sh $(ECO2_FINAL)/$(DESIGN).v $(ECO2_NETLIST) \
	  $(ECO2_FINAL_PROOF) $(CELL_LIB) $(SRAM_LIBS) > $(ECO2_DIR)/final_proof.log 2>&1; status=$$?; \
	  grep "netlist_cut: [0-9]* changed\|netlist_cut: add\|Verdict\|^eco_cut:" $(ECO2_DIR)/final_proof.log | cut -c 1-240; \
	  echo "eco2-final-proof: $$((SECONDS - start)) s"; \
	  test $$status -eq 0 && grep -q "^round 1: netlist_cut: 0 changed points" $(ECO2_DIR)/final_proof.log && \
	  grep -q "^round 1: netlist_cut: add 0 cells" $(ECO2_DIR)/final_proof.log || { echo "eco2-final-proof: FAIL"; exit 1; }; \
	  echo "eco2-final-proof: PASS, the ECO layout's netlist is equivalent to the 1.4 build"

# A copy of the proved ECO netlist with one new NAND2 turned into a NOR2 must fail the proof.
ECO2_CUT_BAD := $(ECO2_DIR)/cut_bad

.PHONY: eco2-diff-bad
eco2-diff-bad: $(ECO2_LAYOUT)/changes.txt
	@rm -rf $(ECO2_CUT_BAD) && mkdir -p $(ECO2_CUT_BAD)/in
	@cp $(ECO2_CUT)/check/proof.yaml $(ECO2_CUT_BAD)/
	@sed '0,/^  sg13g2_nand2_1 eco2_/s//  sg13g2_nor2_1 eco2_/' $(ECO2_CUT)/plain.v > $(ECO2_CUT_BAD)/plain.v
	@! cmp -s $(ECO2_CUT)/plain.v $(ECO2_CUT_BAD)/plain.v || { echo "eco2-diff-bad: FAIL, the copy was not changed"; exit 1; }
	@python3 tools/drop_port.py scan_out $(ECO2_CUT_BAD)/plain.v $(ECO2_CUT_BAD)/in/eco.v
	@python3 tools/drop_port.py scan_out $(ECO2_NETLIST) $(ECO2_CUT_BAD)/in/new.v
	@cd $$(readlink -f $(ECO2_CUT_BAD)) && eqcheck --config proof.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log | cut -c 1-200; \
	  test $$status -eq 1 || { echo "eco2-diff-bad: FAIL, the proof did not find the changed gate (exit $$status)"; exit 1; }; \
	  echo "eco2-diff-bad: PASS, the proof failed on the changed gate"
