# SIGNAL AND CLOCK LAYERS
# Metal1 holds the cell pins and rails, so global routing starts on Metal2. TopMetal1 belongs to
# the grid and TopMetal2 to the chip. Clock nets that feed only tree buffers stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# CLOCK TRUNK RULE
# Call after the clock tree is built. Every clock net whose loads are all buffers or inverters of
# the tree, from the root pin to the last buffer level, gets double width and spacing, and is held
# to Metal4 and Metal5 (the clock range above covers only part of these nets in detailed routing).
proc assign_clock_trunk_rule {{rule clock_trunk}} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule \
      -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
      -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
  }

  # Clock nets are found from the clock ports through buffers, inverters and clock gates, so that
  # buffers put in by hand count too.
  set clock_nets {}
  set pending [lmap port {clk axi_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $clock_nets} continue
    lappend clock_nets $net
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          [string match sg13g2_slgcp_* $master])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  set trunks 0
  foreach net $clock_nets {
    set loads 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        incr other
      }
    }
    if {$loads == 0 || $other > 0} continue
    assign_ndr -ndr $rule -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [sta::db_net_to_sta $net]
    incr trunks
  }
  utl::report "Clock trunk rule $rule on $trunks nets"
  return $trunks
}
