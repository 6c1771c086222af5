source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only: decap cells break Metal1 spacing in this kit. Placed ahead of detailed
# routing, they route clean.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Signals and clocks stay on Metal1 to Metal5. TopMetal1 belongs to the grid. The clock trunks
# are routed first and give way last, because where they gave way between the SRAMs the router
# narrowed them to single width.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks [$net getName]
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunks \
  -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
utl::report "route: $antennas antenna violations"

save_stage
