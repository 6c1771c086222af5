source [file join [file dirname [info script]] setup.tcl]

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins go at an even pitch over a stretch of an edge, in list order: north to south on the
# east and west edges, west to east on the south edge.
proc place_row {pins layer edge from to} {
  set pitch [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $pitch / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 [expr {$to - ($position - $from)}]] }
      east  { set location [list $::die_width [expr {$to - ($position - $from)}]] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# LINKS
# One band per link from north to south, receive and transmit side by side in each.
set band [expr {($core_top - $core_bottom) / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set pins [concat \
    link${link}_rx_valid [bus link${link}_rx_k 4] [bus link${link}_rx_data 32] \
    link${link}_tx_ready link${link}_tx_valid [bus link${link}_tx_k 4] [bus link${link}_tx_data 32]]
  set top [expr {$core_top - $link * $band}]
  place_row $pins $side_pin_layer west [expr {$top - $band}] $top
}

# FABRIC
# Data bits of the two directions alternate, most significant at the north, so each 32-bit
# word lies beside the reorder bank that holds it.
set pins {fabric_in_valid fabric_in_ready fabric_in_sop fabric_in_eop
          fabric_out_valid fabric_out_ready fabric_out_sop fabric_out_eop}
foreach in_bit [bus fabric_in_empty 4] out_bit [bus fabric_out_empty 4] {
  lappend pins $in_bit $out_bit
}
foreach in_bit [bus fabric_in_data 128] out_bit [bus fabric_out_data 128] {
  lappend pins $in_bit $out_bit
}
place_row $pins $side_pin_layer east $core_bottom $core_top

# CLOCKS
set middle [expr {$die_width / 2.0}]
set clock_spacing 40.0   ;# um, room for the double-width trunks to leave the pins upright
place_pin -pin_name clk -layer $clock_pin_layer \
  -location [list [expr {$middle - $clock_spacing / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name axi_clk -layer $clock_pin_layer \
  -location [list [expr {$middle + $clock_spacing / 2.0}] 0] -force_to_die_boundary

# TEST AND RESETS
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pins test_mode scan_en rst_n
place_row $pins $south_pin_layer south $core_left [expr {$middle - $clock_spacing}]

# AXI4-LITE
set pins [concat axi_rst_n \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] [bus s_axi_awprot 3] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] [bus s_axi_arprot 3] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
place_row $pins $south_pin_layer south [expr {$middle + $clock_spacing}] $core_right

# Every port must have been named above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}

save_stage
