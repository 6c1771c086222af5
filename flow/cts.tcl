source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

source [file join [file dirname [info script]] sram_clock.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
# The input net of the buffer that drives a net, or nothing at the top of the tree.
proc upstream {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}
# The net one level up from a net of the tree, or another net of that level with a load to spare,
# or the net itself where there is none.
proc level_above {net} {
  set up [upstream $net]
  if {$up eq ""} {
    return $net
  }
  if {[load_count $up] < $::clock_cluster_size} {
    return $up
  }
  set top [upstream $up]
  if {$top ne ""} {
    foreach iterm [$top getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" &&
          [load_count [$output getNet]] < $::clock_cluster_size} {
        return [$output getNet]
      }
    }
  }
  return $net
}
# Buffers of the tree that are left with no loads go, and so do their drivers.
proc remove_idle {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# SRAM CAPTURE GATES
# Each 512-deep SRAM reads into flops at its pins with under half a nanosecond to spare, so its
# read clock and its capture flops' clocks must lie within 0.15 ns of each other. The four reorder
# banks share one capture gate, whose branch would spread their flops across the die, so each
# macro's gated capture flops get a copy of their gate beside them and a compact branch of their
# own from the tree builder. After the tree, buffers in front of each SRAM's clock pin bring it to
# the middle of its flops.
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set name [string map {. _} [get_full_name $cell]]
  set groups {}
  foreach pin [capture_clock_pins $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict lappend groups [$driver getInst] $iterm
    }
  }
  dict for {gate iterms} $groups {
    set copy [new_cell sg13g2_slgcp_1 "[$gate getName]_${name}" [center $iterms]]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_clock_net ${name}_capture_clock]
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    utl::report "[get_full_name $cell]: [llength $iterms] capture flops behind a copy of [$gate getName]"
  }
}

# CLOCK TREES
# Leaves hold at most eight sinks, the library's fanout limit, which binds clock nets too. The
# tree is built without regard to the data paths: timed, it clocks the SRAMs about 1 ns ahead of
# their capture flops to spare hold buffers at their inputs, and each 512-deep macro must share
# its clock with its capture flops within 0.15 ns.
# A release may bound the wire between tree buffers, where the tree's upper levels came out as
# long nets whose routed slew passed the clock limit.
set buffer_distance [expr {[info exists clock_buffer_distance] ? [list -distance_between_buffers $clock_buffer_distance] : {}}]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -apply_ndr none -no_timing {*}$buffer_distance

# PORT BUFFERS
# Each clock port feeds one buffer that stands straight above it, input pin over the pin, on a
# fixed site and row, so that the trunk leaves the port upright on Metal4. Left to the tree
# builder, the core clock's root stood 100 um along the edge from its pin, and the router ran the
# port net along the die edge at single width.
proc port_buffer_location {port master} {
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set input_box [[[[ord::get_db] findMaster $master] findMTerm A] getBBox]
  return [list [expr {(([$pin_box xMin] + [$pin_box xMax]) - ([$input_box xMin] + [$input_box xMax])) / 2.0 / $::dbu}] \
    [expr {[$pin_box yMax] / double($::dbu) + 20.0}]]
}
proc fix_port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set input_box [[[$buffer getMaster] findMTerm A] getBBox]
  set site [[lindex [$::block getRows] 0] getSite]
  set core [$::block getCoreArea]
  set column [expr {round((([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$input_box xMin] + [$input_box xMax]) / 2.0 -
    [$core xMin]) / [$site getWidth])}]
  set x [expr {[$core xMin] + $column * [$site getWidth]}]
  set floor [expr {[$pin_box yMax] + round(20.0 * $::dbu)}]
  foreach row [$::block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $floor && (![info exists port_row] || $y < [lindex [$port_row getOrigin] 1])} {
      set port_row $row
    }
  }
  $buffer setOrient [$port_row getOrient]
  $buffer setLocation $x [lindex [$port_row getOrigin] 1]
  $buffer setPlacementStatus FIRM
}

insert_buffer -net clk -buffer_cell $clock_root_buffer -location [port_buffer_location clk $clock_root_buffer] \
  -buffer_name clk_port_buffer -net_name clk_port_net
fix_port_buffer clk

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
set delay_location [port_buffer_location axi_clk $balance_buffer]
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
fix_port_buffer axi_clk

# The delay buffers stand one row apart, upward from the port buffer, each shifted west so that
# its input lies over the output of the buffer that drives it. Every link of the chain is then
# one upright Metal4 piece. Legalized side by side in one row, the chain left no free Metal4
# column over some of its pins, and the router reached them sideways on Metal3.
proc stack_delay_chain {port} {
  set site [[lindex [$::block getRows] 0] getSite]
  set buffer [[lindex [[[$::block findBTerm $port] getNet] getITerms] 0] getInst]
  set master [$buffer getMaster]
  set input_box [[$master findMTerm A] getBBox]
  set output_box [[$master findMTerm X] getBBox]
  set shift [expr {int(floor(([$output_box xMax] - ([$input_box xMin] + [$input_box xMax]) / 2.0) /
    [$site getWidth])) * [$site getWidth]}]
  set placed 0
  while 1 {
    set next ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match ${port}_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lassign [$buffer getLocation] x y
    set x [expr {$x + $shift}]
    set y [expr {$y + [$site getHeight]}]
    set row ""
    foreach candidate [$::block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x + [$master getWidth] <= [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      utl::error FLW 31 "no row above [$buffer getName] for the next delay buffer"
    }
    $next setOrient [$row getOrient]
    $next setLocation $x $y
    $next setPlacementStatus FIRM
    set buffer $next
    incr placed
  }
  utl::report "$port: $placed delay buffers stacked above the port buffer"
}
stack_delay_chain axi_clk
estimate_parasitics -placement
utl::report [format "axi_clk delay chain stacked, mean arrivals %.3f ns apart" \
  [expr {[mean_arrival core_clk] - [mean_arrival axi_clk]}]]

# SRAM CAPTURE LEAVES
# The retransmit stores' capture flops have no gate, and the tree spreads them over several
# leaves. They move to a branch of their own: a root buffer amid them and leaf buffers of eight
# flops each. The root hangs one level above the net that fed most of their old leaves, on a net
# of that level with a load to spare, so the flops keep their depth in the tree.
source [file join [file dirname [info script]] buffer_tree.tcl]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*P_512x*"] {
  set flops [lmap pin [capture_clock_pins $cell] {sta::sta_to_db_pin $pin}]
  set source [[lindex $flops 0] getNet]
  while {[upstream $source] ne ""} {
    set source [upstream $source]
  }
  if {[llength [$source getBTerms]] == 0} {
    continue
  }
  set name [string map {. _} [get_full_name $cell]]
  set parents {}
  foreach iterm $flops {
    dict incr parents [upstream [$iterm getNet]]
  }
  set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  # A parent that fed only these flops' leaves goes with them, so the names of the nets above it
  # are kept, and the root then hangs on the first of them that is left.
  set parent_names {}
  for {set net $parent} {$net ne ""} {set net [upstream $net]} {
    lappend parent_names [$net getName]
  }
  set root [new_cell $sram_capture_buffer ${name}_capture_root [center $flops]]
  set leaf_net [new_clock_net ${name}_capture_clock]
  [$root findITerm X] connect $leaf_net
  set old_nets {}
  foreach iterm $flops {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  build_buffer_tree [$leaf_net getName] $sram_capture_buffer $clock_cluster_size ${name}_capture_tree
  foreach net [lsort -unique $old_nets] {
    remove_idle $net
  }
  set block [ord::get_db_block]
  if {[$block findNet [lindex $parent_names 0]] ne "NULL"} {
    set feed [level_above $parent]
  } else {
    foreach net_name [lrange $parent_names 1 end] {
      set feed [$block findNet $net_name]
      if {$feed ne "NULL"} {
        break
      }
    }
  }
  [$root findITerm A] connect $feed
  utl::report "[get_full_name $cell]: [llength $flops] capture flops on a branch fed from [$feed getName] ([load_count $feed] loads)"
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

  # A macro clock later than its flops delays their branch instead, where a release asks for it,
  # so that the repairs of the later stages see the change and not only the ECO stage's.
  set name [string map {. _} [get_full_name $cell]]
  set root [$block findInst ${name}_capture_root]
  set branch 0
  while {[info exists sram_capture_balance] && $sram_capture_balance && $root ne "NULL" &&
         [clock_arrival [pin_named $cell ${port}_CLK]] > $middle + $sram_clock_step / 2.0 && $branch < 4} {
    set buffer ${name}_capture_delay_$branch
    set pin_box [[$root findITerm A] getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins ${name}_capture_root/A] \
      -location $location -buffer_name $buffer -net_name ${buffer}_net
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap pin [capture_clock_pins $cell] {clock_arrival $pin}]]
    set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
    incr branch
  }
  utl::report [format "%s: %d buffers, %d on the capture branch, clock %.3f ns, capture flops %.3f to %.3f ns" \
    [get_full_name $cell] $buffers $branch [clock_arrival [pin_named $cell ${port}_CLK]] \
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
if {[info exists recover_power]} {
  repair_timing -recover_power $recover_power -setup_margin $cts_setup_margin
}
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
