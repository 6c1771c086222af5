source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement
detailed_route -check_only -output_drc $::env(OUT_DIR)/final_drc.rpt
set markers [detailed_route_num_drvs]
set antennas [check_antennas]
set wiring [check_wiring]
utl::report "final: $markers router markers, $antennas antenna violations, $wiring wiring faults"

# DATABASE
# Extraction and timing follow in sessions of their own (extract.tcl, timing.tcl).
report_design_area
save_stage
