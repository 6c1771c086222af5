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
source [file join [file dirname [info script]] sram_clock.tcl]

# EARLY LEAVES
# Only where the flow's extra settings ask for it (release 1.3, flow/settings_lp.tcl). With most
# registers behind clock gates, the tree builder balances the deep gated branches against the
# free-running leaves near the root only coarsely, and on extracted wires those leaves clocked
# their flops up to 0.66 ns ahead of the latest gated flops. A leaf whose latest flop lies more
# than the window ahead of the clock's latest register gets buffers amid its flops, one for each
# step of the gap. The read clocks of the 512-deep SRAMs and their capture flops keep their own
# balance (below), so no leaf above them is delayed, and early SRAM clock pins of other ports get
# their buffers alone.
if {[info exists clock_leaf_window]} {
  set_mode func_slow
  # A net and the nets above it through single buffers, up to the first that branches.
  proc chain_nets {net} {
    set nets [list [$net getName]]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return $nets
      }
      set net [[$driver findITerm A] getNet]
      lappend nets [$net getName]
      if {[llength [$net getITerms]] > 2} {
        return $nets
      }
    }
  }
  set sram_leaves {}
  set read_clocks {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
    lappend read_clocks [get_full_name [pin_named $cell [read_port $cell]_CLK]]
    foreach pin [concat [pin_named $cell [read_port $cell]_CLK] [capture_clock_pins $cell]] {
      lappend sram_leaves {*}[chain_nets [[sta::sta_to_db_pin $pin] getNet]]
    }
  }
  set latest 0.0
  set leaves [dict create]
  set macro_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [clock_arrival $pin]
    set latest [expr {max($latest, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_pins $pin $arrival
    } elseif {![dict exists $leaves [$net getName]] || [dict get $leaves [$net getName]] < $arrival} {
      dict set leaves [$net getName] $arrival
    }
  }
  set added 0
  dict for {name last} $leaves {
    set gap [expr {$latest - $clock_leaf_window - $last}]
    if {$gap <= 0.0 || $name in $sram_leaves} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    set count [expr {min($clock_leaf_most, int(ceil($gap / $clock_leaf_step)))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [string map {\\ {} . _ [ _ ] _} $name]_late_$index
      insert_buffer -net $name -buffer_cell $clock_leaf_buffer -location $location \
        -buffer_name $buffer -net_name ${buffer}_net
      incr added
    }
  }
  # Early SRAM clock pins other than a 512-deep macro's read clock get their buffers alone.
  foreach {pin arrival} $macro_pins {
    set gap [expr {$latest - $clock_leaf_window - $arrival}]
    if {$gap <= 0.0 || [get_full_name $pin] in $read_clocks} {
      continue
    }
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    set count [expr {min($clock_leaf_most, int(ceil($gap / $sram_clock_step)))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [string map {. _ / _} [get_full_name $pin]]_late_$index
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin -location $location \
        -buffer_name $buffer -net_name ${buffer}_net
      incr added
    }
  }
  utl::report [format "early leaves: %d buffers, latest register %.3f ns, window %.3f ns" $added $latest $clock_leaf_window]
}

# SRAM LEAVES ON EXTRACTED WIRES
# The tree step balanced each 512-deep SRAM against its capture flops on estimated wires, and
# routing moved them up to 0.18 ns apart. Where the read clock lies more than sram_clock_turn
# (half a buffer step unless a release sets more) from the middle of its flops, one buffer goes in
# front of the macro's clock pin (macro early) or in front of the root of its capture branch
# (macro late). Gated capture flops (the reorder banks') have no branch of their own, so a late
# macro's flops get one buffer on each leaf net that clocks them, in front of those flops alone.
proc delay_capture_leaves {cell name} {
  global sram_clock_buffer dbu
  set leaves [dict create]
  foreach pin [capture_clock_pins $cell] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set index 0
  dict for {net pins} $leaves {
    set xs [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    set buffer ${name}_capture_delay_eco_$index
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    incr index
  }
  return $index
}
unset -nocomplain buffer
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set clock_pin [pin_named $cell [read_port $cell]_CLK]
  set arrivals [lsort -real [lmap pin [capture_clock_pins $cell] {clock_arrival $pin}]]
  set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
  set offset [expr {[clock_arrival $clock_pin] - $middle}]
  set name [string map {. _} [get_full_name $cell]]
  set load ""
  if {$offset < -$sram_clock_turn} {
    set load $clock_pin
    set buffer ${name}_clock_delay_eco
  } elseif {$offset > $sram_clock_turn && [$block findInst ${name}_capture_root] ne "NULL"} {
    set load [get_pins ${name}_capture_root/A]
    set buffer ${name}_capture_delay_eco
  } elseif {$offset > $sram_clock_turn} {
    set buffer "[delay_capture_leaves $cell $name] capture leaf buffers"
  }
  if {$load ne ""} {
    set pin_box [[sta::sta_to_db_pin $load] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  utl::report [format "%s: clock %+.3f ns from the middle of its capture flops%s" [get_full_name $cell] \
    $offset [expr {$load eq "" && ![info exists buffer] ? "" : ", $buffer added"}]]
  unset -nocomplain buffer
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
  # Brackets and their escapes stay out of the new names, since the sign-off extraction writes
  # them as escaped underscores that its own SPEF reader refuses.
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]_leaf
  insert_buffer -net [$net getName] -buffer_cell $leaf_buffer -location $location \
    -buffer_name $name -net_name ${name}_net
  utl::report "[$inst getName]: [llength $loads] flops behind a leaf buffer"
}

assign_clock_trunk_rule

# Slew on the extracted wires comes first, because earlier stages judged it on estimates and a
# 570 um net behind a buf_1 reached 1.005 ns at the slow corner.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -few_cells

# POWER RECOVERY
# Only where a release's settings ask for it (release 1.4, flow/settings_release14.tcl), here
# and after the setup repair of every earlier stage. The slack that the repair left beyond the
# stage's margin goes back to power, ahead of the hold repair, which then sees the final sizes.
if {[info exists recover_power]} {
  repair_timing -recover_power $recover_power -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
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
repair_trunk_access [expr {[info exists trunk_access_rounds] ? $trunk_access_rounds : 3}] $::env(OUT_DIR)/trunk_access_drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
set antennas [check_antennas]
utl::report "eco: $antennas antenna violations"
report_scenes repaired

save_stage
