# FLOORPLAN
set core_utilization 0.53
set aspect_ratio     1.3
set core_margin      10.0       ;# die edge to core, for the pins
set die_size         {2545.44 1958.04}  ;# um, fixed at RTL freeze (53% of the core)
set site             CoreSite
set track_pitch_x    0.48
set track_pitch_y    0.42
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# MACROS
set macro_halo       20.0
set west_strip       250.0      ;# link units between the west edge and the store
set west_channel     180.0      ;# store capture, arbitration and crossbar
set east_inset       110.0      ;# fabric registers between the banks and the east edge
set east_channel     140.0      ;# reorder capture and line assemblers
set macro_gap        20.0       ;# macros back to back

# PINS
set side_pin_layer   Metal3     ;# east and west edges
set south_pin_layer  Metal2
set clock_pin_layer      Metal4
set clock_pins           {clk axi_clk}

# GRID
set rail_width       0.44
set top_strap_width  2.2
set top_strap_pitch  75.6
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_grid_halo  2.0
set core_strap_width 2.2       ;# Metal5, between two rails
set core_strap_pitch 75.6      ;# twenty rows

# PLACEMENT
set signal_layers    Metal2-Metal5
set dont_use         {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set place_density    0.60
set channel_density  0.65       ;# share of a channel that the placer may fill
set tree_buffer      sg13g2_buf_4
set tree_fanout      8          ;# the library's fanout limit
set port_buffer      sg13g2_buf_2
set place_setup_margin 0.0

# CLOCK TREE
set clock_root_buffer  sg13g2_buf_16
set clock_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8          ;# the library's fanout limit
set clock_max_slew     0.27       ;# 150 ps at the typical corner is about 0.28 ns here
set clock_max_skew     0.15       ;# a quarter of the 0.6 ns limit, the rest for the SRAM leaves and routing
set cts_setup_margin   0.05
set hold_margin        0.1        ;# hold into the SRAM inputs
set sram_hold_uncertainty 0.3     ;# the constraints' 0.05 ns and 0.25 ns of routing drift
set balance_buffer     sg13g2_buf_4
set balance_step       0.15       ;# about one such buffer at the slow corner
set sram_capture_buffer sg13g2_buf_8
set sram_clock_buffer  sg13g2_buf_2
set sram_clock_step    0.1        ;# about one such buffer at an SRAM clock pin
set sram_clock_turn    0.05       ;# a buffer goes in beyond half a step

# ROUTING
set route_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.1        ;# detailed routing took up to 0.08 ns from paths into the SRAMs
set eco_setup_margin   0.05       ;# on extracted wires, for the final report's small differences
set eco_hold_margin    0.03
set eco_slew_margin    5          ;# percent, for wires that the router changes after the repair
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set fill_cells         {sg13g2_fill_1 sg13g2_fill_2}

# SCAN
set scan_chains      16
set scan_chains_core 15         ;# chains 0..14 core_clk, chain 15 axi_clk
set scan_out_buffer  sg13g2_buf_2
