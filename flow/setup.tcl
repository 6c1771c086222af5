source [file join [file dirname [info script]] settings.tcl]
# A release's own settings (FLOW_EXTRA) go on top.
if {[info exists ::env(FLOW_EXTRA)]} {
  foreach file $::env(FLOW_EXTRA) {
    source $file
  }
}

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}

# LIBRARIES
# Stages from the clock tree on load the fast corner too, for hold. The derates then take the
# widest values of both corners (see the aging script).
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
# After routing each corner is a scene of its own (scenes.tcl), which names its libraries itself.
set scenes [info exists ::env(SCENES)]
if {[llength $corners] > 1 && !$scenes} {
  define_corners {*}$corners
}
set scene_libraries [dict create]
foreach corner $corners {
  set option [expr {[llength $corners] > 1 && !$scenes ? [list -corner $corner] : {}}]
  set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
  }
  foreach file $files {
    read_liberty {*}$option $file
  }
  dict set scene_libraries $corner $files
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design srio_trunk
}
# The reading is kept, so that a check can find constraints that matched nothing.
if {[llength $corners] == 1} {
  set aging_corner $corners
}
if {!$scenes} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set sdc_log [utl::teeStringEnd]
}

# Wire values and layers need the tracks, which the floorplan makes.
if {[info exists ::env(IN_DB)]} {
  source $platform/setRC.tcl
  source [file join [file dirname [info script]] layers.tcl]
}
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc save_stage {} {
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
}
