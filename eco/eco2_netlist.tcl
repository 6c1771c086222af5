source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]
source [file join [file dirname [info script]] .. flow buffer_tree.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow sram_hold.tcl]
set_dont_use $dont_use

# The release is at 59% after routing, so the new cells may crowd up to 75% where their logic is.
set eco_placement_density 0.75

# CHANGE LIST
# One change a line, names as the synthesized netlist writes them: remove INST, net NET,
# add INST MASTER PIN=NET.., reconnect INST PIN NET, port PORT NET.
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

set changes [open $::env(CHANGES)]
set removals {}
set new_nets {}
set additions {}
set reconnections {}
set port_drivers {}
while {[gets $changes line] >= 0} {
  set fields [split [string trim $line] " "]
  switch [lindex $fields 0] {
    remove    { lappend removals [list [db_name [lindex $fields 1]] [lindex $fields 2]] }
    net       { lappend new_nets [db_name [lindex $fields 1]] }
    add       { lappend additions [lmap field [lrange $fields 1 end] {db_name $field}] }
    reconnect { lappend reconnections [lmap field [lrange $fields 1 end] {db_name $field}] }
    port      { lappend port_drivers [lmap field [lrange $fields 1 end] {db_name $field}] }
    ""        { }
    default   { error "eco2_netlist: unknown change '$line'" }
  }
}
close $changes

# A constant gets a tie cell of its own, which is placed like the other new cells.
set ties {}
proc eco_net {name} {
  if {$name ni {1'b0 1'b1}} {
    return [find_net $name]
  }
  set cell [expr {$name eq "1'b0" ? {sg13g2_tielo L_LO} : {sg13g2_tiehi L_HI}}]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $cell 0]] "eco2_tie_[llength $::ties]"]
  set net [odb::dbNet_create $::block "eco2_tie_[llength $::ties]_net"]
  [$tie findITerm [lindex $cell 1]] connect $net
  lappend ::ties $tie
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_netlist: net $name not found"
  }
  return $net
}

# BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

# SCAN CHAINS
# A scan input is traced back through buffers to the flop or port that feeds it.
proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_source {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc chain_map {} {
  set next [dict create]
  foreach inst [$::block getInsts] {
    if {[is_flop $inst]} {
      dict set next [scan_source $inst] [$inst getName]
    }
  }
  return $next
}

# Cells whose outputs drive nothing.
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master isFiller] ||
        [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

# REMOVED CELLS
# A removed flop leaves its chain, which closes behind it.
set dead_before [dict create]
foreach inst [dead_cells] {
  dict set dead_before [$inst getName] 1
}
# The flow took out many of the synthesis buffers, so a buffer of the old logic may be gone.
set scan_next [chain_map]
set removed_flops 0
set removed 0
set buffers_gone 0
foreach removal $removals {
  lassign $removal name kind
  set inst [$block findInst $name]
  if {$inst eq "NULL" && $kind eq "buffer"} {
    incr buffers_gone
    continue
  }
  if {$inst eq "NULL"} {
    error "eco2_netlist: cell $name not found"
  }
  incr removed
  if {[is_flop $inst] && [dict exists $scan_next $name]} {
    set successor [$block findInst [dict get $scan_next $name]]
    set feed [[$inst findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $feed
    incr removed_flops
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# ADDED CELLS
# New flops take their scan twin at once. Their clock pins go to a leaf later, once placed.
foreach name $new_nets {
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set added_flops {}
foreach addition $additions {
  set name [lindex $addition 0]
  set master_name [lindex $addition 1]
  set flop [dict exists $scan_twins $master_name]
  if {$flop} {
    set master_name [dict get $scan_twins $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco2_netlist: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection [lrange $addition 2 end] {
    lassign [split $connection =] pin net_name
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  if {$flop} {
    [$inst findITerm SCE] connect $scan_enable
    lappend added_flops $inst
  }
  lappend added $inst
}

# RECONNECTED PINS
foreach reconnection $reconnections {
  lassign $reconnection name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2_netlist: cell $name not found"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}
foreach port_driver $port_drivers {
  lassign $port_driver port_name net_name
  set bterm [$block findBTerm $port_name]
  touch [$bterm getNet]
  $bterm disconnect
  $bterm connect [find_net $net_name]
}

# DEAD CELLS
# Buffers and gates of the old logic that now drive nothing go, and so do empty nets. Cells that
# drove nothing in the release already (four unused tie cells) are left as they were.
set swept 0
set found 1
while {$found} {
  set found 0
  foreach inst [dead_cells] {
    if {[dict exists $dead_before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    utl::report "eco2_netlist: swept [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr swept
    set found 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::report "eco2_netlist: $removed cells removed ($buffers_gone buffers of the list were gone already), $swept dead cells swept, [llength $added] cells added, [llength $reconnections] pins reconnected"

# PLACEMENT OF NEW CELLS
# Each new cell goes to the middle of the cells it connects to, over a few passes so that cells
# fed only by other new cells follow them. Clock, reset and scan enable nets are left out.
proc wide_net {net} {
  return [expr {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40}]
}
proc placing_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] ni {CLK RESET_B SET_B SCD SCE}}]
}
set added [concat $added $ties]
set unplaced $added
# Six passes give every new cell a place, and eight more move each to the middle of all its
# neighbours, the new ones included.
for {set pass 0} {$pass < 14} {incr pass} {
  if {$pass == 6} {
    if {[llength $unplaced] > 0} {
      error "eco2_netlist: [llength $unplaced] new cells have no placed neighbour"
    }
    set unplaced $added
  }
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![placing_pin $iterm] || [wide_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [placing_pin $other] &&
            [$neighbour getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
  if {$pass < 6} {
    set unplaced $waiting
  }
}

# The global placer then spreads the new cells among the cells of the release, which are locked.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density $eco_placement_density -skip_io

# CLOCKS OF NEW FLOPS
# A new flop takes the leaf net of the nearest flop that shares its clock root and clock gate.
# Flops behind a new clock gate stay on that gate, which gets a leaf tree of its own below.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# The clock port at the top, through any clock gates on the way.
proc port_root {net} {
  set root [clock_root $net]
  while {$root ne "" && [$::block findBTerm $root] eq "NULL"} {
    set root [clock_root [[[$::block findInst $root] findITerm CLK] getNet]]
  }
  return $root
}
# A leaf takes a new flop or gate only below the fanout limit that sign-off holds clock buffers to.
set eco_leaf_fanout 8
proc leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
# The clock net of the nearest of these cells that has room for one more load.
proc nearest_leaf {inst others} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach other $others {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [leaf_loads [[$other findITerm CLK] getNet]] < $::eco_leaf_fanout} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set added_names [lmap inst $added {$inst getName}]
set added_gates {}
foreach inst $added {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend added_gates $inst
  }
}
set added_gate_names [lmap inst $added_gates {$inst getName}]
set clock_sinks [dict create]
set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] in $added_names} {
    continue
  }
  if {[is_flop $inst]} {
    dict lappend clock_sinks [clock_root [[$inst findITerm CLK] getNet]] $inst
  } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict lappend gate_sinks [port_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# A new gate drives its flops through one more level than a gate of the tree, whose flops hang
# on leaf buffers. So it hangs one level above the nearest gate of its clock, on the net that
# feeds that gate's leaf buffer, where that net has room. On the leaf itself its flops came
# 0.28 ns after the latest register of release 1.3, and the ECO stage then delayed every other
# leaf of the clock to meet them.
proc net_above {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}
foreach inst $added_gates {
  set root [port_root [[$inst findITerm CLK] getNet]]
  set others [expr {[dict exists $gate_sinks $root] ? [dict get $gate_sinks $root] : {}}]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other $others {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set leaf ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry best_distance best
    set above [net_above [[$best findITerm CLK] getNet]]
    if {$above ne "" && [leaf_loads $above] < $eco_leaf_fanout} {
      set leaf $above
      break
    }
  }
  if {$leaf eq "" && [dict exists $clock_sinks $root]} {
    lassign [nearest_leaf $inst [dict get $clock_sinks $root]] best best_distance
    if {$best ne ""} {
      set leaf [[$best findITerm CLK] getNet]
    }
  }
  if {$leaf eq ""} {
    error "eco2_netlist: no net of clock $root has room for the gate [$inst getName]"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  utl::report [format "eco2_netlist: gate %s on clock %s, net %s, %.1f um from %s" [$inst getName] $root \
    [$leaf getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}

foreach inst $added_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root in $added_gate_names} {
    continue
  }
  if {![dict exists $clock_sinks $root]} {
    error "eco2_netlist: no flop shares the clock $root of [$inst getName]"
  }
  lassign [nearest_leaf $inst [dict get $clock_sinks $root]] best best_distance
  if {$best eq ""} {
    error "eco2_netlist: no leaf of clock $root has room for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  utl::report [format "eco2_netlist: %s on clock %s, leaf %s, %.1f um from %s" [$inst getName] $root \
    [$leaf getName] [expr {$best_distance / double($dbu)}] [$best getName]]
}

# LEAF TREES OF NEW GATES
set leaf_buffer [lindex $clock_buffers 0]
foreach inst $added_gates {
  set net [[$inst findITerm GCLK] getNet]
  # The database escapes the brackets of the gate's name, and OpenROAD's parasitics reader in the
  # own checks stops at a backslash in a net name, so the buffers' names are plain.
  build_buffer_tree [$net getName] $leaf_buffer $eco_leaf_fanout \
    [string map {\\ {} . _ [ _ ] _} [$inst getName]]_eco2_leaf
}

# SCAN OF NEW FLOPS
# Each new flop goes into the chain of the nearest flop of its clock gate, right behind it, and a
# flop behind a new gate into the chain of the nearest flop of the same clock port.
set scan_next [chain_map]
set port_sinks [dict create]
dict for {root sinks} $clock_sinks {
  set port [expr {[$block findBTerm $root] ne "NULL" ? $root :
    [port_root [[[$block findInst $root] findITerm CLK] getNet]]}]
  dict lappend port_sinks $port {*}$sinks
}
foreach inst $added_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root in $added_gate_names} {
    set candidates [dict get $port_sinks [port_root [[$inst findITerm CLK] getNet]]]
  } else {
    set candidates [dict get $clock_sinks $root]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach other $candidates {
    if {![dict exists $scan_next [$other getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2_netlist: no chain for [$inst getName]"
  }
  set successor [$block findInst [dict get $scan_next [$best getName]]]
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
  [$successor findITerm SCD] disconnect
  [$successor findITerm SCD] connect [$output getNet]
  dict set scan_next [$best getName] [$inst getName]
  dict set scan_next [$inst getName] [$successor getName]
}

# CHAIN LENGTHS
# Traced from every scan input, in the form the scan shift test reads.
set scan_next [chain_map]
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  set count 0
  set name "scan_in\[$chain\]"
  while {[dict exists $scan_next $name]} {
    set name [dict get $scan_next $name]
    incr count
  }
  puts "scan_stitch: chain $chain has $count flops"
}

# LEGALIZATION
# Only the new cells move. Every cell of the released layout stays locked in place.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ROUTE
# Nets of new, moved and resized cells and every net that lost or changed a pin are routed
# again. The rest keep their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
utl::report "eco2_netlist: $rerouted nets routed again"

# TIMING REPAIR
# The new cones come with the sizes that synthesis chose, so they are repaired on the global
# routes as the release was at its global route stage, before any detailed wire is drawn.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Cells of the release are not touched here, so this repair sizes and buffers the new logic only.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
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
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_units eco2_netlist max

set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks [$net getName]
  }
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -first_nets $trunks \
  -output_drc $::env(OUT_DIR)/eco2_route_drc.rpt -verbose 1
utl::report "eco2_netlist: [detailed_route_num_drvs] router markers"

save_stage
