# TRUNK PIN ACCESS
# Where the Metal4 column over a trunk buffer's pin is taken by another net, the router reaches
# the pin sideways on Metal3 or Metal2, which the trunk rule does not allow beyond pin access.
# Such a trunk and every other net with Metal4 or Metal5 wires around that pin lose their wires,
# and the trunks among them are routed again ahead of the rest, so that the trunk drops straight
# onto its pin.
set trunk_access_um 3.0   ;# a lower-layer piece this short that ends at a pin is its access

# Straight pieces of a net's wire as {layer x0 y0 x1 y1 width}, vias left out.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set width 0
  set ruled 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set width [[$decoder getLayer] getWidth]
      set ruled 0
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set ruled 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [[$via getTopLayer] getName]
      if {!$ruled} {
        set width [[$via getTopLayer] getWidth]
      }
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend pieces [list $layer {*}$last {*}$point $width]
      }
      set last $point
    }
  }
  return $pieces
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The pin box that a point lies within reach of, or nothing.
proc pin_at {x y boxes reach} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $box
    }
  }
  return ""
}

# Each piece of a trunk that the trunk rule does not allow, as {net pin_box piece}: a lower-layer
# piece that is not pin access, or a Metal4 or Metal5 piece under double width that is not a via
# landing inside the end of a double-width piece. The pin is the one nearest the piece, or
# nothing where none is near.
proc trunk_jogs {} {
  set reach [expr {round($::trunk_access_um * $::dbu)}]
  set jogs {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set boxes [pin_boxes $net]
    set pieces [wire_pieces $net]
    set wide_ends {}
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1 width
      if {$width >= 2 * [[[[ord::get_db] getTech] findLayer $layer] getWidth]} {
        lappend wide_ends [list $layer $x0 $y0] [list $layer $x1 $y1]
      }
    }
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1 width
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set pin [pin_at $x0 $y0 $boxes $reach]
      if {$pin eq ""} {
        set pin [pin_at $x1 $y1 $boxes $reach]
      }
      if {$length <= $reach && $pin ne ""} {
        continue
      }
      if {$layer in {Metal4 Metal5}} {
        set layer_width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
        if {$width >= 2 * $layer_width} {
          continue
        }
        if {$length <= $layer_width &&
            ([list $layer $x0 $y0] in $wide_ends || [list $layer $x1 $y1] in $wide_ends)} {
          continue
        }
      }
      lappend jogs [list $net $pin $piece]
    }
  }
  return $jogs
}

# Nets other than the trunks with Metal4 or Metal5 pieces that cross any of the boxes.
proc nets_across {boxes skip} {
  set found {}
  foreach net [$::block getNets] {
    if {$net in $skip || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach piece [wire_pieces $net] {
      lassign $piece layer x0 y0 x1 y1
      if {$layer ni {Metal4 Metal5}} {
        continue
      }
      set crossing 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($x0, $x1) >= $bx0 && min($x0, $x1) <= $bx1 && max($y0, $y1) >= $by0 && min($y0, $y1) <= $by1} {
          set crossing 1
          break
        }
      }
      if {$crossing} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc repair_trunk_access {rounds drc_report} {
  set margin [expr {round(6.0 * $::dbu)}]
  set clear {}
  for {set round 1} {1} {incr round} {
    set jogs [trunk_jogs]
    lassign [widen_trunk_landings $jogs] widened blocked
    if {$widened > 0} {
      set jogs [trunk_jogs]
    }
    utl::report "trunk access, round $round: [llength $jogs] trunk pieces off Metal4 and Metal5 or under double width"
    if {[llength $jogs] == 0 || $round > $rounds} {
      break
    }
    lappend clear {*}$blocked
    set trunks {}
    set boxes {}
    foreach jog $jogs {
      lassign $jog net pin piece
      lassign $piece layer x0 y0 x1 y1 width
      utl::report [format "  %s: %s piece from %.2f %.2f to %.2f %.2f" [$net getName] $layer \
        [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
      if {$pin ne ""} {
        lassign $pin x0 y0 x1 y1
      }
      lappend boxes [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
        [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
      lappend trunks $net
    }
    set trunks [lsort -unique $trunks]
    set others [nets_across $boxes $trunks]
    set first $trunks
    foreach net $others {
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend first $net
      }
    }
    utl::report "  [llength $trunks] trunks and [llength $others] nets around their pins routed again"
    global_route -start_incremental
    foreach net [concat $trunks $others] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental

    # Landings too close to a neighbour for the trunk width are blocked while the trunks are
    # routed again, so that the router moves the via instead of drawing the same landing.
    set blockages {}
    foreach box $clear {
      lassign $box layer x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $::block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1]
    }
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
      -first_nets [lmap net $first {$net getName}] -output_drc $drc_report -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
  utl::report "trunk access: [llength $jogs] trunk pieces off Metal4 and Metal5 or under double width after [expr {$round - 1}] rounds, [llength $clear] landings kept clear"
  return [llength $jogs]
}

# LANDING NEIGHBOURS
# Shapes on one layer within a window, as {x0 y0 x1 y1}: supply wires and their vias, the wires
# and vias of every other net, and the pins and obstructions of the instances and ports.
proc overlaps {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  expr {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1}
}

proc via_boxes {via layer x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc wire_boxes {net layer} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set current ""
  set width 0
  set last ""
  set extension 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set current [[$decoder getLayer] getName]
      set width [[$decoder getLayer] getWidth]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        lappend boxes {*}[via_boxes $via $layer {*}$last]
      }
      set next [expr {$current eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
      set current [$next getName]
      set width [expr {max($width, [$next getWidth])}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$last ne "" && $current eq $layer} {
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        lassign $last x y
        lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [lrange [$decoder getPoint] 0 1]
        set reach [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y reach
        set point [list $x $y]
      }
      if {$last ne "" && $current eq $layer} {
        lappend boxes [piece_box {*}$last {*}$point $width $extension $reach]
      }
      set last $point
      set extension $reach
    }
  }
  return $boxes
}

# The drawn rectangle of a straight piece with its end extensions.
proc piece_box {x0 y0 x1 y1 width {start -1} {end -1}} {
  set half [expr {$width / 2}]
  if {$start < 0} {
    set start $half
  }
  if {$end < 0} {
    set end $half
  }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $x0 $y0 $end $start] x0 y0 x1 y1 start end
  }
  if {$x0 == $x1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $start}] [expr {$x1 + $half}] [expr {$y1 + $end}]]
  }
  return [list [expr {$x0 - $start}] [expr {$y0 - $half}] [expr {$x1 + $end}] [expr {$y1 + $half}]]
}

# A master's box placed by its instance; other than the four upright orientations, the whole
# instance is taken.
proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1
    }
    default {
      return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
}

proc layer_neighbours {layer window skip} {
  set found {}
  foreach net [$::block getNets] {
    if {$net eq $skip} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $window]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          # the via's origin from its own box and the box placed
          set left ""
          set bottom ""
          foreach box [$via getBoxes] {
            if {$left eq "" || [$box xMin] < $left} {
              set left [$box xMin]
            }
            if {$bottom eq "" || [$box yMin] < $bottom} {
              set bottom [$box yMin]
            }
          }
          lappend found {*}[via_boxes $via $layer [expr {[$sbox xMin] - $left}] [expr {[$sbox yMin] - $bottom}]]
        } elseif {[[$sbox getTechLayer] getName] eq $layer} {
          lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bbox [$wire getBBox]
      if {[overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window]} {
        lappend found {*}[wire_boxes $net $layer]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set bbox [$inst getBBox]
    if {![overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window]} {
      continue
    }
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach box $shapes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend found [placed_box $inst $box]
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set near {}
  foreach box $found {
    if {[overlaps $box $window]} {
      lappend near $box
    }
  }
  return $near
}

# Whether a box keeps the layer's spacing to every neighbour, by the spacing table at the wider
# width and the parallel run of the two.
proc spacing_kept {layer box neighbours} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  lassign $box x0 y0 x1 y1
  foreach neighbour $neighbours {
    lassign $neighbour nx0 ny0 nx1 ny1
    set dx [expr {max($nx0 - $x1, $x0 - $nx1, 0)}]
    set dy [expr {max($ny0 - $y1, $y0 - $ny1, 0)}]
    if {$dx == 0 && $dy == 0} {
      return 0
    }
    set width [expr {max(min($x1 - $x0, $y1 - $y0), min($nx1 - $nx0, $ny1 - $ny0))}]
    if {$dx > 0 && $dy > 0} {
      set run 0
    } elseif {$dx > 0} {
      set run [expr {min($y1, $ny1) - max($y0, $ny0)}]
    } else {
      set run [expr {min($x1, $nx1) - max($x0, $nx0)}]
    }
    if {hypot($dx, $dy) < [$tech_layer getSpacing $width $run]} {
      return 0
    }
  }
  return 1
}

# LONG LANDINGS
# Between a via and the end of a double-width piece the router can leave a default-width piece a
# little longer than that end's extension, and routing the trunk again puts it back in the same
# place. Such a piece, alone in its path on Metal4 or Metal5, is drawn again with the trunk rule
# where the wider shape keeps its spacing to every neighbour. Where it does not (a macro's supply
# pin just below a via, say), the piece is returned as a box to keep clear, {layer x0 y0 x1 y1}.
# The wire is encoded afresh in the same order, with the junctions mapped to their new points.
proc widen_trunk_landings {jogs} {
  set widened 0
  set blocked {}
  foreach jog $jogs {
    lassign $jog net pin piece
    lassign $piece layer x0 y0 x1 y1 width
    if {$pin ne "" || $layer ni {Metal4 Metal5}} {
      continue
    }
    set rule [[$net getNonDefaultRule] getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          lappend items [list path [$decoder getLayer] [$decoder getWireType] NULL]
        } $odb::dbWireDecoder_JUNCTION {
          lappend items [list junction [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
        } $odb::dbWireDecoder_SHORT {
          lappend items [list short [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
        } $odb::dbWireDecoder_VWIRE {
          lappend items [list vwire [$decoder getLayer] [$decoder getWireType] NULL [$decoder getJunctionValue]]
        } $odb::dbWireDecoder_RULE {
          lset items end 3 [$decoder getRule]
        } $odb::dbWireDecoder_POINT {
          lappend items [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
        } $odb::dbWireDecoder_POINT_EXT {
          lappend items [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
        } $odb::dbWireDecoder_VIA {
          lappend items [list via [$decoder getJunctionId] [$decoder getVia]]
        } $odb::dbWireDecoder_RECT {
          lappend items [list rect {*}[$decoder getRect]]
        } $odb::dbWireDecoder_ITERM {
          lappend items [list iterm [$decoder getITerm]]
        } $odb::dbWireDecoder_BTERM {
          lappend items [list bterm [$decoder getBTerm]]
        } default {
          utl::error FLW 32 "[$net getName]: wire opcode $opcode is not handled"
        }
    }

    # the path that holds exactly this piece
    set target -1
    for {set index 0} {$index + 2 < [llength $items]} {incr index} {
      set head [lindex $items $index]
      set first [lindex $items $index+1]
      set second [lindex $items $index+2]
      set after [lindex $items $index+3]
      if {[lindex $head 0] eq "path" && [lindex $head 3] eq "NULL" && [[lindex $head 1] getName] eq $layer &&
          [lindex $first 0] eq "point" && [lindex $second 0] eq "point" &&
          [lrange $first 2 3] eq [list $x0 $y0] && [lrange $second 2 3] eq [list $x1 $y1] &&
          ($after eq "" || [lindex $after 0] ni {point point_ext tech_via via})} {
        set target $index
        break
      }
    }
    if {$target < 0} {
      continue
    }

    # room for the trunk width
    set box [piece_box $x0 $y0 $x1 $y1 [$rule getWidth]]
    set reach [[[[ord::get_db] getTech] findLayer $layer] getSpacing [expr {100 * $::dbu}] [expr {100 * $::dbu}]]
    lassign $box bx0 by0 bx1 by1
    set window [list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
    if {![spacing_kept $layer $box [layer_neighbours $layer $window $net]]} {
      # The router moved such a via by up to 8 um along a macro's edge from round to round, so
      # the area kept clear reaches 10 um to either side of the landing, across the wire.
      set side [expr {round(10.0 * $::dbu)}]
      if {$x0 == $x1} {
        lappend blocked [list $layer [expr {$bx0 - $side}] $by0 [expr {$bx1 + $side}] $by1]
      } else {
        lappend blocked [list $layer $bx0 [expr {$by0 - $side}] $bx1 [expr {$by1 + $side}]]
      }
      utl::report [format "  %s: %s landing from %.2f %.2f to %.2f %.2f left alone, too close to a neighbour for the trunk rule's width" \
        [$net getName] $layer [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
      continue
    }
    lset items $target 3 $rule

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach item $items {
      set kind [lindex $item 0]
      switch -- $kind {
        path - junction - short - vwire {
          lassign $item kind path_layer type path_rule junction
          set command [dict get {path newPath junction newPathJunction short newPathShort vwire newPathVirtualWire} $kind]
          set arguments [list $path_layer $type]
          if {$kind ne "path"} {
            set arguments [linsert $arguments 0 [dict get $junctions $junction]]
          }
          if {$path_rule ne "NULL"} {
            lappend arguments $path_rule
          }
          $encoder $command {*}$arguments
        }
        point {
          dict set junctions [lindex $item 1] [$encoder addPoint [lindex $item 2] [lindex $item 3]]
        }
        point_ext {
          dict set junctions [lindex $item 1] [$encoder addPoint [lindex $item 2] [lindex $item 3] [lindex $item 4]]
        }
        tech_via {
          dict set junctions [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
        }
        via {
          dict set junctions [lindex $item 1] [$encoder addVia [lindex $item 2]]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
        iterm {
          $encoder addITerm [lindex $item 1]
        }
        bterm {
          $encoder addBTerm [lindex $item 1]
        }
      }
    }
    $encoder end
    incr widened
    utl::report [format "  %s: %s landing from %.2f %.2f to %.2f %.2f drawn at the trunk rule's width" \
      [$net getName] $layer [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
      [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
  }
  return [list $widened $blocked]
}
