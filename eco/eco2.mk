# RELEASE 1.4: FUNCTIONAL ECO ON RELEASE 1.3
# The RTL is release 1.3's sources with eco/eco2.patch on top. It is built like release 1.3,
# and the difference is cut into the routed database of release 1.3, whose cells, outline, ports
# and pins stay where they are outside the changed logic.
ECO2 := $(DESIGN)_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_START := $(LP_FINAL)/$(DESIGN).odb
ECO2_BASE := $(LP_FINAL)/$(DESIGN).v

# PATCHED SOURCES
# The copy's design description names its own files, relative to the project's root.
ECO2_INPUTS := eco/eco1.patch lp/lp.patch eco/eco2.patch design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tests/cases/*.sv)

$(ECO2_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO2_DIR)
	@sha256sum $(ECO2_INPUTS) | cmp -s - $@ || { \
	  rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl tb tests design.json $(ECO2_SRC)/ && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < lp/lp.patch && \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco2.patch && \
	  python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    design["model"] = sys.argv[1] + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO2_SRC) && \
	  sha256sum $(ECO2_INPUTS) > $@ && echo "eco2: patched sources in $(ECO2_SRC)"; }

.PHONY: eco2-sources eco2-synth eco2-size eco2-diff
eco2-sources: $(ECO2_DIR)/sources.stamp

-include tools/eco2.mk

eco2-synth: $(ECO2_NETLIST)

# SIZE OF THE CHANGE
# Cells of each unit in the 1.4 build against release 1.3's synthesis, without buffers, ties
# and macros, as synthesis counts them.
eco2-size: $(ECO2_NETLIST)
	@python3 eco/unit_size.py $(LP_SYNTH)/unit_cells.txt $(ECO2_SYNTH)/unit_cells.txt | tee $(ECO2_DIR)/size.txt

# CUT DIFFERENCE
# The difference is taken against release 1.3's final netlist. Each changed point takes the new
# logic back to the nearest nets that the release already has: nets of the same structure, and
# nets of the same simulated function that the equivalence check proves in the same round. A
# round whose check finds a point or a cut different cuts again without it (tools/eco_cut.sh).
ECO2_CUT := $(ECO2_DIR)/cut
ECO2_DIFF_INPUTS := $(ECO2_BASE) $(ECO2_NETLIST) eco/netlist_cut.py eco/netlist_cone.py eco/netlist_diff.py \
                    tools/eco_cut.sh tools/eco2_points.py tools/drop_port.py

$(ECO2_LAYOUT)/changes.stamp: $(ECO2_NETLIST) $(ECO2_BASE) FORCE
	@mkdir -p $(ECO2_LAYOUT)
	@sha256sum $(ECO2_DIFF_INPUTS) | cmp -s - $@ || sha256sum $(ECO2_DIFF_INPUTS) > $@

$(ECO2_LAYOUT)/changes.txt: $(ECO2_LAYOUT)/changes.stamp
	@echo "eco2: cut difference"
	@start=$$SECONDS; \
	  ECO_THREADS=$(ECO2_THREADS) tools/eco_cut.sh $(ECO2_BASE) $(ECO2_NETLIST) $(ECO2_CUT) $(CELL_LIB) $(SRAM_LIBS) \
	  > $(ECO2_LAYOUT)/cut.log 2>&1 || { tail -n 20 $(ECO2_LAYOUT)/cut.log; exit 1; }; \
	  echo "eco2: cut difference in $$((SECONDS - start)) s"
	@grep "^eco_cut:\|netlist_cut: [0-9]* changed\|netlist_cut: add\|netlist_cut: remove\|netlist_cut: cut" \
	  $(ECO2_LAYOUT)/cut.log | tail -n 5
	@cp $(ECO2_CUT)/changes.txt $@

eco2-diff: $(ECO2_LAYOUT)/changes.txt

# Substitutions at the changed nets (runs/eco2.rst, ECO run 5) in a folder of their own, beside
# the cut difference that the layout takes.
ECO2_SUBSTITUTE := $(ECO2_DIR)/cut_substitute

.PHONY: eco2-diff-substitute
eco2-diff-substitute: $(ECO2_NETLIST) $(ECO2_BASE)
	@start=$$SECONDS; ECO_SUBSTITUTE=1 ECO_THREADS=$(ECO2_THREADS) tools/eco_cut.sh $(ECO2_BASE) $(ECO2_NETLIST) \
	  $(ECO2_SUBSTITUTE) $(CELL_LIB) $(SRAM_LIBS) > $(ECO2_DIR)/cut_substitute.log 2>&1; status=$$?; \
	  grep "^eco_cut:\|netlist_cut: [0-9]* changed\|netlist_cut: add\|netlist_cut: remove\|substitutions: [0-9]* taken" \
	    $(ECO2_DIR)/cut_substitute.log | tail -n 6; \
	  echo "eco2: substitutions and cut difference in $$((SECONDS - start)) s"; exit $$status

# LAYOUT STAGES
# Each stage reads the one before and reruns when the content of its inputs changes. The new
# logic goes into the released placement and is routed (eco2_netlist.tcl), and the flow's own ECO
# stage then repairs it on extracted wires with release 1.3's settings.
ECO2_FLOW_EXTRA := flow/settings_lp.tcl

define eco2_stage
$(ECO2_LAYOUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO2_LAYOUT)
	@sha256sum $(2) $(3) $(FLOW_COMMON) | cmp -s - $$@ || sha256sum $(2) $(3) $(FLOW_COMMON) > $$@

$(ECO2_LAYOUT)/$(1).odb: $(ECO2_LAYOUT)/$(1).stamp
	@echo "eco2: $(1)"
	@start=$$$$SECONDS; \
	  $(4) OUT_DB=$$@ OUT_DEF=$(ECO2_LAYOUT)/$(1).def OUT_DIR=$(ECO2_LAYOUT) $(PNR) $(3) > $(ECO2_LAYOUT)/$(1).log 2>&1 || \
	  { tail -n 30 $(ECO2_LAYOUT)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$((SECONDS - start)) s" | tee $(ECO2_LAYOUT)/$(1).time
endef

define eco2_rc
$(ECO2_LAYOUT)/$(1)_rc.stamp: $(ECO2_LAYOUT)/$(1).odb FORCE
	@sha256sum $(ECO2_LAYOUT)/$(1).def flow/extract.tcl | cmp -s - $$@ || \
	  sha256sum $(ECO2_LAYOUT)/$(1).def flow/extract.tcl > $$@

$(ECO2_LAYOUT)/$(1)_rc.spef: $(ECO2_LAYOUT)/$(1)_rc.stamp
	@echo "eco2: $(1) extraction"
	@LEFS="$$(LEFS)" DEF=$(ECO2_LAYOUT)/$(1).def RULES=$(RC_RULES) OUT_SPEF=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/extract.tcl > $(ECO2_LAYOUT)/$(1)_rc.log 2>&1 || \
	  { tail -n 20 $(ECO2_LAYOUT)/$(1)_rc.log; exit 1; }
endef

$(eval $(call eco2_stage,netlist,$(ECO2_START) $(ECO2_LAYOUT)/changes.txt flow/report.tcl flow/buffer_tree.tcl,eco/eco2_netlist.tcl,\
  IN_DB=$(ECO2_START) CHANGES=$(ECO2_LAYOUT)/changes.txt CORNERS="slow fast"))
$(eval $(call eco2_rc,netlist))
$(eval $(call eco2_stage,eco,$(ECO2_LAYOUT)/netlist.odb $(ECO2_LAYOUT)/netlist_rc.spef flow/report.tcl flow/scenes.tcl flow/sram_clock.tcl flow/trunk_access.tcl $(ECO2_FLOW_EXTRA),flow/eco.tcl,\
  IN_DB=$(ECO2_LAYOUT)/netlist.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(ECO2_LAYOUT)/netlist_rc_slow.spef SPEF_FAST=$(ECO2_LAYOUT)/netlist_rc_fast.spef FLOW_EXTRA=$(ECO2_FLOW_EXTRA)))
$(eval $(call eco2_stage,final,$(ECO2_LAYOUT)/eco.odb flow/report.tcl,flow/final.tcl,IN_DB=$(ECO2_LAYOUT)/eco.odb CORNERS="slow fast"))
$(eval $(call eco2_rc,final))

ECO2_TIMING_INPUTS := $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final_rc.spef flow/timing.tcl flow/scenes.tcl $(FLOW_COMMON)
$(ECO2_LAYOUT)/timing.stamp: $(ECO2_LAYOUT)/final_rc.spef FORCE
	@sha256sum $(ECO2_TIMING_INPUTS) | cmp -s - $@ || sha256sum $(ECO2_TIMING_INPUTS) > $@

$(ECO2_LAYOUT)/timing.rpt: $(ECO2_LAYOUT)/timing.stamp
	@echo "eco2: final timing"
	@IN_DB=$(ECO2_LAYOUT)/final.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(ECO2_LAYOUT)/final_rc_slow.spef \
	  SPEF_FAST=$(ECO2_LAYOUT)/final_rc_fast.spef $(PNR) flow/timing.tcl > $(ECO2_LAYOUT)/timing.log 2>&1 || \
	  { tail -n 30 $(ECO2_LAYOUT)/timing.log; exit 1; }
	@grep "^final \|^timing:" $(ECO2_LAYOUT)/timing.log | tee $@

.PHONY: eco2-layout eco2-final
eco2-layout: $(ECO2_LAYOUT)/timing.rpt

# FINAL VIEWS
$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/timing.rpt scripts/merge_gds.py
	@mkdir -p $(ECO2_FINAL)
	@cp $(ECO2_LAYOUT)/final.odb $(ECO2_FINAL)/$(DESIGN).odb
	@cp $(ECO2_LAYOUT)/final.def $(ECO2_FINAL)/$(DESIGN).def
	@cp $(ECO2_LAYOUT)/final_rc.spef $(ECO2_FINAL)/$(DESIGN).spef
	@cp $(ECO2_LAYOUT)/final_rc_slow.spef $(ECO2_FINAL)/$(DESIGN)_slow.spef
	@cp $(ECO2_LAYOUT)/final_rc_fast.spef $(ECO2_FINAL)/$(DESIGN)_fast.spef
	@DEF=$(ECO2_FINAL)/$(DESIGN).def GDS_OUT=$@ LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r scripts/merge_gds.py 2>&1 | tee $(ECO2_FINAL)/merge_gds.log
	@grep -q "merge_gds: PASS" $(ECO2_FINAL)/merge_gds.log

$(ECO2_FINAL)/$(DESIGN).v: $(ECO2_FINAL)/$(DESIGN).gds flow/write_netlist.tcl
	IN_DB=$(ECO2_FINAL)/$(DESIGN).odb OUT_NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(ECO2_FINAL)/write_netlist.log 2>&1

eco2-final: $(ECO2_FINAL)/$(DESIGN).gds $(ECO2_FINAL)/$(DESIGN).v

# DIRECTED CASES OF RELEASE 1.4
# Every case passes on the 1.4 RTL. On release 1.3's RTL every case fails except the two
# transmitter cases whose outcome the 1.4 specification only writes down, so each defect that
# 1.4 fixes is shown on both sides.
ECO2_CASES := early_accept_tb:stall early_accept_tb:backlog early_accept_tb:reject early_accept_tb:all_links \
  tx_recovery_tb:accept_after_resume tx_recovery_tb:accept_in_replay tx_recovery_tb:reject_in_recovery \
  tx_recovery_tb:pick_in_recovery tx_recovery_tb:disable_mid_packet \
  trunk_restart_tb:pick_down trunk_restart_tb:lost_finish trunk_restart_tb:framing trunk_restart_tb:held_first_word
ECO2_CASES_SAME := tx_recovery_tb:pick_in_recovery tx_recovery_tb:disable_mid_packet

.PHONY: eco2-cases eco2-cases-release13
eco2-cases: eco2-sources
	@$(MAKE) --no-print-directory cases-run CASES="$(ECO2_CASES)" CASES_RTL="$(ECO2_RTL)" CASES_DIR=$(ECO2_DIR)/cases

eco2-cases-release13: lp-sources
	@$(MAKE) --no-print-directory cases-run CASES="$(ECO2_CASES)" CASES_RTL="$(LP_RTL)" CASES_DIR=$(ECO2_DIR)/cases_release13 \
	  CASES_FAIL="$(filter-out $(ECO2_CASES_SAME),$(ECO2_CASES))"

# OWN CHECKS, VIEWS AND PICTURE
# Utilization is judged against the start of RTL freeze, as for every release.
.PHONY: eco2-own-checks eco2-views eco2-picture eco2-signoff
eco2-own-checks: $(ECO2_FINAL)/$(DESIGN).gds $(LAYOUT)/scan_swap.odb
	@$(MAKE) --no-print-directory own-checks-run CHECK_FINAL=$(ECO2_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def

eco2-views: $(ECO2_FINAL)/$(DESIGN).gds flow/views.tcl flow/aging.tcl flow/layers.tcl scripts/check_trunk_layers.py
	@$(MAKE) --no-print-directory views-run VIEW_FINAL=$(ECO2_FINAL) VIEWS=$(ECO2_DIR)/views VIEW_NAME=$(ECO2)

# Cells of the ECO layout against release 1.3's: new cells red, resized or moved ones orange.
eco2-picture: $(ECO2_FINAL)/$(DESIGN).gds eco/eco1_picture.py
	@LEFS="$(LEFS)" BEFORE_DEF=$(LP_FINAL)/$(DESIGN).def AFTER_DEF=$(ECO2_FINAL)/$(DESIGN).def WIDTH=520 \
	  IMAGE=runs/layout_eco2.png python3 eco/eco1_picture.py | tee $(ECO2_LAYOUT)/picture.log

# SIGN-OFF OF THE ECO
# The same whole run as the other releases', in folders of its own. Scan lengths come from the
# ECO's netlist stage, which stitches the new flops into the chains.
eco2-signoff: $(ECO2_FINAL)/$(DESIGN).gds $(ECO2_FINAL)/$(DESIGN).v $(LAYOUT)/scan_swap.odb
	@$(MAKE) --no-print-directory whole-run WHOLE_OUT=$(BUILD)/signoff/whole_eco2 WHOLE_OWN=$(BUILD)/signoff/whole_eco2_own \
	  WHOLE_NAME=$(ECO2) WHOLE_TOML=signoff/$(ECO2).toml WHOLE_FINAL=$(ECO2_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def \
	  WHOLE_SCAN_LOG=$(ECO2_LAYOUT)/netlist.log
