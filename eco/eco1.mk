# RELEASE 1.2: TRUNK-RESTART FINISH (FUNCTIONAL ECO)
# The RTL and bench change is a patch on a copy of the frozen sources. The patched RTL is built
# again, compared with the release netlist, and the difference is applied to the routed database
# of the release. That database is then repaired, routed and checked as the release was.
ECO1 := $(DESIGN)_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL := $(ECO1_DIR)/final
ECO1_START := $(LAYOUT)/final.odb

# PATCHED SOURCES
# The copy's design description names its own files, relative to the project's root.
ECO1_INPUTS := eco/eco1.patch design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tests/cases/*.sv)

$(ECO1_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_INPUTS) | cmp -s - $@ || { \
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb tests design.json $(ECO1_SRC)/ && \
	  patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch && \
	  python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    design["model"] = sys.argv[1] + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO1_SRC) && \
	  sha256sum $(ECO1_INPUTS) > $@ && echo "eco1: patched sources in $(ECO1_SRC)"; }

.PHONY: eco1-sources eco1-synth eco1-layout eco1-final eco1-own-checks eco1-views eco1-picture
eco1-sources: $(ECO1_DIR)/sources.stamp

-include tools/eco.mk

eco1-synth: $(ECO1_NETLIST)

# NETLIST DIFFERENCE
# The difference is taken against the release's final netlist, because the layout repaired and
# remapped cells of the synthesized one. The registers, clock gates, macro pins and ports whose
# function changed take the cones of the patched synthesis, and the old cells that then drive
# nothing go. Rounds of the equivalence
# check add the points that simulation missed, until the result is proved equal to the patched
# synthesis (tools/eco_cone.sh).
ECO1_CONE := $(ECO1_DIR)/cone
ECO1_DIFF_INPUTS := $(FINAL)/$(DESIGN).v $(ECO1_NETLIST) eco/netlist_diff.py eco/netlist_cone.py eco/change_list.py \
                    tools/eco_cone.sh tools/eco_points.py

$(ECO1_LAYOUT)/changes.stamp: $(ECO1_NETLIST) $(FINAL)/$(DESIGN).v FORCE
	@mkdir -p $(ECO1_LAYOUT)
	@sha256sum $(ECO1_DIFF_INPUTS) | cmp -s - $@ || sha256sum $(ECO1_DIFF_INPUTS) > $@

$(ECO1_LAYOUT)/changes.txt: $(ECO1_LAYOUT)/changes.stamp
	@echo "eco1: cone difference"
	@ECO_THREADS=$(THREADS) tools/eco_cone.sh $(FINAL)/$(DESIGN).v $(ECO1_NETLIST) $(ECO1_CONE) $(CELL_LIB) $(SRAM_LIBS) \
	  > $(ECO1_LAYOUT)/cone.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/cone.log; exit 1; }
	@grep "^eco_cone:\|netlist_cone: add\|netlist_cone: remove" $(ECO1_LAYOUT)/cone.log | tail -n 3
	@python3 eco/change_list.py $(ECO1_CONE)/changes.json > $@

# LAYOUT STAGES
# Each stage reads the one before, as in the release flow, and reruns when the content of its
# inputs changes.
define eco1_stage
$(ECO1_LAYOUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO1_LAYOUT)
	@sha256sum $(2) $(3) $(FLOW_COMMON) | cmp -s - $$@ || sha256sum $(2) $(3) $(FLOW_COMMON) > $$@

$(ECO1_LAYOUT)/$(1).odb: $(ECO1_LAYOUT)/$(1).stamp
	@echo "eco1: $(1)"
	@start=$$$$SECONDS; \
	  $(4) OUT_DB=$$@ OUT_DEF=$(ECO1_LAYOUT)/$(1).def OUT_DIR=$(ECO1_LAYOUT) $(PNR) $(3) > $(ECO1_LAYOUT)/$(1).log 2>&1 || \
	  { tail -n 30 $(ECO1_LAYOUT)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$((SECONDS - start)) s" | tee $(ECO1_LAYOUT)/$(1).time
endef

define eco1_rc
$(ECO1_LAYOUT)/$(1)_rc.stamp: $(ECO1_LAYOUT)/$(1).odb FORCE
	@sha256sum $(ECO1_LAYOUT)/$(1).def flow/extract.tcl | cmp -s - $$@ || \
	  sha256sum $(ECO1_LAYOUT)/$(1).def flow/extract.tcl > $$@

$(ECO1_LAYOUT)/$(1)_rc.spef: $(ECO1_LAYOUT)/$(1)_rc.stamp
	@echo "eco1: $(1) extraction"
	@LEFS="$$(LEFS)" DEF=$(ECO1_LAYOUT)/$(1).def RULES=$(RC_RULES) OUT_SPEF=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/extract.tcl > $(ECO1_LAYOUT)/$(1)_rc.log 2>&1 || \
	  { tail -n 20 $(ECO1_LAYOUT)/$(1)_rc.log; exit 1; }
endef

# The new logic goes into the released placement and is routed (eco1_netlist.tcl). The flow's
# own ECO stage then repairs setup, hold and slew on the extracted wires of that layout, and the
# final stage checks it.
$(eval $(call eco1_stage,netlist,$(ECO1_START) $(ECO1_LAYOUT)/changes.txt flow/report.tcl,eco/eco1_netlist.tcl,\
  IN_DB=$(ECO1_START) CHANGES=$(ECO1_LAYOUT)/changes.txt CORNERS="slow fast"))
$(eval $(call eco1_rc,netlist))
$(eval $(call eco1_stage,eco,$(ECO1_LAYOUT)/netlist.odb $(ECO1_LAYOUT)/netlist_rc.spef flow/report.tcl flow/scenes.tcl flow/sram_clock.tcl flow/trunk_access.tcl,flow/eco.tcl,\
  IN_DB=$(ECO1_LAYOUT)/netlist.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(ECO1_LAYOUT)/netlist_rc_slow.spef SPEF_FAST=$(ECO1_LAYOUT)/netlist_rc_fast.spef))
$(eval $(call eco1_stage,final,$(ECO1_LAYOUT)/eco.odb flow/report.tcl,flow/final.tcl,IN_DB=$(ECO1_LAYOUT)/eco.odb CORNERS="slow fast"))
$(eval $(call eco1_rc,final))

ECO1_TIMING_INPUTS := $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final_rc.spef flow/timing.tcl flow/scenes.tcl $(FLOW_COMMON)
$(ECO1_LAYOUT)/timing.stamp: $(ECO1_LAYOUT)/final_rc.spef FORCE
	@sha256sum $(ECO1_TIMING_INPUTS) | cmp -s - $@ || sha256sum $(ECO1_TIMING_INPUTS) > $@

$(ECO1_LAYOUT)/timing.rpt: $(ECO1_LAYOUT)/timing.stamp
	@echo "eco1: final timing"
	@IN_DB=$(ECO1_LAYOUT)/final.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(ECO1_LAYOUT)/final_rc_slow.spef \
	  SPEF_FAST=$(ECO1_LAYOUT)/final_rc_fast.spef $(PNR) flow/timing.tcl > $(ECO1_LAYOUT)/timing.log 2>&1 || \
	  { tail -n 30 $(ECO1_LAYOUT)/timing.log; exit 1; }
	@grep "^final \|^timing:" $(ECO1_LAYOUT)/timing.log | tee $@

eco1-layout: $(ECO1_LAYOUT)/final.odb

# FINAL VIEWS
$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/timing.rpt scripts/merge_gds.py
	@mkdir -p $(ECO1_FINAL)
	@cp $(ECO1_LAYOUT)/final.odb $(ECO1_FINAL)/$(DESIGN).odb
	@cp $(ECO1_LAYOUT)/final.def $(ECO1_FINAL)/$(DESIGN).def
	@cp $(ECO1_LAYOUT)/final_rc.spef $(ECO1_FINAL)/$(DESIGN).spef
	@cp $(ECO1_LAYOUT)/final_rc_slow.spef $(ECO1_FINAL)/$(DESIGN)_slow.spef
	@cp $(ECO1_LAYOUT)/final_rc_fast.spef $(ECO1_FINAL)/$(DESIGN)_fast.spef
	@DEF=$(ECO1_FINAL)/$(DESIGN).def GDS_OUT=$@ LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r scripts/merge_gds.py 2>&1 | tee $(ECO1_FINAL)/merge_gds.log
	@grep -q "merge_gds: PASS" $(ECO1_FINAL)/merge_gds.log

$(ECO1_FINAL)/$(DESIGN).v: $(ECO1_FINAL)/$(DESIGN).gds flow/write_netlist.tcl
	IN_DB=$(ECO1_FINAL)/$(DESIGN).odb OUT_NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(ECO1_FINAL)/write_netlist.log 2>&1

eco1-final: $(ECO1_FINAL)/$(DESIGN).gds $(ECO1_FINAL)/$(DESIGN).v

# OWN CHECKS, VIEWS AND PICTURE
# Utilization is judged against the release's starting placement, which the ECO keeps.
eco1-own-checks: $(ECO1_FINAL)/$(DESIGN).gds
	@$(MAKE) --no-print-directory own-checks-run CHECK_FINAL=$(ECO1_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def

eco1-views: $(ECO1_FINAL)/$(DESIGN).gds flow/views.tcl flow/aging.tcl flow/layers.tcl scripts/check_trunk_layers.py
	@$(MAKE) --no-print-directory views-run VIEW_FINAL=$(ECO1_FINAL) VIEWS=$(ECO1_DIR)/views VIEW_NAME=$(ECO1)

# Cells of the ECO layout against the release's placement: new cells red, resized or moved ones
# orange, kept ones grey.
eco1-picture: $(ECO1_FINAL)/$(DESIGN).gds eco/eco1_picture.py
	@LEFS="$(LEFS)" BEFORE_DEF=$(FINAL)/$(DESIGN).def AFTER_DEF=$(ECO1_FINAL)/$(DESIGN).def WIDTH=520 \
	  IMAGE=runs/layout_eco1.png python3 eco/eco1_picture.py | tee $(ECO1_LAYOUT)/picture.log

# SIGN-OFF OF THE ECO
# The same whole run as the release's, in folders of its own. Scan lengths come from the ECO's
# netlist stage, which stitches the new flops into the chains.
.PHONY: eco1-signoff
eco1-signoff: $(ECO1_FINAL)/$(DESIGN).gds $(ECO1_FINAL)/$(DESIGN).v
	@$(MAKE) --no-print-directory whole-run WHOLE_OUT=$(BUILD)/signoff/whole_eco1 WHOLE_OWN=$(BUILD)/signoff/whole_eco1_own \
	  WHOLE_NAME=$(ECO1) WHOLE_TOML=signoff/$(ECO1).toml WHOLE_FINAL=$(ECO1_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def \
	  WHOLE_SCAN_LOG=$(ECO1_LAYOUT)/netlist.log
