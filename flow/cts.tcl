source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# CLOCK TREES
# Leaves hold at most eight sinks, the library's fanout limit, which binds clock nets too. The
# tree is built without regard to the data paths: timed, it clocks the SRAMs about 1 ns ahead of
# their capture flops to spare hold buffers at their inputs, and each 512-deep macro must share
# its clock with its capture flops within 0.15 ns.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -apply_ndr none -no_timing

# TREE BALANCE
# The two clocks are timed as one synchronous pair, so the small axi_clk tree is delayed at its
# root until its registers' mean late arrival meets that of core_clk.
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [[$block findBTerm axi_clk] getNet]
# The delay buffers stand straight above the port, input pin over the pin, so that the trunk
# leaves the port upright on Metal4 and the router has no need to taper it along the die edge.
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set input_box [[[[ord::get_db] findMaster $balance_buffer] findMTerm A] getBBox]
set delay_location [list [expr {(([$pin_box xMin] + [$pin_box xMax]) - ([$input_box xMin] + [$input_box xMax])) / 2.0 / $dbu}] \
  [expr {[$pin_box yMax] / double($dbu) + 20.0}]]
set core_mean [mean_arrival core_clk]
set gap [expr {$core_mean - [mean_arrival axi_clk]}]
utl::report [format "Mean arrivals: core_clk %.3f ns, axi_clk %.3f ns earlier" $core_mean $gap]
set stages 0
while {$gap > $balance_step / 2.0 && $stages < 20} {
  insert_buffer -net [$root_net getName] -buffer_cell $balance_buffer -location $delay_location \
    -buffer_name axi_clk_delay_$stages -net_name axi_clk_delay_${stages}_net
  estimate_parasitics -placement
  set gap [expr {$core_mean - [mean_arrival axi_clk]}]
  incr stages
}
utl::report [format "axi_clk delayed by %d buffers, mean arrivals %.3f ns apart" $stages $gap]

# SRAM LEAVES
# Each 512-deep SRAM reads into flops at its pins with under half a nanosecond to spare, so its
# read clock and its capture flops' clocks must lie within 0.15 ns of each other and share as much
# of the tree as they can. Each such macro gets a sub-tree of its own. One buffer beside the macro
# drives the macro's clock pin and a local driver of the capture flops: a copy of their clock gate
# with the same enable, or a plain buffer for flops without a gate. The root starts where the tree
# fed the flops' gate and moves up while that brings them nearer their old latency, and buffers in
# front of the macro's pin then bring it to the middle of its flops.
source [file join [file dirname [info script]] buffer_tree.tcl]

proc pin_named {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}
proc capture_flops {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      set found [concat $found [capture_flops [get_nets -of_objects [pin_named $cell X]]]]
    } elseif {[string match sg13g2_inv_* $master]} {
      set found [concat $found [capture_flops [get_nets -of_objects [pin_named $cell Y]]]]
    } elseif {[get_property $pin lib_pin_name] eq "D" && [llength [pin_named $cell CLK]]} {
      lappend found [pin_named $cell CLK]
    }
  }
  return $found
}
proc read_port {cell} {
  return [expr {[string match *_1P_* [get_property $cell ref_name]] ? "A" : "B"}]
}
proc capture_clock_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[string match [read_port $cell]_DOUT* [get_property $pin lib_pin_name]]} {
      set pins [concat $pins [capture_flops [get_nets -of_objects $pin]]]
    }
  }
  return $pins
}
proc mean_of {pins} {
  set values [lmap pin $pins {clock_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The input net of the buffer that drives a net, or nothing at the top of the tree.
proc upstream {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}
proc center {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc new_cell {master name location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}
proc load_count {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
}
# A net at the same level of the tree with a load to spare, since each clock net keeps to the
# library's fanout limit.
proc with_spare_fanout {net} {
  if {[load_count $net] < $::clock_cluster_size || [set up [upstream $net]] eq ""} {
    return $net
  }
  set best $net
  foreach iterm [$up getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[load_count [$output getNet]] < [load_count $best]} {
      set best [$output getNet]
    }
  }
  return $best
}
# Where every net at that level is full, a joint buffer takes the root off the net together with
# another load, preferably another SRAM's root, which the balance below evens out.
set joints 0
proc attach_root {root net} {
  set net [with_spare_fanout $net]
  if {[load_count $net] < $::clock_cluster_size} {
    [$root findITerm A] connect $net
    return
  }
  set other ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($other eq "" || [string match *_clock_root [[$iterm getInst] getName]])} {
      set other $iterm
    }
  }
  set joint [new_cell $::sram_root_buffer clock_joint_$::joints [[$other getInst] getLocation]]
  set joint_net [new_clock_net clock_joint_${::joints}_net]
  incr ::joints
  [$joint findITerm A] connect $net
  [$joint findITerm X] connect $joint_net
  $other disconnect
  $other connect $joint_net
  [$root findITerm A] connect $joint_net
}
# Buffers and gates of the old tree that are left with no loads go, and so do their drivers.
proc remove_idle {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
        $master ne "sg13g2_slgcp_1"} {
      return
    }
    set next [[$driver findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set name [string map {. _} [get_full_name $cell]]
  set port [read_port $cell]
  set macro_pin [sta::sta_to_db_pin [pin_named $cell ${port}_CLK]]
  set target [mean_of [capture_clock_pins $cell]]
  set flop_pins [lmap pin [capture_clock_pins $cell] {sta::sta_to_db_pin $pin}]

  # Capture flops behind a copy of their clock gate, or behind a plain buffer. The root starts on
  # the net that feeds the first such gate, or the flops' leaf buffer, as the tree built it.
  set gates {}
  set feed ""
  foreach iterm $flop_pins {
    set source [$iterm getNet]
    while {[set driver [net_driver $source]] ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
      if {$feed eq ""} {
        set feed [[[$driver getInst] findITerm A] getNet]
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    set gate ""
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate [$driver getInst]
    }
    dict lappend gates $gate $iterm
  }
  foreach gate [dict keys $gates] {
    if {$gate ne ""} {
      set feed [[$gate findITerm CLK] getNet]
      break
    }
  }
  set old_nets [list [$macro_pin getNet]]
  set root [new_cell $sram_root_buffer ${name}_clock_root [center [list $macro_pin {*}$flop_pins]]]
  set root_net [new_clock_net ${name}_clock]
  attach_root $root $feed
  [$root findITerm X] connect $root_net
  $macro_pin disconnect
  $macro_pin connect $root_net

  set index 0
  dict for {gate iterms} $gates {
    set leaf_net [new_clock_net ${name}_capture_${index}_clock]
    if {$gate eq ""} {
      set local [new_cell $sram_root_buffer ${name}_capture_$index [center $iterms]]
      [$local findITerm A] connect $root_net
      [$local findITerm X] connect $leaf_net
    } else {
      set local [new_cell sg13g2_slgcp_1 "[$gate getName]_${name}" [center $iterms]]
      foreach pin {GATE SCE} {
        [$local findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$local findITerm CLK] connect $root_net
      [$local findITerm GCLK] connect $leaf_net
    }
    foreach iterm $iterms {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    build_buffer_tree [$leaf_net getName] $sram_leaf_buffer $clock_cluster_size ${name}_capture_${index}_tree

    # The gate copy is the library's only clock gate, too weak for the wires to its tree, so a
    # buffer beside it drives them.
    if {$gate ne "" && [load_count $leaf_net] > 1} {
      lassign [$local getLocation] x y
      insert_buffer -net [$leaf_net getName] -buffer_cell $sram_root_buffer \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name ${name}_capture_${index}_drive -net_name ${name}_capture_${index}_drive_net
    }
    incr index
  }
  foreach net [lsort -unique $old_nets] {
    remove_idle $net
  }

  # The root moves up the tree while that brings the flops nearer their old latency.
  estimate_parasitics -placement
  set pins [capture_clock_pins $cell]
  set error [expr {abs([mean_of $pins] - $target)}]
  while {[upstream $feed] ne ""} {
    set previous [[$root findITerm A] getNet]
    set feed [upstream $feed]
    [$root findITerm A] disconnect
    attach_root $root $feed
    estimate_parasitics -placement
    set moved [expr {abs([mean_of $pins] - $target)}]
    if {$moved >= $error} {
      set upper [[$root findITerm A] getNet]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $previous
      remove_idle $upper
      estimate_parasitics -placement
      break
    }
    set error $moved
    remove_idle $previous
  }
  utl::report [format "%s: sub-tree fed from %s (%d loads), flops at %.3f ns, before %.3f ns" \
    $name [[[$root findITerm A] getNet] getName] [load_count [[$root findITerm A] getNet]] [mean_of $pins] $target]
}

# SRAM BALANCE
estimate_parasitics -placement
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set port [read_port $cell]
  set arrivals [lsort -real [lmap pin [capture_clock_pins $cell] {clock_arrival $pin}]]
  set buffers 0
  set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
  while {[clock_arrival [pin_named $cell ${port}_CLK]] < $middle - $sram_clock_step / 2.0 && $buffers < 10} {
    set name [string map {. _} [get_full_name $cell]]_clock_delay_$buffers
    set pin_box [[sta::sta_to_db_pin [pin_named $cell ${port}_CLK]] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [pin_named $cell ${port}_CLK] \
      -location $location -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr buffers
  }
  utl::report [format "%s: %d buffers, clock %.3f ns, capture flops %.3f to %.3f ns" \
    [get_full_name $cell] $buffers [clock_arrival [pin_named $cell ${port}_CLK]] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

# TRUNKS
# Every net from a clock pin down to the inputs of the last buffer level is a trunk: double
# width and spacing, on Metal4 and Metal5 (the clock layers of the layer script).
assign_clock_trunk_rule
set_routing_auto_taper -all_clocks -disable

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers once the tree stands, so the
# constraints are read again and the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] sram_hold.tcl]
estimate_parasitics -placement
cts::measure -by_clock

# TIMING REPAIR
# The last steps of setup repair would move registers between leaves, which the macro and
# capture flop leaves cannot take.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
puts "clocks: [cts::measure -by_clock]"
report_units cts max
report_units cts min

save_stage
