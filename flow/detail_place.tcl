source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] buffer_tree.tcl]
source [file join [file dirname [info script]] report.tcl]

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# BUFFER TREES
# The scan enable and the reset nets reach nearly every flop. Each gets a tree of compact
# clusters, so that its depth and wire follow the die and not the order of the netlist.
set tree_nets [list [[$block findBTerm scan_en] getNet]]
foreach net [$block getNets] {
  set resets 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > $tree_fanout && ![string match sg13g2_tie* $driver]} {
    lappend tree_nets $net
  }
}
set index 0
foreach net $tree_nets {
  build_buffer_tree [$net getName] $tree_buffer $tree_fanout tree$index
  incr index
}

# PORT BUFFERS
# Every switching port meets a buffer of its own. The scan outputs have theirs from stitching, so
# their nets are held out of buffer_ports, which skips clock inputs and constant outputs by itself.
set scan_out_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend scan_out_nets [$bterm getNet]
    set_dont_touch [sta::db_net_to_sta [$bterm getNet]]
  }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach net $scan_out_nets {
  unset_dont_touch [sta::db_net_to_sta $net]
}

# An input that buffer_ports passed over (one under case analysis, say) gets its buffer here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
      [$bterm getName] in $clock_pins} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare || [llength [$net getITerms]] > 1} {
    set label [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name ${label}_port_buffer -net_name ${label}_port
    utl::report "Port [$bterm getName] buffered by hand"
  }
}

# REPAIR
# The stitched chains are new long nets too, so the design is buffered for slew, capacitance
# and fanout before it is legalized.
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The channel blockages only steer global placement: the legalizer would take them as hard and
# empty the channels.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# TIMING REPAIR
# Setup at the slow corner with ideal clocks, so the placed figures are those of a real flow.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
if {[info exists recover_power]} {
  repair_timing -recover_power $recover_power -setup_margin $place_setup_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_units detail_place

save_stage
