# ECO SYNTHESIS
# The reference build is the release's own synthesis, run again to write how its operators were
# built, and must give the release netlist byte for byte. The patched sources are then built
# like it, so that unchanged logic comes out as it did.
ECO1_REFERENCE := $(ECO1_DIR)/reference
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(SYNTH_TOP).v
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(SYNTH_RTL))
ECO1_SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) SYNTH_FLOWS=$(SYNTH_FLOWS) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_UNITS="$(SYNTH_UNITS)"

$(ECO1_DIR)/reference.stamp: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_DEPENDS) tools/synth_eco.tcl; echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } | cmp -s - $@ || \
	  { sha256sum $(SYNTH_DEPENDS) tools/synth_eco.tcl; echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } > $@

$(ECO1_REFERENCE)/$(SYNTH_TOP).v: $(ECO1_DIR)/reference.stamp $(SYNTH_NETLIST)
	@rm -rf $(ECO1_REFERENCE) && mkdir -p $(ECO1_REFERENCE)
	@$(ECO1_SYNTH_ENV) SYNTH_OUT=$(abspath $(ECO1_REFERENCE)) SYNTH_RTL="$(abspath $(SYNTH_RTL))" \
	  gatesyn tools/synth_eco.tcl > $(ECO1_REFERENCE)/synth.log 2>&1 || { tail -20 $(ECO1_REFERENCE)/synth.log; exit 1; }
	@cmp -s $@ $(SYNTH_NETLIST) || { echo "eco1: the reference build differs from the release netlist"; rm -f $@; exit 1; }
	@echo "eco1: reference build equals the release netlist"

$(ECO1_DIR)/synth.stamp: $(ECO1_DIR)/sources.stamp FORCE
	@{ sha256sum $(ECO1_RTL) tools/synth_eco.tcl $(wildcard constraints/*.sdc) flow/aging.tcl; \
	  echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } | cmp -s - $@ || \
	  { sha256sum $(ECO1_RTL) tools/synth_eco.tcl $(wildcard constraints/*.sdc) flow/aging.tcl; \
	  echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } > $@

$(ECO1_NETLIST): $(ECO1_DIR)/synth.stamp $(ECO1_REFERENCE)/$(SYNTH_TOP).v
	@rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH)
	@$(ECO1_SYNTH_ENV) SYNTH_OUT=$(abspath $(ECO1_SYNTH)) SYNTH_RTL="$(abspath $(ECO1_RTL))" \
	  SYNTH_LIKE=$(abspath $(ECO1_REFERENCE))/choices.txt \
	  gatesyn tools/synth_eco.tcl > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-063\|Logic cells" $(ECO1_SYNTH)/synth.log
