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

# PARASITICS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_SPEF)
}

# REPORTS
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_units final max $corner
  report_units final min $corner
}
