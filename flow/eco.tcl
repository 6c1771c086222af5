source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $dont_use

# TIMING ON THE ROUTED WIRES
report_scenes eco

# REPAIR
# Only new and resized cells may move, and only their nets are routed again. Fill comes out first
# to give them room.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -few_cells
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::report "eco: [llength $touched] nets routed again"

# ROUTE AND FILL
set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks [$net getName]
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunks \
  -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
set antennas [check_antennas]
utl::report "eco: $antennas antenna violations"
report_scenes repaired

save_stage
