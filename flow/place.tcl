source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# CHANNELS
# Where two macros of a column face each other, the channel between their halos gets a partial
# blockage: the capture flops sit there, and the pins of both macros need room to escape.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# HALOS
# The rows are cut around the macros already; blockages keep global placement out as well.
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] - $halo, [$core xMin]) / double($dbu)}] \
    [expr {max([$box yMin] - $halo, [$core yMin]) / double($dbu)}] \
    [expr {min([$box xMax] + $halo, [$core xMax]) / double($dbu)}] \
    [expr {min([$box yMax] + $halo, [$core yMax]) / double($dbu)}]]
}

foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    set gap [expr {[$b yMin] - [$a yMax]}]
    set left [expr {max([$a xMin], [$b xMin])}]
    set right [expr {min([$a xMax], [$b xMax])}]
    if {$gap <= 2 * $halo || $right <= $left} {
      continue
    }
    # only the nearest macro above counts
    set nearest 1
    foreach other $macros {
      set c [$other getBBox]
      if {[$c yMin] >= [$a yMax] && [$c yMin] < [$b yMin] && [$c xMax] > $left && [$c xMin] < $right} {
        set nearest 0
      }
    }
    if {!$nearest} {
      continue
    }
    set region [list [expr {double($left) / $dbu}] [expr {double([$a yMax] + $halo) / $dbu}] \
                     [expr {double($right) / $dbu}] [expr {double([$b yMin] - $halo) / $dbu}]]
    create_blockage -region $region -max_density [expr {round($channel_density * 100)}]
    puts "place: channel [$lower getName] to [$upper getName] at $region"
  }
}

# GLOBAL PLACEMENT
# Synthesis buffered nets before any cell had a place, so those buffers go and repair after
# placement buffers by the real wires. No clock tree exists yet, which the command would strip too.
remove_buffers

# CONSTANT OUTPUTS
# Removing the synthesis buffers leaves every constant output on one tie net, which also takes
# the name of one of those ports. Each such port gets a tie cell and a net of its own, and the
# shared net a plain name, so that no two ports meet on a net.
set ties 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq "" || ([llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1)} {
    continue
  }
  set port [$bterm getName]
  if {[$net getName] eq $port} {
    $net rename "[[$tie getInst] getName]_net"
  }
  set own [odb::dbNet_create $block $port]
  set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "[string map {[ _ ] {}} $port]_tie"]
  $bterm disconnect
  $bterm connect $own
  [$cell findITerm [[$tie getMTerm] getName]] connect $own
  incr ties
}
global_connect
puts "place: $ties constant outputs get their own tie cell"

global_placement -density $place_density -routability_driven

# SRAM CAPTURE FLOPS
# Each 512-deep SRAM reads with under half a nanosecond to spare, so the flop that captures a
# data output goes in front of that pin, just outside the halo. Legalization finds the rows.
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_*P_512x* [$master getName]]} {
    continue
  }
  set port [expr {[string match *_1P_* [$master getName]] ? "A" : "B"}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} {
        continue
      }
      set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - $halo - [[$flop getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $flop setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved capture flops moved to their SRAM pins"

save_stage
