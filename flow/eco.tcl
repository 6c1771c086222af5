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

# SRAM LEAVES ON EXTRACTED WIRES
# The tree step balanced each 512-deep SRAM against its capture flops on estimated wires, and
# routing moved them up to 0.17 ns apart. Where the read clock lies more than half a buffer step
# from the middle of its flops, one buffer goes in front of the macro's clock pin (macro early)
# or in front of the root of its capture branch (macro late).
source [file join [file dirname [info script]] sram_clock.tcl]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set clock_pin [pin_named $cell [read_port $cell]_CLK]
  set arrivals [lsort -real [lmap pin [capture_clock_pins $cell] {clock_arrival $pin}]]
  set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
  set offset [expr {[clock_arrival $clock_pin] - $middle}]
  set name [string map {. _} [get_full_name $cell]]
  set load ""
  if {$offset < -$sram_clock_step / 2.0} {
    set load $clock_pin
    set buffer ${name}_clock_delay_eco
  } elseif {$offset > $sram_clock_step / 2.0 && [$block findInst ${name}_capture_root] ne "NULL"} {
    set load [get_pins ${name}_capture_root/A]
    set buffer ${name}_capture_delay_eco
  }
  if {$load ne ""} {
    set pin_box [[sta::sta_to_db_pin $load] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  utl::report [format "%s: clock %+.3f ns from the middle of its capture flops%s" [get_full_name $cell] \
    $offset [expr {$load eq "" ? "" : ", $buffer added"}]]
}
# UNBUFFERED GATES
# The tree builder leaves a clock gate without a buffer where its flops fit in one leaf. The gate
# cell alone gave its eight flops a clock edge of 152 ps at the typical corner, past the 150 ps
# that sign-off allows, so each such gate gets a leaf buffer amid its flops. It goes in here, on
# the routed layout, because a buffer added in the tree step moved every later stage's result.
set leaf_buffer [lindex $clock_buffers 0]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || [lsearch -glob $masters sg13g2_buf_*] >= 0} {
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
  set name [string map {. _} [$inst getName]]_leaf
  insert_buffer -net [$net getName] -buffer_cell $leaf_buffer -location $location \
    -buffer_name $name -net_name ${name}_net
  utl::report "[$inst getName]: [llength $loads] flops behind a leaf buffer"
}

assign_clock_trunk_rule

# Slew on the extracted wires comes first, because earlier stages judged it on estimates and a
# 570 um net behind a buf_1 reached 1.005 ns at the slow corner.
repair_design -slew_margin $eco_slew_margin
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

# ROUTE
set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks [$net getName]
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunks \
  -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1

# TRUNK PIN ACCESS
source [file join [file dirname [info script]] trunk_access.tcl]
repair_trunk_access 3 $::env(OUT_DIR)/trunk_access_drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
set antennas [check_antennas]
utl::report "eco: $antennas antenna violations"
report_scenes repaired

save_stage
