# SYNTHESIS
SYNTH_TOP ?= srio_trunk
SYNTH_FLOWS ?= 32
SYNTH_THREADS ?= 8
SYNTH_SDC ?= constraints/srio_trunk_func.sdc
SYNTH_DIR ?= build/$(SYNTH_TOP)/synth
SYNTH_UNITS ?= trk_distributor trk_retry_store trk_link trk_resequencer trk_csr trk_axi_slave
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_DEPENDS := $(SYNTH_RTL) $(wildcard constraints/*.sdc) flow/aging.tcl tools/synth.tcl

SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The netlist is rebuilt when the content of its inputs or its settings change, never for a date.
SYNTH_STAMP := $(SYNTH_DIR).stamp
$(SYNTH_STAMP): FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_DEPENDS); echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } | cmp -s - $@ || \
	  { sha256sum $(SYNTH_DEPENDS); echo "$(SYNTH_TOP) $(SYNTH_FLOWS) $(SYNTH_UNITS)"; } > $@

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_FLOWS=$(SYNTH_FLOWS) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_RTL="$(abspath $(SYNTH_RTL))" SYNTH_UNITS="$(SYNTH_UNITS)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|Logic cells" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the
# resolved folder with its inputs one level below. Macros are compared at their pins. With
# EQ_SCAN=1 the stitched scan outputs leave both sides and scan_en is held at 0.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/../eqcheck
EQ_CLOCKS ?= clk axi_clk
EQ_THREADS ?= $(SYNTH_THREADS)
EQ_WALL ?= 3600
EQ_SCAN ?= 0

comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

.PHONY: equivalence-check
equivalence-check: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) -G FLOWS=$(SYNTH_FLOWS) \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQ_SCAN)),python3 tools/drop_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v,cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(SYNTH_TOP)'" \
	  "verilog_design2_top: '$(SYNTH_TOP)'" \
	  "liberty_files: [$(call quoted,$(CELL_LIB) $(SRAM_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted,$(EQ_CLOCKS))]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL)" \
	  "report_json: 'report.json'" \
	  > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log; exit $$status

# FOUR-STATE RESET CHECK
# The simulator starts every register unknown; after both resets no control output may be unknown.
# XCHECK_NETLIST names a netlist to check in place of the RTL (kit cells from their models).
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_VERILOG)/$(macro).v)
XCHECK_NETLIST ?=
XCHECK_DESIGN = $(if $(XCHECK_NETLIST),-nospecify $(XCHECK_NETLIST),$(SYNTH_RTL))

XCHECK_DEFINES ?=
XCHECK_LOG ?= $(BUILD)/$(SYNTH_TOP)/reset_xcheck/reset_xcheck.log

# The verdict is read from this run's own log, and only its PASS line with exit 0 passes.
.PHONY: reset-xcheck reset-xcheck-bad
reset-xcheck:
	@mkdir -p $(dir $(XCHECK_LOG)) && rm -f $(XCHECK_LOG)
	@poppy sim --top reset_xcheck_tb -DFUNCTIONAL $(XCHECK_DEFINES) $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
	  $(SRAM_MODELS) $(XCHECK_DESIGN) tests/cases/reset_xcheck_tb.sv > $(XCHECK_LOG) 2>&1; status=$$?; \
	  tail -n 3 $(XCHECK_LOG); \
	  test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(XCHECK_LOG) || \
	  { echo "reset-xcheck: FAIL (exit $$status)"; exit 1; }

# With axi_rst_n never driven the AXI slave's outputs stay unknown, and the check must fail.
reset-xcheck-bad:
	@if $(MAKE) --no-print-directory reset-xcheck XCHECK_DEFINES=-DXCHECK_BAD XCHECK_LOG=$(dir $(XCHECK_LOG))bad.log; then \
	  echo "reset-xcheck-bad: FAIL, the check passed with axi_rst_n never driven"; exit 1; \
	else \
	  echo "reset-xcheck-bad: PASS, the check failed on the bad input"; \
	fi

# LINK RESTART UNIT TEST
# One trk_link against a store model and a small controller model, in four states. The verdict
# is read from the run's own log: only its PASS line with exit 0 passes.
RESTART_RTL ?= rtl
RESTART_LOG ?= $(BUILD)/$(SYNTH_TOP)/link_restart/link_restart.log

.PHONY: link-restart-test link-restart-test-bad
link-restart-test:
	@mkdir -p $(dir $(RESTART_LOG)) && rm -f $(RESTART_LOG)
	@poppy sim --top trk_link_restart_tb -DFUNCTIONAL $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
	  $(foreach unit,trk_link_pkg trk_clock_gate trk_link_tx trk_link_rx trk_link,$(RESTART_RTL)/$(unit).sv) \
	  tests/cases/trk_link_restart_tb.sv > $(RESTART_LOG) 2>&1; status=$$?; \
	  tail -n 3 $(RESTART_LOG); \
	  test $$status -eq 0 && grep -q "^TRK_LINK_RESTART PASS" $(RESTART_LOG) || \
	  { echo "link-restart-test: FAIL (exit $$status)"; exit 1; }

# A copy of the transmitter that codes a trunk request as an acknowledge must fail.
RESTART_BAD = $(dir $(RESTART_LOG))bad
link-restart-test-bad:
	@rm -rf $(RESTART_BAD) && mkdir -p $(RESTART_BAD) && cp rtl/*.sv $(RESTART_BAD)/
	@sed -i 's/trunk_request ? CMD_TRUNK_REQUEST :/trunk_request ? CMD_TRUNK_ACK :/' $(RESTART_BAD)/trk_link_tx.sv && \
	  grep -q "trunk_request ? CMD_TRUNK_ACK :" $(RESTART_BAD)/trk_link_tx.sv || \
	  { echo "link-restart-test-bad: FAIL, the transmitter copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory link-restart-test RESTART_RTL=$(RESTART_BAD) \
	    RESTART_LOG=$(RESTART_BAD)/link_restart.log; then \
	  echo "link-restart-test-bad: FAIL, the test passed on the broken transmitter"; exit 1; \
	else \
	  echo "link-restart-test-bad: PASS, the test failed on the broken transmitter"; \
	fi

# SCAN SHIFT
# Each chain of the stitched netlist must return a random, an all-zero and an all-one pattern
# after as many cycles as the stitching log gives it flops. The broken copy shortens one chain,
# and that chain alone must fail.
SCAN_NETLIST ?= $(LAYOUT)/scan_stitch.v
SCAN_LOG ?= $(LAYOUT)/scan_stitch.log
SCAN_DIR ?= $(BUILD)/$(DESIGN)/scan
SCAN_WALL ?= 600
SCAN_BAD_CHAIN ?= 5

.PHONY: scan-shift scan-shift-bad
scan-shift:
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/scan_shift.log
	@lengths=$$(sed -n 's/^scan_stitch: chain \([0-9]*\) has \([0-9]*\) flops$$/+chain\1=\2/p' $(SCAN_LOG)) && \
	  chained=$$(echo "$$lengths" | awk -F= '{total += $$2} END {print total}') && \
	  flops=$$(grep -cE '^[[:space:]]*sg13g2_sdf[a-z0-9_]+[[:space:]]' $(SCAN_NETLIST)) && \
	  { test "$$chained" -eq "$$flops" || { echo "scan_shift: FAIL, $$flops scan flops but $$chained on the chains"; exit 1; }; } && \
	  timeout $(SCAN_WALL) poppy sim --top scan_shift_tb --threads $(THREADS) -DFUNCTIONAL \
	  $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS) -nospecify $(SCAN_NETLIST) \
	  tests/cases/scan_shift_tb.sv $$lengths > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -h "^scan_shift:" $(SCAN_DIR)/scan_shift.log; \
	  test $$status -eq 0 && grep -q "^scan_shift: PASS$$" $(SCAN_DIR)/scan_shift.log || \
	  { echo "scan-shift: FAIL (exit $$status)"; exit 1; }

scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/broken
	@python3 scripts/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken/scan_stitch.v --chain $(SCAN_BAD_CHAIN)
	@! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_DIR)/broken/scan_stitch.v SCAN_DIR=$(SCAN_DIR)/broken
	@log=$(SCAN_DIR)/broken/scan_shift.log; \
	  grep -q "^scan_shift: chain $(SCAN_BAD_CHAIN) FAIL" $$log && grep -q "^scan_shift: FAIL$$" $$log && \
	  test $$(grep -c "^scan_shift: chain [0-9]* FAIL" $$log) -eq 1 || \
	  { echo "scan-shift-bad: FAIL (chain $(SCAN_BAD_CHAIN) not caught alone)"; exit 1; }
	@echo "scan-shift-bad: PASS (chain $(SCAN_BAD_CHAIN) caught)"

# SRAM ACCESS PROBE
# The workload of the bench on a copy's RTL, with a probe that counts the SRAM accesses at the
# macro pins and the transfers at the ports (runs/power.rst). PROBE_SRC names the copy.
PROBE_SRC ?= $(ECO1_SRC)
PROBE_LOG ?= $(BUILD)/$(SYNTH_TOP)/sram_access_probe.log

.PHONY: sram-access-probe
sram-access-probe:
	@mkdir -p $(dir $(PROBE_LOG)) && rm -f $(PROBE_LOG)
	@files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join(design["files"] + design["bench"]["files"]))' $(PROBE_SRC)/design.json) && \
	  poppy sim --top srio_trunk_tb --top sram_access_probe -DFUNCTIONAL --timescale 1ns/1ps \
	  $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS) $$files \
	  tests/cases/sram_access_probe.sv +test=workload > $(PROBE_LOG) 2>&1; status=$$?; \
	  grep -h "^sram_access_probe:\|^BENCH" $(PROBE_LOG); \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(PROBE_LOG) || { echo "sram-access-probe: FAIL (exit $$status)"; exit 1; }

# IDLE POWER
# A final netlist runs in Poppy with release 1.2's bench packages (release 1.3 keeps that bench),
# every link up and no traffic, and the VCD of the idle window goes into a power run on the same
# layout, typical parasitics and libraries as sign-off's power check (scripts/idle_power.tcl).
# laypnr writes a database schema that OpenROAD cannot read, so the power run takes the DEF that
# the final stage wrote beside it. Only the simulator's PASS line with exit 0 and then the power
# run's PASS line with exit 0 pass. The figure is reported and has no limit.
IDLE_NAME ?= $(DESIGN)_eco1
IDLE_NETLIST ?= $(ECO1_FINAL)/$(DESIGN).v
IDLE_ODB ?= $(ECO1_FINAL)/$(DESIGN).odb
IDLE_SPEF ?= $(ECO1_FINAL)/$(DESIGN).spef
IDLE_DEF ?= $(IDLE_ODB:.odb=.def)
IDLE_DIR ?= $(BUILD)/$(DESIGN)/idle_power/$(IDLE_NAME)
IDLE_BENCH ?= $(ECO1_SRC)/tb
IDLE_CYCLES ?= 3000
IDLE_SCOPE ?= idle_power_tb/dut
IDLE_THREADS ?= 4
IDLE_WALL ?= 1800
IDLE_POWER_ENV = IDLE_NAME=$(IDLE_NAME) IDLE_DB=$(IDLE_DEF) IDLE_SPEF=$(IDLE_SPEF) \
  IDLE_VCD=$(IDLE_DIR)/idle_power.vcd IDLE_CYCLES=$(IDLE_CYCLES)

.PHONY: idle-power idle-power-bad
idle-power:
	@$(MAKE) --no-print-directory eco1-sources
	@rm -rf $(IDLE_DIR) && mkdir -p $(IDLE_DIR)
	@for file in $(IDLE_NETLIST) $(IDLE_ODB) $(IDLE_DEF) $(IDLE_SPEF); do \
	  test -s $$file || { echo "idle-power: FAIL, $$file is missing or empty"; exit 1; }; done
	@start=$$SECONDS; timeout $(IDLE_WALL) poppy sim --top idle_power_tb --threads $(IDLE_THREADS) -DFUNCTIONAL \
	  $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS) -nospecify $(IDLE_NETLIST) \
	  $(IDLE_BENCH)/trk_bench_pkg.sv $(IDLE_BENCH)/trk_link_partner.sv tests/cases/idle_power_tb.sv \
	  +idle_cycles=$(IDLE_CYCLES) +vcd=$(IDLE_DIR)/idle_power.vcd > $(IDLE_DIR)/simulation.log 2>&1; status=$$?; \
	  grep -h "^links up\|^restart after\|^idle window\|^IDLE BENCH\|^ERROR" $(IDLE_DIR)/simulation.log; \
	  echo "idle-power: simulation $$((SECONDS - start)) s, exit $$status"; \
	  test $$status -eq 0 && grep -q "^IDLE BENCH PASS" $(IDLE_DIR)/simulation.log || \
	  { echo "idle-power: FAIL, simulation (exit $$status)"; exit 1; }
	@start=$$SECONDS; $(IDLE_POWER_ENV) IDLE_SCOPE=$(IDLE_SCOPE) $(OPENROAD) -threads $(IDLE_THREADS) \
	  scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1; status=$$?; \
	  grep -h "^idle_power:" $(IDLE_DIR)/power.log; \
	  echo "idle-power: power run $$((SECONDS - start)) s, exit $$status"; \
	  test $$status -eq 0 && grep -q "^idle_power: PASS$$" $(IDLE_DIR)/power.log || \
	  { echo "idle-power: FAIL (exit $$status)"; exit 1; }

# The VCD of the last idle-power run under a scope that the bench does not have annotates no pin,
# and the power run must fail on the annotated share.
idle-power-bad:
	@test -s $(IDLE_DIR)/idle_power.vcd || { echo "idle-power-bad: FAIL, no VCD in $(IDLE_DIR)"; exit 1; }
	@$(IDLE_POWER_ENV) IDLE_SCOPE=idle_power_tb/u_dut $(OPENROAD) -threads $(IDLE_THREADS) \
	  scripts/idle_power.tcl > $(IDLE_DIR)/bad_scope.log 2>&1; status=$$?; \
	  grep -h "^idle_power:" $(IDLE_DIR)/bad_scope.log; \
	  if [ $$status -eq 0 ] || grep -q "^idle_power: PASS" $(IDLE_DIR)/bad_scope.log; then \
	    echo "idle-power-bad: FAIL, the power run passed under a wrong scope"; exit 1; \
	  elif grep -q "^idle_power: FAIL .* less than 95%" $(IDLE_DIR)/bad_scope.log; then \
	    echo "idle-power-bad: PASS, the power run failed on the share (exit $$status)"; \
	  else \
	    echo "idle-power-bad: FAIL, the power run failed for another reason (exit $$status)"; exit 1; \
	  fi

# EQUIVALENCE OF TWO RTL VERSIONS
# RTL_CANDIDATE is built plainly (synth_plain.tcl) and proved against the reference of RTL_GOLDEN
# at the ports, each clock gate counted as the enable of its flops, scan_en held at 0. Registers
# are free, and the proof pairs them by name where it can. Races are held, because every reset is
# released by its synchronizer just after a clock edge: a gate that opens during reset then
# passes no edge that the reset's end could race. The checker refuses inputs behind a symbolic
# link, so it runs in the resolved folder.
# RTL_TOP may name a unit, with RTL_PARAMS as its parameters, and RTL_BOXES names modules that
# both sides leave as black boxes, compared at their pins and named by their parameters.
RTL_GOLDEN ?=
RTL_CANDIDATE ?=
RTL_TOP ?= $(SYNTH_TOP)
RTL_PARAMS ?= FLOWS=$(SYNTH_FLOWS)
RTL_BOXES ?=
RTL_CLOCKS ?= $(EQ_CLOCKS)
RTL_EQ_DIR ?= $(BUILD)/$(SYNTH_TOP)/rtl_equivalence

.PHONY: rtl-equivalence
rtl-equivalence:
	@test -n "$(RTL_GOLDEN)" -a -n "$(RTL_CANDIDATE)" || { echo "rtl-equivalence: FAIL, RTL_GOLDEN or RTL_CANDIDATE unset"; exit 1; }
	@rm -rf $(RTL_EQ_DIR) && mkdir -p $(RTL_EQ_DIR)/in
	@gatesyn ref --top $(RTL_TOP) --lib $(CELL_LIB) $(addprefix --lib ,$(SRAM_LIBS)) $(addprefix -G ,$(RTL_PARAMS)) \
	  $(addprefix --blackbox ,$(RTL_BOXES)) $(if $(RTL_BOXES),--boxes-by-parameters) --findings $(RTL_EQ_DIR)/in/ref.findings -o $(RTL_EQ_DIR)/in/ref.v \
	  $(RTL_GOLDEN) > $(RTL_EQ_DIR)/ref.log 2>&1 || { tail -20 $(RTL_EQ_DIR)/ref.log; exit 1; }
	@PLAIN_THREADS=$(EQ_THREADS) PLAIN_TOP=$(RTL_TOP) PLAIN_PARAMS="$(RTL_PARAMS)" PLAIN_BOXES="$(RTL_BOXES)" \
	  PLAIN_RTL="$(abspath $(RTL_CANDIDATE))" PLAIN_OUT=$(abspath $(RTL_EQ_DIR))/in gatesyn tools/synth_plain.tcl \
	  > $(RTL_EQ_DIR)/synth.log 2>&1 || { tail -20 $(RTL_EQ_DIR)/synth.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(RTL_TOP)'" \
	  "verilog_design2_top: '$(RTL_TOP)'" \
	  "liberty_files: [$(call quoted,$(CELL_LIB) $(SRAM_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted,$(RTL_CLOCKS))]" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "control_rule: off" \
	  "race: hold" \
	  "hints: ['in/stages']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL)" \
	  "report_json: 'report.json'" \
	  > $(RTL_EQ_DIR)/job.yaml
	@cd $$(readlink -f $(RTL_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log | cut -c 1-300; exit $$status

# POWER-UP RESET
# The core starts each run from a random two-state start drawn from one seed, and after both resets
# every register with a reset value must read it, with no link transmitting and fabric_out idle.
# Where the core reset chain powers up at 0 the core reset has no falling edge, and a flop then
# reaches its reset value only through a clock edge during the reset. The simulator draws the
# start by instance path, so the seeds that start that chain at 0 belong to this bench: here 4,
# 55 and every default seed above 100. Renaming the bench or its instance moves them.
# The verdict is read from each run's own log, and only its PASS line with exit 0 passes.
POWERUP_RTL ?= $(LP_RTL)
POWERUP_SEEDS ?= 4 8 38 48 55 72 147 187 263 270 306 311 342 349 370
POWERUP_DIR ?= $(BUILD)/$(SYNTH_TOP)/power_up_reset
POWERUP_WALL ?= 120

.PHONY: power-up-reset power-up-reset-bad
power-up-reset:
	@test -n "$(strip $(POWERUP_RTL))" || { echo "power-up-reset: FAIL, POWERUP_RTL is empty"; exit 1; }
	@for file in $(POWERUP_RTL); do \
	  test -s $$file || { echo "power-up-reset: FAIL, $$file is missing or empty"; exit 1; }; done
	@rm -rf $(POWERUP_DIR) && mkdir -p $(POWERUP_DIR)
	@start=$$SECONDS; failed=""; \
	  for seed in $(POWERUP_SEEDS); do \
	    log=$(POWERUP_DIR)/seed_$$seed.log; \
	    timeout $(POWERUP_WALL) poppy sim --top power_up_reset_tb --threads 1 -DFUNCTIONAL \
	      --two-state=random:$$seed --two-state-module $(SYNTH_TOP) \
	      $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS) $(POWERUP_RTL) \
	      tests/cases/power_up_reset_tb.sv > $$log 2>&1; status=$$?; \
	    echo "seed $$seed: $$(grep -h '^POWER_UP_RESET' $$log | tail -n 1) (exit $$status)"; \
	    test $$status -eq 0 && grep -q "^POWER_UP_RESET PASS" $$log || failed="$$failed $$seed"; \
	  done; \
	  echo "power-up-reset: $(words $(POWERUP_SEEDS)) seeds in $$((SECONDS - start)) s"; \
	  test -z "$$failed" || { echo "power-up-reset: FAIL, seeds$$failed"; exit 1; }; \
	  echo "power-up-reset: PASS"

# A 1.3 copy whose transmitter ingest gate opens on in_valid alone must fail at least one seed,
# and on a FAIL line of the bench rather than by a crash or a time-out.
POWERUP_BAD = $(POWERUP_DIR)_bad

power-up-reset-bad:
	@rm -rf $(POWERUP_BAD) && mkdir -p $(POWERUP_BAD) && cp -r $(LP_SRC)/rtl $(POWERUP_BAD)/
	@sed -i '/u_ingest_gate (/,/);/s/(in_valid || !rst_n)/(in_valid)/' $(POWERUP_BAD)/rtl/trk_link_tx.sv && \
	  sed -n '/u_ingest_gate (/,/);/p' $(POWERUP_BAD)/rtl/trk_link_tx.sv | grep -q "(in_valid)," && \
	  ! cmp -s $(LP_SRC)/rtl/trk_link_tx.sv $(POWERUP_BAD)/rtl/trk_link_tx.sv || \
	  { echo "power-up-reset-bad: FAIL, the transmitter copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory power-up-reset POWERUP_DIR=$(POWERUP_BAD)/runs \
	    POWERUP_RTL="$(addprefix $(POWERUP_BAD)/,$(SYNTH_RTL))"; then \
	  echo "power-up-reset-bad: FAIL, every seed passed on the broken transmitter"; exit 1; \
	fi; \
	caught=$$(grep -l "^POWER_UP_RESET FAIL" $(POWERUP_BAD)/runs/seed_*.log | wc -l); \
	test $$caught -gt 0 || { echo "power-up-reset-bad: FAIL, the runs failed for another reason"; exit 1; }; \
	echo "power-up-reset-bad: PASS, $$caught of $(words $(POWERUP_SEEDS)) seeds failed on the broken transmitter"

# DIRECTED CASES
# Each item is BENCH:CASE, a top in tests/cases run with +case=CASE on the RTL of CASES_RTL. An
# item passes on exit 0 with a BENCH PASS line. Items in CASES_FAIL must fail instead, and any
# other outcome fails the target.
CASES_DIR ?= $(BUILD)/cases
CASES_WALL ?= 600

.PHONY: cases-run
cases-run:
	@test -n "$(strip $(CASES))" || { echo "cases-run: FAIL, no cases given"; exit 1; }
	@for file in $(CASES_RTL); do \
	  test -s $$file || { echo "cases-run: FAIL, $$file is missing or empty"; exit 1; }; done
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	@failed=""; \
	  for item in $(CASES); do \
	    bench=$${item%%:*}; name=$${item#*:}; log=$(CASES_DIR)/$$bench.$$name.log; \
	    timeout $(CASES_WALL) poppy sim --top $$bench --threads 1 -DFUNCTIONAL \
	      $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(SRAM_MODELS) $(CASES_RTL) \
	      tests/cases/$$bench.sv +case=$$name +seed=1 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "BENCH PASS" $$log; then verdict=pass; else verdict=fail; fi; \
	    expected=pass; \
	    for bad in $(CASES_FAIL); do [ "$$bad" = "$$item" ] && expected=fail; done; \
	    echo "$$item: $$verdict, expected $$expected (exit $$status)"; \
	    [ $$verdict = $$expected ] || failed="$$failed $$item"; \
	  done; \
	  test -z "$$failed" || { echo "cases-run: FAIL,$$failed"; exit 1; }; \
	  echo "cases-run: PASS, $(words $(CASES)) cases"
