source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# WORST PATHS
report_scenes final

proc worst {delay scene args} {
  set path ""
  foreach candidate [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 {*}$args] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    return none
  }
  return "[format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}

# REORDER BANK WRITE PORTS
# The banks' port A pins are the latest endpoints of the design at the slow corner.
set bank_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "name =~ A_*"]
foreach scene {func_slow shift_slow} {
  utl::report "timing: $scene bank write port setup [worst max $scene -to $bank_pins]"
}

# INPUT FAMILIES AT THE FAST CORNER
foreach {family pattern} {link link*_rx_* fabric fabric_in_* axi s_axi_* scan {scan_in* scan_en test_mode}} {
  foreach scene {func_fast shift_fast} {
    utl::report "timing: $scene $family inputs hold [worst min $scene -from [get_ports $pattern]]"
  }
}

foreach scene [lmap scene [get_scenes *] {get_name $scene}] {
  report_checks -path_delay min_max -scene $scene -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
