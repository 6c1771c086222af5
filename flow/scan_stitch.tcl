source [file join [file dirname [info script]] setup.tcl]

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Snake through a group of flops: north along the western half, south along the eastern half,
# so a chain starts and ends near the south edge where its ports are.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A flop whose data comes from a reset port, through buffers only, is a synchronizer's first
# stage.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n axi_rst_n}}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# FLOPS BY CLOCK
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk     { lappend core_flops $entry }
    axi_clk { lappend axi_flops $entry }
    default { error "scan_stitch: [$inst getName] has no clock from a port" }
  }
}

# CHAINS
# Core flops are cut into equal groups by x, one chain each; the AXI flops form the last chain.
set core_count [llength $core_flops]
set by_x [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $core_count / $scan_chains_core}]
  set last [expr {($chain + 1) * $core_count / $scan_chains_core - 1}]
  lappend chains [chain_order [lrange $by_x $first $last]]
}
lappend chains [chain_order $axi_flops]

# STITCH
set scan_out_master [[ord::get_db] findMaster $scan_out_buffer]
set chain 0
foreach flops $chains {
  # A chain must not end on a synchronizer's first stage, so such a flop swaps with its
  # neighbour.
  set count [llength $flops]
  if {[first_stage [lindex $flops end]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $flops 0] findITerm SCD] connect $scan_in
  for {set i 1} {$i < $count} {incr i} {
    set previous [[lindex $flops [expr {$i - 1}]] findITerm Q]
    if {[$previous getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$i"]
      $previous connect $net
    }
    [[lindex $flops $i] findITerm SCD] connect [$previous getNet]
  }

  # The scan output port leaves its tie-off for a buffer of its own behind the last flop. The
  # flop's output may also be a functional port or feed logic, which must not share the port's net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set last [[lindex $flops end] findITerm Q]
  if {[$last getNet] eq "NULL"} {
    $last connect [odb::dbNet_create $block "scan_chain${chain}_out"]
  }
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect [$last getNet]
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out${chain}_port"]
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  puts "scan_stitch: chain $chain has $count flops"
  incr chain
}

global_connect
save_stage
