# RELEASE 1.4 LAYOUT SETTINGS
# Read by every stage after flow/settings_lp.tcl, only in release 1.4's build.
set recover_power 100            ;# after each setup repair, every path with slack beyond the margin
set hold_margin   0.03           ;# as the ECO stage's, since the SRAM inputs keep their own uncertainty
set sram_clock_turn 0.1          ;# one buffer in front of a store's capture root turned +0.06 ns into -0.15 ns
set clock_buffer_distance 1000   ;# a 3.5 mm upper tree net left 0.6 ns of slew at its loads after routing
set sram_capture_balance 1       ;# a store macro 0.34 ns late on its flops got its ECO buffer only after routing, and its read paths missed by 0.06 ns
set slew_repair_buffer sg13g2_buf_4 ;# beside a routed net's driver, where the ECO's rerouting left its slew over the limit
