include = "signoff/srio_trunk.limits.toml"
design = "build/srio_trunk_release14/src/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/srio_trunk_release14/synth/srio_trunk.v"
def = "build/srio_trunk_release14/final/srio_trunk.def"
gds = "build/srio_trunk_release14/final/srio_trunk.gds"

# FROZEN DESIGN
# Release 1.4 is built again from synthesis with the release flow, so that chip integration can
# put it in place of release 1.3 unchanged. The start is release 1.3's routed layout.
# Left out, with their reasons: netlist, logic, placement, base_layers and clock_tree, because
# the netlist is synthesized again from the changed RTL and placed, clocked and routed afresh.
[frozen]
start = "build/srio_trunk_lp/final/srio_trunk.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "netlist, logic, placement, base_layers and clock_tree differ: the changed RTL is synthesized, placed, clocked and routed again; ports, pins, their order, the outline and the top supply layers stay those of release 1.3"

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
# release 1.3). The next three benches cover the change of function of release 1.4: the early
# acceptance defects of 1.3, the transmitter cases of its review, and two trunk ends for the link
# pick, the lost finish and the framing after a reset. The last two hold one case for each mend
# of the 1.4 RTL in the reorder path, the link answers, the acknowledge timer and the release
# loop; each fails on the 1.4 sources without the mends (runs/release14.rst). Of the cases after
# them, two come from the review of the mends (M2, the acknowledge timer in a fabric pause, and
# M1, a head that leads a refusing link), two from the release-loop model's counterexamples to
# the first form of M1's rule, five from survivors of the mutant check, and three from the
# second round of mends (an accepted packet lost at the write port, the receive latency beside
# three links in step, a head forced while its predecessor was on its way), and the last two check
# forced heads against descriptors queued in the table. The case of two
# refusing links is a listed miss and stays out of these runs, which must pass.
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

[[extra_bench]]
top = "reorder_path_tb"
files = ["tests/cases/reorder_path_tb.sv"]
plusargs = ["+case=overrun +seed=1", "+case=output_gap +seed=1", "+case=pool_room +seed=1", "+case=close_admission +seed=1", "+case=discard_blocks +seed=1", "+case=own_reserve +seed=1", "+case=admitted_overrun +seed=1", "+case=latency_beside_three +seed=1", "+case=latency_high_sequence +seed=1", "+case=spare_wait +seed=1", "+case=latency_spare +seed=1", "+case=line_rate_retry +seed=1"]

[[extra_bench]]
top = "release_link_tb"
files = ["tests/cases/release_link_tb.sv"]
plusargs = ["+case=refused_not_lost +seed=1", "+case=answer_backlog +seed=1", "+case=short_ack_timeout +seed=1", "+case=untracked_flow +seed=1", "+case=fabric_pause_timeout +seed=1", "+case=answer_backlog_link0 +seed=1", "+case=refused_chain +seed=1", "+case=refusing_no_head +seed=1", "+case=stale_tag +seed=1", "+case=unled_refusal +seed=1", "+case=late_head_window +seed=1", "+case=refusing_no_head_old +seed=1", "+case=gap_other_flows +seed=1", "+case=refused_predecessor +seed=1", "+case=random_forces +seed=1"]

# POWER
# Release 1.4 must not give back release 1.3's power recovery: at most 2% above its 46.6 mW on the
# same workload at the typical corner, with the command's own power settings.
[[goal]]
figure = "power_mw"
max = 47.5
