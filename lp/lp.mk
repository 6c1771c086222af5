# RELEASE 1.3: LOWER POWER
# Release 1.3 is a new implementation of exactly release 1.2's function. Its RTL is release 1.2's
# sources (the ECO patch on a copy of the frozen RTL) with lp/lp.patch on top, and the bench is
# 1.2's, unchanged. The copy is built from synthesis to GDS by the release flow's own stages, in
# folders of its own.
LP := $(DESIGN)_lp
LP_DIR := $(BUILD)/$(LP)
LP_SRC := $(LP_DIR)/src
LP_SYNTH := $(LP_DIR)/synth
LP_LAYOUT := $(LP_DIR)/layout
LP_FINAL := $(LP_DIR)/final
LP_RTL = $(addprefix $(LP_SRC)/,$(SYNTH_RTL))
LP_INPUTS := eco/eco1.patch lp/lp.patch design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tests/cases/*.sv)

# PATCHED SOURCES
# The copy's design description names its own files, relative to the project's root.
$(LP_DIR)/sources.stamp: FORCE
	@mkdir -p $(LP_DIR)
	@sha256sum $(LP_INPUTS) | cmp -s - $@ || { \
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r rtl tb tests design.json $(LP_SRC)/ && \
	  patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch && \
	  patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < lp/lp.patch && \
	  python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    design["model"] = sys.argv[1] + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(LP_SRC) && \
	  sha256sum $(LP_INPUTS) > $@ && echo "lp: patched sources in $(LP_SRC)"; }

.PHONY: lp-sources lp-bench-check lp-bench-check-bad lp-synth lp-place lp-final lp-equivalence-release12 \
        lp-own-checks lp-views lp-picture lp-signoff
lp-sources: $(LP_DIR)/sources.stamp

# SAME BENCH
# Release 1.3 is measured on release 1.2's bench: its bench files, its tests and its run list
# must equal those of the 1.2 copy. A copy with one bench line changed and one run left out must fail.
LP_BENCH_BAD := $(LP_DIR)/bench_bad

lp-bench-check: lp-sources eco1-sources
	@python3 scripts/same_bench.py $(ECO1_SRC) $(LP_SRC)

lp-bench-check-bad: lp-sources eco1-sources
	@rm -rf $(LP_BENCH_BAD) && mkdir -p $(LP_BENCH_BAD) && cp -r $(LP_SRC)/tb $(LP_SRC)/tests $(LP_SRC)/design.json $(LP_BENCH_BAD)/
	@sed -i '0,/watchdog_cycles = 60000;/s//watchdog_cycles = 60001;/' $(LP_BENCH_BAD)/tb/srio_trunk_tb.sv
	@python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	  design["bench"]["files"] = [name.replace(sys.argv[2], sys.argv[1], 1) for name in design["bench"]["files"]]; \
	  design["bench"]["plusargs"].pop(); json.dump(design, open(path, "w"), indent=2)' $(LP_BENCH_BAD) $(LP_SRC)
	@if python3 scripts/same_bench.py $(ECO1_SRC) $(LP_BENCH_BAD) > $(LP_BENCH_BAD)/same_bench.log 2>&1; then \
	  cat $(LP_BENCH_BAD)/same_bench.log; echo "lp-bench-check-bad: FAIL, the changed copy passed"; exit 1; \
	else \
	  grep "^same_bench:" $(LP_BENCH_BAD)/same_bench.log; \
	  grep -q "srio_trunk_tb.sv differs" $(LP_BENCH_BAD)/same_bench.log && \
	  grep -q "run list differs" $(LP_BENCH_BAD)/same_bench.log || \
	  { echo "lp-bench-check-bad: FAIL, a change was not named"; exit 1; }; \
	  echo "lp-bench-check-bad: PASS, the changed copy failed"; \
	fi

# BUILD
# The release flow runs on the copy with its folders and netlist redirected, and with the
# settings of flow/settings_lp.tcl on top of its own.
LP_MAKE = $(MAKE) --no-print-directory LAYOUT=$(LP_LAYOUT) FINAL=$(LP_FINAL) SYNTH_DIR=$(LP_SYNTH) FLOW_EXTRA=flow/settings_lp.tcl \
  SYNTH_RTL="$(LP_RTL)" SCAN_DIR=$(LP_DIR)/scan XCHECK_LOG=$(LP_DIR)/reset_xcheck/reset_xcheck.log

lp-synth: lp-sources
	@$(LP_MAKE) synth

lp-place: lp-synth
	@$(LP_MAKE) place

lp-final: lp-synth
	@$(LP_MAKE) final $(LP_FINAL)/$(DESIGN).v

# EQUIVALENCE WITH RELEASE 1.2
# The 1.3 RTL against release 1.2's RTL at the ports, with each clock gate counted as the enable
# of its flops (tools/tools.mk). A proof of the whole found no relation between the registers of
# the two, so it is taken in parts: each changed unit on its own, at the parameters that the top
# gives it, then the top with those units as black boxes. The AXI slave and the restart controller
# gained a scan_en port and stay inside the top's proof. The flow's own check then proves each 1.3
# netlist against the 1.3 RTL.
LP_UNITS := trk_link trk_retry_store trk_distributor trk_csr trk_resequencer
LP_UNIT_PARAMS_trk_distributor := FLOWS=$(SYNTH_FLOWS)
LP_UNIT_PARAMS_trk_csr := FLOWS=$(SYNTH_FLOWS)
LP_UNIT_PARAMS_trk_resequencer := FLOWS=$(SYNTH_FLOWS)
LP_EQ_DIR := $(LP_DIR)/rtl_equivalence

lp-equivalence-release12: lp-sources eco1-sources
	@failed=""; \
	  $(foreach unit,$(LP_UNITS),echo "lp-equivalence-release12: $(unit)"; \
	    $(MAKE) --no-print-directory rtl-equivalence RTL_GOLDEN="$(ECO1_RTL)" RTL_CANDIDATE="$(LP_RTL)" \
	      RTL_TOP=$(unit) RTL_PARAMS="$(LP_UNIT_PARAMS_$(unit))" RTL_CLOCKS=clk RTL_EQ_DIR=$(LP_EQ_DIR)/$(unit) || \
	      failed="$$failed $(unit)";) \
	  echo "lp-equivalence-release12: $(SYNTH_TOP) with the units as black boxes"; \
	  $(MAKE) --no-print-directory rtl-equivalence RTL_GOLDEN="$(ECO1_RTL)" RTL_CANDIDATE="$(LP_RTL)" \
	    RTL_BOXES="$(LP_UNITS)" RTL_EQ_DIR=$(LP_EQ_DIR)/$(SYNTH_TOP) || failed="$$failed $(SYNTH_TOP)"; \
	  if [ -z "$$failed" ]; then echo "lp-equivalence-release12: PASS"; \
	  else echo "lp-equivalence-release12: FAIL:$$failed"; exit 1; fi

# OWN CHECKS, VIEWS, PICTURE AND SIGN-OFF
# The starting utilization is the one fixed at RTL freeze with the outline, that of release 1.1's
# floorplan, as for release 1.2. Release 1.3's own netlist starts at a higher figure in the same
# outline, which runs/power.rst gives.
lp-own-checks: lp-final $(LAYOUT)/scan_swap.odb
	@$(LP_MAKE) own-checks-run CHECK_FINAL=$(LP_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def

lp-views: lp-final
	@$(LP_MAKE) views-run VIEW_FINAL=$(LP_FINAL) VIEWS=$(LP_DIR)/views VIEW_NAME=$(LP)

lp-picture: lp-final
	@QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(LP_FINAL)/$(DESIGN).def WIDTH=520 \
	  IMAGE=runs/layout_lp.png $(OPENROAD) flow/picture.tcl > $(LP_LAYOUT)/picture.log 2>&1
	@echo "picture: runs/layout_lp.png ($$(stat -c %s runs/layout_lp.png) bytes)"

lp-signoff: lp-final $(LAYOUT)/scan_swap.odb $(ECO1_FINAL)/$(DESIGN).gds
	@$(LP_MAKE) whole-run WHOLE_OUT=$(BUILD)/signoff/whole_lp WHOLE_OWN=$(BUILD)/signoff/whole_lp_own \
	  WHOLE_NAME=$(LP) WHOLE_TOML=signoff/$(LP).toml WHOLE_FINAL=$(LP_FINAL) WHOLE_SCAN_LOG=$(LP_LAYOUT)/scan_stitch.log \
	  CHECK_START=$(LAYOUT)/scan_swap.def

# POWER SPLIT
# The power of a whole run's layout by unit and cause (runs/power.rst), from that run's
# per-instance power and workload activity and the layout's final netlist.
SPLIT_RUN ?= $(BUILD)/signoff/whole_eco1
SPLIT_NETLIST ?= $(ECO1_FINAL)/$(DESIGN).v
SPLIT_OUT ?= $(SPLIT_RUN)_power_split.txt

.PHONY: power-split
power-split:
	@NETLIST=$(SPLIT_NETLIST) INSTANCES=$(SPLIT_RUN)/power/instances.tsv ACTIVITY=$(SPLIT_RUN)/activity/activity.tcl \
	  python3 scripts/power_split.py > $(SPLIT_OUT); status=$$?; tail -n 1 $(SPLIT_OUT); exit $$status

# A 1.3 copy whose transmitter control gate no longer opens when a link-response is taken must
# fail the unit's proof.
LP_EQ_BAD := $(LP_DIR)/rtl_equivalence_bad

.PHONY: lp-equivalence-release12-bad
lp-equivalence-release12-bad: lp-sources eco1-sources
	@rm -rf $(LP_EQ_BAD) && mkdir -p $(LP_EQ_BAD) && cp -r $(LP_SRC)/rtl $(LP_EQ_BAD)/
	@sed -i 's/                took_response || !rst_n),/                !rst_n),/' $(LP_EQ_BAD)/rtl/trk_link_tx.sv && \
	  ! grep -q "took_response || !rst_n" $(LP_EQ_BAD)/rtl/trk_link_tx.sv || \
	  { echo "lp-equivalence-release12-bad: FAIL, the transmitter copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory rtl-equivalence RTL_GOLDEN="$(ECO1_RTL)" \
	    RTL_CANDIDATE="$(addprefix $(LP_EQ_BAD)/,$(SYNTH_RTL))" RTL_TOP=trk_link RTL_PARAMS= RTL_CLOCKS=clk \
	    RTL_EQ_DIR=$(LP_EQ_BAD)/trk_link; then \
	  echo "lp-equivalence-release12-bad: FAIL, the proof passed on the broken copy"; exit 1; \
	else \
	  echo "lp-equivalence-release12-bad: PASS, the proof failed on the broken copy"; \
	fi
