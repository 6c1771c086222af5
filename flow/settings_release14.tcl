# RELEASE 1.4 LAYOUT SETTINGS
# Read by every stage after flow/settings_lp.tcl, only in release 1.4's build.
set recover_power 100            ;# after each setup repair, every path with slack beyond the margin
set hold_margin   0.03           ;# as the ECO stage's, since the SRAM inputs keep their own uncertainty
