# RELEASE 1.3 LAYOUT SETTINGS
# Read by the ECO stage on top of settings.tcl, only in release 1.3's build.
set clock_leaf_window 0.50       ;# latest flop of a leaf to the latest register, at most
set clock_leaf_step   0.12       ;# about one buf_4 with a full leaf behind it, slow corner
set clock_leaf_most   2
set clock_leaf_buffer sg13g2_buf_4
set trunk_access_rounds 6        ;# the release flow's three left two jogs on a gated branch
