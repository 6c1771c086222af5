# RELEASE 1.4
# Release 1.4's RTL is release 1.3's sources with eco/eco2.patch (the change of function) and
# release14/release14.patch (the mends of the reorder path, the links and the release loop) on
# top. It is built from synthesis to GDS by the release flow's stages with release 1.3's settings
# and its own, in folders of its own, like release 1.3.
R14 := $(DESIGN)_release14
R14_DIR := $(BUILD)/$(R14)
R14_SRC := $(R14_DIR)/src
R14_SYNTH := $(R14_DIR)/synth
R14_LAYOUT := $(R14_DIR)/layout
R14_FINAL := $(R14_DIR)/final
# The file list comes from the design description itself, so that a SYNTH_RTL given for another
# target leaves these copies alone.
R14_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
R14_RTL = $(addprefix $(R14_SRC)/,$(R14_FILES))
R14_PATCHES := eco/eco1.patch lp/lp.patch eco/eco2.patch release14/release14.patch
R14_INPUTS := $(R14_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tests/cases/*.sv)

# The same sources without the mends, on which each mend's case must fail.
R14_BEFORE := $(R14_DIR)/before
R14_BEFORE_SRC := $(R14_BEFORE)/src
R14_BEFORE_RTL = $(addprefix $(R14_BEFORE_SRC)/,$(R14_FILES))

# PATCHED SOURCES
# A copy's design description names its own files, relative to the project's root.
define patched_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb tests design.json $(1)/ && \
	  for patch in $(2); do patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done && \
	  python3 -c 'import json, sys; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	    design["model"] = sys.argv[1] + "/" + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(1)
endef

$(R14_DIR)/sources.stamp: FORCE
	@mkdir -p $(R14_DIR)
	@sha256sum $(R14_INPUTS) | cmp -s - $@ || { \
	  $(call patched_copy,$(R14_SRC),$(R14_PATCHES)) && \
	  sha256sum $(R14_INPUTS) > $@ && echo "release14: patched sources in $(R14_SRC)"; }

$(R14_BEFORE)/sources.stamp: FORCE
	@mkdir -p $(R14_BEFORE)
	@sha256sum $(filter-out release14/release14.patch,$(R14_INPUTS)) | cmp -s - $@ || { \
	  $(call patched_copy,$(R14_BEFORE_SRC),$(filter-out release14/release14.patch,$(R14_PATCHES))) && \
	  sha256sum $(filter-out release14/release14.patch,$(R14_INPUTS)) > $@ && \
	  echo "release14: sources without the mends in $(R14_BEFORE_SRC)"; }

.PHONY: release14-sources release14-before-sources release14-synth release14-place release14-final \
        release14-own-checks release14-views release14-picture release14-signoff
release14-sources: $(R14_DIR)/sources.stamp
release14-before-sources: $(R14_BEFORE)/sources.stamp

# BUILD
# The release flow runs on the copy with its folders and netlist redirected, with release 1.3's
# settings (flow/settings_lp.tcl) and then release 1.4's (flow/settings_release14.tcl) on top of
# its own.
R14_MAKE = $(MAKE) --no-print-directory LAYOUT=$(R14_LAYOUT) FINAL=$(R14_FINAL) SYNTH_DIR=$(R14_SYNTH) \
  FLOW_EXTRA="flow/settings_lp.tcl flow/settings_release14.tcl" SYNTH_RTL="$(R14_RTL)" SCAN_DIR=$(R14_DIR)/scan \
  XCHECK_LOG=$(R14_DIR)/reset_xcheck/reset_xcheck.log

release14-synth: release14-sources
	@$(R14_MAKE) synth

release14-place: release14-synth
	@$(R14_MAKE) place

release14-final: release14-synth
	@$(R14_MAKE) final $(R14_FINAL)/$(DESIGN).v

# DIRECTED CASES
# The cases of the change of function, one case for each mend, and one of the review of the
# mends. On the sources without the mends, every mend's case must fail.
R14_CASES_FUNCTION := early_accept_tb:stall early_accept_tb:backlog early_accept_tb:reject early_accept_tb:all_links \
  tx_recovery_tb:accept_after_resume tx_recovery_tb:accept_in_replay tx_recovery_tb:reject_in_recovery \
  tx_recovery_tb:pick_in_recovery tx_recovery_tb:disable_mid_packet \
  trunk_restart_tb:pick_down trunk_restart_tb:lost_finish trunk_restart_tb:framing trunk_restart_tb:held_first_word
R14_CASES_MEND := reorder_path_tb:overrun reorder_path_tb:output_gap reorder_path_tb:pool_room \
  reorder_path_tb:close_admission reorder_path_tb:discard_blocks release_link_tb:refused_not_lost \
  release_link_tb:answer_backlog release_link_tb:short_ack_timeout release_link_tb:untracked_flow
# Cases from the review of the mends: the acknowledge timer during a fabric pause (review M2),
# a head that leads a refusing link through a chain of links (review M1), and the two
# counterexamples of the release-loop model to the first form of that rule (a stale tag, and
# refusing links that no candidate leads).
R14_CASES_REVIEW := release_link_tb:fabric_pause_timeout release_link_tb:refused_chain \
  release_link_tb:stale_tag release_link_tb:unled_refusal
# Cases for survivors of the mutant check: the answer queue of link 0 under the same rounds as
# link 1, an expiry while a refusing link has no head (with a young and with an old candidate),
# each link's own reserve beside the blocks of a waiting packet, and the next-in-flow latency of
# every link at sequences of 128 and more.
R14_CASES_MUTANT := release_link_tb:answer_backlog_link0 release_link_tb:refusing_no_head reorder_path_tb:own_reserve \
  release_link_tb:refusing_no_head_old reorder_path_tb:latency_high_sequence
# Cases of the write port's order and refusal, and of the gap window of each head. A forced head
# whose predecessor waits behind a packet refused on another link is a listed miss: the loop cannot
# tell it from a head whose predecessor is really lost (Reorder buffer and release).
R14_CASES_WINDOW := reorder_path_tb:admitted_overrun reorder_path_tb:latency_beside_three release_link_tb:late_head_window
R14_CASES_MISS := release_link_tb:refused_behind_two
# Cases of the spare blocks (a line waiting for its block after every block was used once, and
# the latency that it cost), of the write port at line rate, and of the gap timer beside a
# trickle of other flows' releases.
R14_CASES_SUPPLY := reorder_path_tb:spare_wait reorder_path_tb:latency_spare reorder_path_tb:line_rate_retry \
  release_link_tb:gap_other_flows
# Forced heads against descriptors queued in the table: a refusing link's head whose predecessor
# waits on another link beyond its head flops, and random traffic with losses and stalls in which
# no queued packet may be forced past.
R14_CASES_ORDER := release_link_tb:refused_predecessor release_link_tb:random_forces
# A lost packet's successor that the bound of its flow does not show safe, forced within one and
# a half windows: with few descriptors in the table, and with refills reading the table while it
# waits at a window near the low end of the timeout's range.
R14_CASES_UNSAFE := release_link_tb:unsafe_successor_window release_link_tb:unsafe_successor_busy
# Cases from the review of that mend: a descriptor appended as an empty part of the table opens
# and three cycles before a force, a refusing link whose refills wait for the reading, and drains
# of normal traffic past the gap count's half mark.
R14_CASES_READING := release_link_tb:append_at_part_open release_link_tb:append_before_force \
  release_link_tb:headless_refusing_link release_link_tb:drain_spanning_flow release_link_tb:drain_after_replay \
  release_link_tb:drain_during_loss

.PHONY: release14-cases release14-cases-before
release14-cases: release14-sources
	@$(MAKE) --no-print-directory cases-run CASES="$(R14_CASES_FUNCTION) $(R14_CASES_MEND) $(R14_CASES_REVIEW) $(R14_CASES_MUTANT) \
	  $(R14_CASES_WINDOW) $(R14_CASES_SUPPLY) $(R14_CASES_ORDER) $(R14_CASES_UNSAFE) $(R14_CASES_READING) \
	  $(R14_CASES_MISS)" CASES_RTL="$(R14_RTL)" CASES_DIR=$(R14_DIR)/cases CASES_FAIL="$(R14_CASES_MISS)"

release14-cases-before: release14-before-sources
	@$(MAKE) --no-print-directory cases-run CASES="$(R14_CASES_MEND)" CASES_RTL="$(R14_BEFORE_RTL)" \
	  CASES_DIR=$(R14_BEFORE)/cases CASES_FAIL="$(R14_CASES_MEND)"

# OWN CHECKS, VIEWS, PICTURE AND SIGN-OFF
# Utilization is judged against the start of RTL freeze, as for every release.
release14-own-checks: release14-final $(LAYOUT)/scan_swap.odb
	@$(R14_MAKE) own-checks-run CHECK_FINAL=$(R14_FINAL) CHECK_START=$(LAYOUT)/scan_swap.def

release14-views: release14-final
	@$(R14_MAKE) views-run VIEW_FINAL=$(R14_FINAL) VIEWS=$(R14_DIR)/views VIEW_NAME=$(R14)

release14-picture: release14-final
	@QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(R14_FINAL)/$(DESIGN).def WIDTH=520 \
	  IMAGE=runs/layout_release14.png $(OPENROAD) flow/picture.tcl > $(R14_LAYOUT)/picture.log 2>&1
	@echo "picture: runs/layout_release14.png ($$(stat -c %s runs/layout_release14.png) bytes)"

release14-signoff: release14-final lp-final $(LAYOUT)/scan_swap.odb
	@$(R14_MAKE) whole-run WHOLE_OUT=$(BUILD)/signoff/whole_release14 WHOLE_OWN=$(BUILD)/signoff/whole_release14_own \
	  WHOLE_NAME=$(R14) WHOLE_TOML=signoff/$(R14).toml WHOLE_FINAL=$(R14_FINAL) WHOLE_SCAN_LOG=$(R14_LAYOUT)/scan_stitch.log \
	  CHECK_START=$(LAYOUT)/scan_swap.def

# The cases of the change of function on release 1.3's RTL: every case fails there except the
# two transmitter cases whose outcome the 1.4 specification only writes down.
R14_CASES_SAME := tx_recovery_tb:pick_in_recovery tx_recovery_tb:disable_mid_packet

.PHONY: release14-cases-release13
release14-cases-release13: lp-sources
	@$(MAKE) --no-print-directory cases-run CASES="$(R14_CASES_FUNCTION)" CASES_RTL="$(LP_RTL)" \
	  CASES_DIR=$(R14_DIR)/cases_release13 CASES_FAIL="$(filter-out $(R14_CASES_SAME),$(R14_CASES_FUNCTION))"
