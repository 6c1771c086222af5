source [file join [file dirname [info script]] setup.tcl]

# AREA AFTER SCAN
# Flops are counted at their scan twin's size, because the swap follows the floorplan and the
# utilization target is held on the placed design.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# OUTLINE
# The die is held at the aspect ratio and the core keeps the target area: solve
# (ratio * (h + 2 margin_y) - 2 margin_x) * h = area for the core height h.
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set b [expr {2.0 * $aspect_ratio * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# The outline is fixed at RTL freeze, and the utilization it gives is reported below.
if {[llength $die_size]} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells after scan %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage
