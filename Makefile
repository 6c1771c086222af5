DESIGN  := srio_trunk
BUILD   ?= build
THREADS ?= 8
SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR          ?= openroad -threads $(THREADS) -no_splash -exit
OPENROAD     ?= openroad -no_splash -exit

SYNTH_DIR  ?= $(BUILD)/$(DESIGN)/synth
LAYOUT_SDC ?= constraints/$(DESIGN)_flow.sdc

-include tools/tools.mk
-include tools/pnr.mk

SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT      := $(BUILD)/$(DESIGN)/layout
# A release's own settings, which every stage reads on top of the flow's (releases 1.3 and 1.4).
FLOW_EXTRA  ?=
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/layers.tcl flow/aging.tcl $(FLOW_EXTRA) \
               $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/$(DESIGN)_*.sdc))

export PLATFORM_DIR SRAM_DIR THREADS
export SDC := $(LAYOUT_SDC)

.PHONY: all synth floorplan place cts global_route route eco final ci-flow picture own-checks clean-layout FORCE
all: place

# LAYOUT STAGES
# A stage reruns when the content of its inputs changes. Its stamp holds their hashes and is
# rewritten only when they differ, so dates alone never trigger a run.
define stage
$(LAYOUT)/$(1).stamp: $(2) FORCE
	@mkdir -p $(LAYOUT)
	@sha256sum $(2) flow/$(1).tcl $(FLOW_COMMON) | cmp -s - $$@ || \
	  sha256sum $(2) flow/$(1).tcl $(FLOW_COMMON) > $$@

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).stamp
	@echo "layout: $(1)"
	@start=$$$$SECONDS; \
	  $(3) OUT_DB=$$@ OUT_DEF=$(LAYOUT)/$(1).def $(PNR) flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || \
	  { tail -n 30 $(LAYOUT)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$((SECONDS - start)) s" | tee $(LAYOUT)/$(1).time
endef

$(eval $(call stage,floorplan,$(LAYOUT_NETLIST),NETLIST=$(LAYOUT_NETLIST)))
$(eval $(call stage,scan_swap,$(LAYOUT)/floorplan.odb,IN_DB=$(LAYOUT)/floorplan.odb))
$(eval $(call stage,macros,$(LAYOUT)/scan_swap.odb,IN_DB=$(LAYOUT)/scan_swap.odb))
$(eval $(call stage,pins,$(LAYOUT)/macros.odb,IN_DB=$(LAYOUT)/macros.odb))
$(eval $(call stage,pdn,$(LAYOUT)/pins.odb,IN_DB=$(LAYOUT)/pins.odb))
$(eval $(call stage,place,$(LAYOUT)/pdn.odb,IN_DB=$(LAYOUT)/pdn.odb))
$(eval $(call stage,scan_stitch,$(LAYOUT)/place.odb,IN_DB=$(LAYOUT)/place.odb))
$(eval $(call stage,detail_place,$(LAYOUT)/scan_stitch.odb flow/buffer_tree.tcl flow/report.tcl,IN_DB=$(LAYOUT)/scan_stitch.odb))

$(eval $(call stage,cts,$(LAYOUT)/detail_place.odb flow/report.tcl flow/buffer_tree.tcl flow/sram_hold.tcl flow/sram_clock.tcl,IN_DB=$(LAYOUT)/detail_place.odb CORNERS="slow fast"))
$(eval $(call stage,global_route,$(LAYOUT)/cts.odb flow/report.tcl flow/sram_hold.tcl,IN_DB=$(LAYOUT)/cts.odb CORNERS="slow fast" OUT_DIR=$(LAYOUT)))
$(eval $(call stage,route,$(LAYOUT)/global_route.odb flow/report.tcl,IN_DB=$(LAYOUT)/global_route.odb CORNERS="slow fast" OUT_DIR=$(LAYOUT)))
$(eval $(call stage,eco,$(LAYOUT)/route.odb $(LAYOUT)/route_rc.spef flow/report.tcl flow/scenes.tcl flow/sram_clock.tcl flow/trunk_access.tcl,IN_DB=$(LAYOUT)/route.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(LAYOUT)/route_rc_slow.spef SPEF_FAST=$(LAYOUT)/route_rc_fast.spef OUT_DIR=$(LAYOUT)))
$(eval $(call stage,slew,$(LAYOUT)/eco.odb $(LAYOUT)/eco_rc.spef flow/report.tcl flow/scenes.tcl,IN_DB=$(LAYOUT)/eco.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(LAYOUT)/eco_rc_slow.spef SPEF_FAST=$(LAYOUT)/eco_rc_fast.spef OUT_DIR=$(LAYOUT)))
$(eval $(call stage,final,$(LAYOUT)/slew.odb flow/report.tcl,IN_DB=$(LAYOUT)/slew.odb CORNERS="slow fast" OUT_DIR=$(LAYOUT)))

# EXTRACTION AND FINAL TIMING
# Routed layouts are extracted by OpenROAD from their DEF (extract.tcl), and the final timing
# session reads that extraction in one scene for each mode and corner (scenes.tcl).
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

define rc
$(LAYOUT)/$(1)_rc.stamp: $(LAYOUT)/$(1).odb FORCE
	@sha256sum $(LAYOUT)/$(1).def flow/extract.tcl | cmp -s - $$@ || \
	  sha256sum $(LAYOUT)/$(1).def flow/extract.tcl > $$@

$(LAYOUT)/$(1)_rc.spef: $(LAYOUT)/$(1)_rc.stamp
	@echo "layout: $(1) extraction"
	@LEFS="$$(LEFS)" DEF=$(LAYOUT)/$(1).def RULES=$(RC_RULES) OUT_SPEF=$$@ \
	  $(OPENROAD) -threads $(THREADS) flow/extract.tcl > $(LAYOUT)/$(1)_rc.log 2>&1 || \
	  { tail -n 20 $(LAYOUT)/$(1)_rc.log; exit 1; }
endef

$(eval $(call rc,route))
$(eval $(call rc,eco))
$(eval $(call rc,final))

TIMING_INPUTS := $(LAYOUT)/final.odb $(LAYOUT)/final_rc.spef flow/timing.tcl flow/scenes.tcl $(FLOW_COMMON)
$(LAYOUT)/timing.stamp: $(LAYOUT)/final_rc.spef FORCE
	@sha256sum $(TIMING_INPUTS) | cmp -s - $@ || sha256sum $(TIMING_INPUTS) > $@

$(LAYOUT)/timing.rpt: $(LAYOUT)/timing.stamp
	@echo "layout: final timing"
	@IN_DB=$(LAYOUT)/final.odb CORNERS="slow fast" SCENES=1 SPEF_SLOW=$(LAYOUT)/final_rc_slow.spef \
	  SPEF_FAST=$(LAYOUT)/final_rc_fast.spef $(PNR) flow/timing.tcl > $(LAYOUT)/timing.log 2>&1 || \
	  { tail -n 30 $(LAYOUT)/timing.log; exit 1; }
	@grep "^final \|^timing:" $(LAYOUT)/timing.log | tee $@

floorplan: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/detail_place.odb
cts: $(LAYOUT)/cts.odb
global_route: $(LAYOUT)/global_route.odb
route: $(LAYOUT)/route.odb
eco: $(LAYOUT)/eco.odb

# CI
# The flow through global placement and stitching, then the constraint, macro and supply checks
# on that database and the floorplan and scan check on its DEF.
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
          RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
        $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# A later release's copy gives FLOOR_START, the floorplan of RTL freeze, whose utilization is the
# one judged.
FLOOR_START ?=

ci-flow: $(LAYOUT)/scan_stitch.odb
	@IN_DB=$< $(PNR) flow/ci_check.tcl 2>&1 | tee $(LAYOUT)/ci_check.log
	@LEFS="$(LEFS)" DEF=$(LAYOUT)/scan_stitch.def SETTINGS=flow/settings.tcl LAYERS=flow/layers.tcl \
	  START_DEF=$(FLOOR_START) $(OPENROAD) -python scripts/check_floorplan.py 2>&1 | tee $(LAYOUT)/check_floorplan.log

# FINAL VIEWS
# The routed database, its DEF and SPEF, and the GDS with the cells' and the SRAMs' own layouts.
FINAL := $(BUILD)/$(DESIGN)/final
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FINAL)/$(DESIGN).gds: $(LAYOUT)/final.odb $(LAYOUT)/timing.rpt scripts/merge_gds.py
	@mkdir -p $(FINAL)
	@cp $(LAYOUT)/final.odb $(FINAL)/$(DESIGN).odb
	@cp $(LAYOUT)/final.def $(FINAL)/$(DESIGN).def
	@cp $(LAYOUT)/final_rc.spef $(FINAL)/$(DESIGN).spef
	@cp $(LAYOUT)/final_rc_slow.spef $(FINAL)/$(DESIGN)_slow.spef
	@cp $(LAYOUT)/final_rc_fast.spef $(FINAL)/$(DESIGN)_fast.spef
	@DEF=$(FINAL)/$(DESIGN).def GDS_OUT=$@ LEFS="$(LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  MAP=$(PLATFORM_DIR)/sg13g2.map klayout -zz -r scripts/merge_gds.py 2>&1 | tee $(FINAL)/merge_gds.log
	@grep -q "merge_gds: PASS" $(FINAL)/merge_gds.log

final: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).v: $(FINAL)/$(DESIGN).gds flow/write_netlist.tcl
	IN_DB=$(FINAL)/$(DESIGN).odb OUT_NETLIST=$@ $(PNR) flow/write_netlist.tcl > $(FINAL)/write_netlist.log 2>&1

# HAND-OFF VIEWS
# GDS, abstract, netlists, Liberty and SPEF at each sign-off corner, the SDC of each mode, the
# aging and layer scripts and the trunk-layer report, then a check that every item is there and
# not empty. VIEW_CORNERS and VIEW_MODES choose the sessions that run, and the check always asks
# for the full set. The trunk-layer check fails on the open Metal3 jogs, but its report is shipped
# either way, so only a missing verdict stops the target.
VIEWS := $(BUILD)/$(DESIGN)/views
VIEW_FINAL := $(FINAL)
VIEW_NAME := $(DESIGN)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
HAND_OFF := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pg.v \
            $(foreach corner,slow typ fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
            $(DESIGN)_func.sdc $(DESIGN)_shift.sdc aging.tcl layers.tcl trunk_segments.txt

.PHONY: views views-release views-run
views: views-release eco1-views lp-views

views-release: $(FINAL)/$(DESIGN).gds flow/views.tcl flow/aging.tcl flow/layers.tcl scripts/check_trunk_layers.py
	@$(MAKE) --no-print-directory views-run

# The views of another layout (VIEW_FINAL) go to VIEWS under the name VIEW_NAME.
views-run:
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	@cp $(VIEW_FINAL)/$(DESIGN)_slow.spef $(VIEW_FINAL)/$(DESIGN)_fast.spef $(VIEWS)/
	@cp $(VIEW_FINAL)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_typ.spef
	@for corner in $(VIEW_CORNERS); do \
	  VIEW=timing VIEW_CORNER=$$corner CORNERS=$$corner IN_DB=$(VIEW_FINAL)/$(DESIGN).odb IN_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    OUT_DIR=$(VIEWS) SDC=constraints/$(DESIGN)_func.sdc $(PNR) flow/views.tcl \
	    > $(VIEWS)/logs/timing_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/logs/timing_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	  VIEW=constraints VIEW_MODE=$$mode VIEW_CORNER=slow CORNERS=slow IN_DB=$(VIEW_FINAL)/$(DESIGN).odb \
	    IN_SPEF=$(VIEWS)/$(DESIGN)_slow.spef OUT_DIR=$(VIEWS) SDC=constraints/$(DESIGN)_$$mode.sdc $(PNR) flow/views.tcl \
	    > $(VIEWS)/logs/constraints_$$mode.log 2>&1 || { tail -n 20 $(VIEWS)/logs/constraints_$$mode.log; exit 1; }; \
	done
	@cp $(VIEW_FINAL)/$(DESIGN).gds flow/aging.tcl flow/layers.tcl $(VIEWS)/
	@LEFS="$(LEFS)" DEF=$(VIEW_FINAL)/$(DESIGN).def REPORT=$(VIEWS)/trunk_segments.txt \
	  $(OPENROAD) -python scripts/check_trunk_layers.py > $(VIEWS)/logs/trunk_layers.log 2>&1; \
	  grep -h "^check_trunk_layers: \(PASS\|FAIL\)" $(VIEWS)/logs/trunk_layers.log || \
	  { echo "views: the trunk-layer check gave no verdict"; exit 1; }
	@missing=0; \
	  for view in $(HAND_OFF); do \
	    test -s $(VIEWS)/$$view || { echo "views: $$view missing or empty"; missing=1; }; \
	  done; \
	  test $$missing -eq 0 || { echo "views: FAIL"; exit 1; }
	@cd $(VIEWS) && if [ "$(VIEW_NAME)" != "$(DESIGN)" ]; then \
	  for view in $(HAND_OFF); do \
	    renamed=$$(echo $$view | sed 's/^$(DESIGN)/$(VIEW_NAME)/'); \
	    test "$$renamed" = "$$view" || mv $$view $$renamed || exit 1; \
	  done; \
	  fi
	@cd $(VIEWS) && ls -l $(subst $(DESIGN),$(VIEW_NAME),$(HAND_OFF)) | awk '{print "views: " $$5 " " $$9}'
	@echo "views: PASS, $(words $(HAND_OFF)) items in $(VIEWS)"

# OWN CHECKS
# Targets that sign-off does not measure, on the final layout: trunk layers and widths, clock
# skew and insertion delay, SRAM to capture flop skew, utilization and the aging derates.
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_FINAL := $(FINAL)
CHECK_START := $(LAYOUT)/scan_swap.def
CHECKS = $(CHECK_FINAL)/checks
CHECK_SPEF = $(CHECK_FINAL)/$(DESIGN)_slow.spef
CHECK_ENV = LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" DEF=$(CHECK_FINAL)/$(DESIGN).def

.PHONY: own-checks-run
own-checks: $(FINAL)/$(DESIGN).gds
	@$(MAKE) --no-print-directory own-checks-run

# The checks of another layout (CHECK_FINAL), against the starting utilization of CHECK_START.
# The folder is emptied first, so that a verdict is only ever read from this run's logs.
own-checks-run:
	@rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	@status=0; \
	  $(CHECK_ENV) REPORT=$(CHECKS)/trunk_segments.txt $(OPENROAD) -python scripts/check_trunk_layers.py \
	    > $(CHECKS)/trunk_layers.log 2>&1 || status=1; \
	  $(CHECK_ENV) SPEF=$(CHECK_SPEF) SDC=constraints/$(DESIGN)_func.sdc SIGNOFF_CORNER=slow \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1 || status=1; \
	  $(CHECK_ENV) SPEF=$(CHECK_SPEF) SDC=constraints/$(DESIGN)_func.sdc SIGNOFF_CORNER=slow \
	    $(OPENROAD) scripts/check_macro_skew.tcl > $(CHECKS)/macro_skew.log 2>&1 || status=1; \
	  $(CHECK_ENV) START_DEF=$(CHECK_START) $(OPENROAD) -python scripts/check_utilization.py \
	    > $(CHECKS)/utilization.log 2>&1 || status=1; \
	  $(CHECK_ENV) SDC=constraints/$(DESIGN)_func.sdc $(OPENROAD) scripts/check_aging.tcl \
	    > $(CHECKS)/aging.log 2>&1 || status=1; \
	  grep -h "^check_[a-z_]*: \(PASS\|FAIL\)" $(CHECKS)/*.log; \
	  for log in trunk_layers clock_tree macro_skew utilization aging; do \
	    grep -q "^check_[a-z_]*: \(PASS\|FAIL\)" $(CHECKS)/$$log.log || { echo "$$log: FAIL (no verdict)"; status=1; }; \
	  done; \
	  exit $$status

# PICTURES
picture: $(FINAL)/$(DESIGN).gds
	@QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(FINAL)/$(DESIGN).def WIDTH=520 \
	  IMAGE=runs/layout.png $(OPENROAD) flow/picture.tcl > $(LAYOUT)/picture.log 2>&1
	@echo "picture: runs/layout.png ($$(stat -c %s runs/layout.png) bytes)"

# RELEASE 1.2
# Included ahead of the sign-off targets, whose prerequisites name its layout.
include eco/eco1.mk

# RELEASE 1.3
include lp/lp.mk

# RELEASE 1.4
include release14/release14.mk

# LINK CASES
# Two port-level cases of the links on the RTL of every release: a link-request that finds the
# receiver in input-retry-stopped, and the transmit FIFO's room while single-word rows of odd
# packets wait for the store. On copies of each release with one line of the receiver or of the
# transmitter's count of words in flight changed, the case of that line must fail.
LINK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LINK_CASE_RX := link_request_retry_tb:retry_stopped_request
LINK_CASE_TX := tx_fifo_room_tb:odd_rows_stalled
LINK_DIR := $(BUILD)/link_cases
LINK_RELEASES := 11 12 13 14
LINK_SRC_11 := .
LINK_SRC_12 = $(ECO1_SRC)
LINK_SRC_13 = $(LP_SRC)
LINK_SRC_14 = $(R14_SRC)

.PHONY: link-cases link-cases-bad
link-cases: eco1-sources lp-sources release14-sources
	@failed=""; \
	  $(foreach release,$(LINK_RELEASES),echo "release $(release):"; \
	    $(MAKE) --no-print-directory cases-run CASES="$(LINK_CASE_RX) $(LINK_CASE_TX)" \
	      CASES_RTL="$(addprefix $(LINK_SRC_$(release))/,$(LINK_FILES))" CASES_DIR=$(LINK_DIR)/release$(release) || \
	      failed="$$failed $(release)";) \
	  test -z "$$failed" || { echo "link-cases: FAIL on releases$$failed"; exit 1; }; \
	  echo "link-cases: PASS on releases $(LINK_RELEASES)"

# Each copy is checked to differ from its release in exactly the one line.
link-cases-bad: eco1-sources lp-sources release14-sources
	@failed=""; \
	  for release in $(LINK_RELEASES); do \
	    case $$release in 11) src=rtl;; 12) src=$(ECO1_SRC)/rtl;; 13) src=$(LP_SRC)/rtl;; 14) src=$(R14_SRC)/rtl;; esac; \
	    for fault in rx tx; do \
	      copy=$(LINK_DIR)/bad_$$fault$$release; rm -rf $$copy && mkdir -p $$copy && cp -r $$src $$copy/rtl; \
	      if [ $$fault = rx ]; then \
	        sed -i "/end else if (respond) begin/,/end else if (begin_packet)/s/^\( *\)retry_stopped <= 1'b0;/\1;/" \
	          $$copy/rtl/trk_link_rx.sv; file=trk_link_rx.sv; item="$(LINK_CASE_RX)"; \
	      else \
	        sed -i "s/inflight = inflight + (rd_two ? 4'd2 : 4'd1);/inflight = inflight + (rd_two ? 4'd2 : 4'd0);/" \
	          $$copy/rtl/trk_link_tx.sv; file=trk_link_tx.sv; item="$(LINK_CASE_TX)"; \
	      fi; \
	      changed=$$(diff $$src/$$file $$copy/rtl/$$file | grep -c '^>'); \
	      if [ "$$changed" != 1 ]; then echo "release $$release, $$fault: the copy changed $$changed lines"; \
	        failed="$$failed $$fault$$release"; continue; fi; \
	      echo "release $$release, $$fault line changed:"; \
	      $(MAKE) --no-print-directory cases-run CASES="$$item" CASES_FAIL="$$item" CASES_DIR=$$copy/cases \
	        CASES_RTL="$(addprefix $$copy/,$(LINK_FILES))" || failed="$$failed $$fault$$release"; \
	    done; \
	  done; \
	  test -z "$$failed" || { echo "link-cases-bad: FAIL,$$failed"; exit 1; }; \
	  echo "link-cases-bad: PASS, each case failed on its changed line in releases $(LINK_RELEASES)"

# SIGN-OFF
# Everything from the checkout to the GDS of all four releases, then the sign-off command and
# the project's own checks on each layout. Release 1.1 is the flow's own layout, release 1.2 the
# ECO on it (eco/eco1.mk), and releases 1.3 and 1.4 the flow's layouts of patched copies
# (lp/lp.mk, release14/release14.mk). Each part runs whatever the others gave, and any failure
# fails the target. A whole run writes its own folders (WHOLE_OUT for the sign-off command,
# WHOLE_OWN for the project's checks and the command's console log), empties them first, and
# reads a verdict only from them. The command passes only on its SIGNOFF PASS line, since a
# partial run also exits 0.
SIGNOFF_FLAGS ?=
WHOLE_OUT = $(BUILD)/signoff/whole
WHOLE_OWN = $(BUILD)/signoff/whole_own
WHOLE_NAME = $(DESIGN)
WHOLE_TOML = signoff/$(DESIGN).toml
WHOLE_FINAL = $(FINAL)
WHOLE_SCAN_LOG = $(LAYOUT)/scan_stitch.log

.PHONY: signoff signoff-release whole-run
signoff: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v $(ECO1_FINAL)/$(DESIGN).gds $(ECO1_FINAL)/$(DESIGN).v lp-final release14-final
	@status=0; \
	  $(MAKE) --no-print-directory signoff-release || status=1; \
	  $(MAKE) --no-print-directory eco1-signoff || status=1; \
	  $(MAKE) --no-print-directory lp-signoff || status=1; \
	  $(MAKE) --no-print-directory release14-signoff || status=1; \
	  if [ $$status -eq 0 ]; then echo "signoff: PASS, all four releases"; else echo "signoff: FAIL"; fi; \
	  exit $$status

signoff-release: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v
	@$(MAKE) --no-print-directory whole-run

# One layout's whole run. The names of the failed parts are printed at the end.
whole-run:
	@rm -rf $(WHOLE_OWN) && mkdir -p $(WHOLE_OWN)
	@failed=""; \
	  signoff run $(WHOLE_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(WHOLE_OUT) 2>&1 | tee $(WHOLE_OWN)/signoff.log || \
	    failed="$$failed sign-off(exit)"; \
	  grep -q "^SIGNOFF PASS $(WHOLE_NAME):" $(WHOLE_OWN)/signoff.log || failed="$$failed sign-off"; \
	  $(MAKE) --no-print-directory own-checks-run CHECK_FINAL=$(WHOLE_FINAL) CHECKS=$(WHOLE_OWN)/checks || \
	    failed="$$failed own-checks"; \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(WHOLE_FINAL)/$(DESIGN).v SCAN_DIR=$(WHOLE_OWN)/scan \
	    SCAN_LOG=$(WHOLE_SCAN_LOG) || failed="$$failed scan-shift"; \
	  $(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(WHOLE_FINAL)/$(DESIGN).v \
	    XCHECK_LOG=$(WHOLE_OWN)/reset_xcheck.log || failed="$$failed reset-xcheck"; \
	  if [ -z "$$failed" ]; then echo "whole run $(WHOLE_NAME): PASS"; \
	  else echo "whole run $(WHOLE_NAME): FAIL:$$failed"; exit 1; fi

# MODELS
# The Murphi models of the link protocol and the release loop run outside CI.
.PHONY: model
model:
	MODEL_BUILD=$(abspath $(BUILD))/model MODEL_THREADS=2 sh model/run.sh

clean-layout:
	rm -rf $(LAYOUT)

FORCE:

include ci.mk
