source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] sram_hold.tcl]
set_dont_use $dont_use

# SRAM INPUT DIODES
# The SRAM LEFs carry no antenna values, so the router cannot see a long net into an SRAM input.
# Each connected input pin gets a diode beside it, placed just outside the halo in front of the pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set halo [expr {round($macro_halo * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set diode [odb::dbInst_create $block $diode_master "[string map {. _ / _} [$inst getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_diode"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
check_placement
utl::report "SRAM inputs: $diodes diodes"

# LAYER ADJUSTMENTS
# Crowding Metal2 slows detailed routing most, so it keeps the widest reserve.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow, so detailed routing never starts on a
# congested route.
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
if {[info exists recover_power]} {
  repair_timing -recover_power $recover_power -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go on the global routes. Bridges for what is left come with detailed routing.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_units global_route max
report_units global_route min

save_stage
