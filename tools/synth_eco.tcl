# SETTINGS
# tools.mk passes these through the environment.
set root [file normalize [file join [file dirname [info script]] ..]]
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set flows $::env(SYNTH_FLOWS)
set sdc $::env(SYNTH_SDC)
set rtl $::env(SYNTH_RTL)
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads
file mkdir $out

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
set ref_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
read_liberty $ref_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $ref_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wire loads in place of the library's wire load model.
read_lef -tech $ref_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $ref_dir/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Scan flops are swapped in after the floorplan and clock gates come only from the wrapper, so
# synthesis maps to neither. The platform also bars dfrbp_2 and sighold.
set_dont_use -quiet {
  sg13g2_sdf*
  sg13g2_slgcp_1
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_sighold
  sg13g2_IOPad*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# equivalence check and the sign-off comparison pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The units stay apart during the build, so that every cell of the flat netlist carries its
# instance path and the floorplan can find a unit's cells by name.
read_rtl -top $top -parameter FLOWS=$flows {*}$rtl
if {[llength $::env(SYNTH_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}
set_flatten_separator .
link_design $top

# CONSTRAINTS
# The SDC sources the aging derates from flow/ and the port budget procedures from /opt/signoff.
set aging_corner slow
set ::env(DESIGN_HOME) $root
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# The release's own build writes how its operators were built. The patched build follows that
# file where its logic is the same, so that the ECO can keep the released cells.
if {[info exists ::env(SYNTH_LIKE)]} {
  synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}
report_choices > $out/choices.txt
write_netlist -flat -paths $out/$top.v

# REPORTS
report_results
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt
report_checks -path_count 10 -group_path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# CELL COUNT BY UNIT
# Buffers, ties and macros are left out, as in the specification's size.
set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} continue
  if {$master in $macros} continue
  set unit top
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $cell] -> name]} {
    set unit $name
  }
  dict incr counts $unit
}
set total 0
set table [open $out/unit_cells.txt w]
foreach unit [lsort [dict keys $counts]] {
  puts $table [format "%-12s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $table [format "%-12s %8d" total $total]
close $table
puts "Logic cells at FLOWS=$flows: $total"
