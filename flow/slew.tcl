source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set_dont_use $dont_use

# SLEW ON THE ROUTED ECO
# Only where a release's settings ask for it (release 1.4, flow/settings_release14.tcl). The ECO
# stage repairs slew on the wires of the previous routing, and its own rerouting can lengthen a
# net behind a weak driver afterwards. Release 1.4 had a 790 um net behind a hold delay cell at
# 0.65 ns before the ECO and 1.45 ns after it. Each data net over the limit on the extracted ECO
# wires gets a buffer beside its driver that takes over every load, so the driver keeps its hold
# delay and the long wire gets a strong driver. Clock nets keep the tree's own repair.
report_scenes slew
set_mode func_slow
sta::redirect_string_begin
report_check_types -max_slew -violators
set violations [sta::redirect_string_end]

set nets {}
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
    lappend nets $net
    utl::report "slew: $pin at $slew ns, limit $limit ns, on [$net getName]"
  }
}

set added 0
if {[info exists slew_repair_buffer] && [llength $nets] > 0} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  set buffers {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1 "slew: [$net getName] has no driving cell"
    }
    set location [list [expr {[lindex [$driver getAvgXY] 1] / double($dbu)}] \
      [expr {[lindex [$driver getAvgXY] 2] / double($dbu)}]]
    set name [string map {\\ {} . _ [ _ ] _} [$net getName]]_slew
    insert_buffer -net [$net getName] -buffer_cell $slew_repair_buffer -location $location \
      -buffer_name $name -net_name ${name}_net
    # The new buffer's name gets a number appended.
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[string match ${name}* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      utl::error FLW 2 "slew: no buffer $name on [$net getName]"
    }
    lappend buffers $buffer
    lappend touched $net [[$buffer findITerm X] getNet]
    incr added
  }

  # Only the new buffers may move.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach buffer $buffers {
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # ROUTE
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::env(OUT_DIR)/slew_drc.rpt -verbose 1

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement
  set antennas [check_antennas]
  utl::report "slew: $antennas antenna violations"
}
utl::report "slew: [llength $nets] data nets over the limit, $added buffers added"

save_stage
