include = "signoff/srio_trunk.limits.toml"
design = "build/srio_trunk_lp/src/design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/srio_trunk_lp/synth/srio_trunk.v"
def = "build/srio_trunk_lp/final/srio_trunk.def"
gds = "build/srio_trunk_lp/final/srio_trunk.gds"

# FROZEN DESIGN
# Release 1.3 is built again from synthesis with the release flow, so that chip integration can
# put it in place of release 1.2 unchanged. The start is release 1.2's routed layout.
# Left out, with their reasons: netlist, logic, placement, base_layers and clock_tree, because
# the netlist is synthesized again from the changed RTL and placed, clocked and routed afresh.
[frozen]
start = "build/srio_trunk_eco1/final/srio_trunk.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "netlist, logic, placement, base_layers and clock_tree differ: the changed RTL is synthesized, placed, clocked and routed again; ports, pins, their order, the outline and the top supply layers stay those of release 1.2"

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
# A data word after a packet has ended must be answered as the interface says; the locked bench's
# link partner sends none, and mutant 2 of release 1.3 survived it (runs/mutants.rst).
[[extra_bench]]
top = "link_stray_word_tb"
files = ["tests/cases/link_stray_word_tb.sv"]
plusargs = ["+seed=1"]

# POWER
# Release 1.3 exists to draw less power than release 1.2 (61.9 mW in whole run 11) on the same
# workload at the typical corner, with the command's own power settings.
[[goal]]
figure = "power_mw"
max = 54.0
