kind = "block"
kit = "ihp-sg13g2"
cells = 62000   # twice the 31,000-cell estimate: a ceiling, the project counts against the estimate itself

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0   # data nets; clock nets 0.5 ns, set in the SDC

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "fabric*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_fabric_in_pct"
min = 99.0

[[goal]]
figure = "bench_link_tx_pct"
min = 99.0

[[goal]]
figure = "bench_fabric_out_pct"
min = 99.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 5

[[goal]]
figure = "bench_rx_latency_cycles"
max = 8

# OUTLINE
# Fixed at RTL freeze: 2545.44 x 1958.04 um, 53% starting utilization at 1.3:1.
[[goal]]
figure = "die_area_um2"
min = 4984000.0
max = 4984150.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.299
max = 1.301
