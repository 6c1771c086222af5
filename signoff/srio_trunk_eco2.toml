include = "signoff/srio_trunk.limits.toml"
design = "build/srio_trunk_eco2/src/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/srio_trunk_eco2/synth/srio_trunk.v"
def = "build/srio_trunk_eco2/final/srio_trunk.def"
gds = "build/srio_trunk_eco2/final/srio_trunk.gds"

# FROZEN DESIGN
# Release 1.4 is a functional ECO on the routed database of release 1.3, layout run LP 10
# (eco/eco2.mk). Left out, with their reasons: netlist and logic, because the function changes;
# placement and base_layers, because the cells of the replaced logic are removed (every other
# cell of the release stays locked in place, which the goal on cells_moved holds); clock_tree,
# because the new flops and clock gates are new sinks of the core clock's leaves.
[frozen]
start = "build/srio_trunk_lp/final/srio_trunk.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "netlist, logic, placement, base_layers and clock_tree change with the function: cells of the replaced logic are removed, and 214 new flops and 6 new clock gates join the core clock's leaves"

# DRC DECKS
# The release bars leave the kit's extra rule groups out for a block of over 10,000 cells, and on
# this 5 mm2 die groups 0 and 4 alone ran for more than 2.5 hours. Whole runs therefore use the
# main, front-end and well rules, and the extra groups are run once on the release layout.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srio_trunk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srio_trunk_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan and the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer in its own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the reset nets directly in shift"

# SCAN PORTS IN FUNCTIONAL MODE
# The locked budgets give the scan ports only a shift-mode budget. In func the stitched chains
# still reach them, so they get the quarter period that the func SDC sets (a tighter bound than
# none; chain 15's ports on axi_clk have 4.2 ns in the SDC, which meets it too).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "only word accesses are meant and address bits 1:0 are ignored (Lenzspitze-TRK interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register slave ignores the protection type (Lenzspitze-TRK interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 19, and a write clears a counter whatever its data and strobes (Lenzspitze-TRK interface, Registers)"

[[allow]]
what = "unread_input"
names = ["fabric_in_empty[0]", "fabric_in_empty[1]"]
reason = "packets are a multiple of 4 bytes, so empty is 0, 4, 8 or 12 and its two low bits are always 0 (Lenzspitze-TRK interface, Packets)"

[[allow]]
what = "constant_output"
names = ["link0_tx_k[0]", "link0_tx_k[1]", "link0_tx_k[2]", "link1_tx_k[0]", "link1_tx_k[1]", "link1_tx_k[2]", "link2_tx_k[0]", "link2_tx_k[1]", "link2_tx_k[2]", "link3_tx_k[0]", "link3_tx_k[1]", "link3_tx_k[2]"]
reason = "a control symbol's delimiter is character 0, so a link word carries k = 4'b1000 or 4'b0000 and bits 2:0 are always 0 (Lenzspitze-TRK interface, Link words and control symbols)"


# EXTRA BENCHES
# A data word after a packet has ended must be answered as the interface says (mutant 2 of
# release 1.3). The three benches of release 1.4 cover the early acceptance defects of 1.3, the
# transmitter cases of the review of 1.4, and two trunk ends for the link pick, the lost finish
# and the framing after a reset. Every case of the first and the third fails on release 1.3's
# RTL, as do three of the five transmitter cases (runs/eco2.rst).
[[extra_bench]]
top = "link_stray_word_tb"
files = ["tests/cases/link_stray_word_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "early_accept_tb"
files = ["tests/cases/early_accept_tb.sv"]
plusargs = ["+case=stall +seed=1", "+case=backlog +seed=1", "+case=reject +seed=1", "+case=all_links +seed=1"]

[[extra_bench]]
top = "tx_recovery_tb"
files = ["tests/cases/tx_recovery_tb.sv"]
plusargs = ["+case=accept_after_resume", "+case=accept_in_replay", "+case=reject_in_recovery", "+case=pick_in_recovery", "+case=disable_mid_packet"]

[[extra_bench]]
top = "trunk_restart_tb"
files = ["tests/cases/trunk_restart_tb.sv"]
plusargs = ["+case=pick_down", "+case=lost_finish", "+case=framing", "+case=held_first_word"]

# ECO TARGETS
# Set from the change's own synthesized size before the ECO runs of the committed flow (the
# development runs 1 to 4 of runs/eco2.rst came first, and none of their figures is used here).
# Release 1.4's build has 1,084 more cells than release 1.3's (eco2-size: 883 in the registers
# unit, 66 in each link, 214 new flops and 6 new clock gates). An ECO that follows the changed
# logic adds those and about as many again for the logic it rewires, takes out no more than
# that, and adds repair buffers of about a fifth. Cells of the release move or change size only
# where the ECO stage repairs the nets of the change.
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 6000

# POWER
# The ECO must not give back release 1.3's power recovery: at most 2% above its 46.6 mW on the
# same workload at the typical corner, with the command's own power settings.
[[goal]]
figure = "power_mw"
max = 47.5
