proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

# INPUTS
foreach setting {IDLE_NAME IDLE_DB IDLE_SPEF IDLE_VCD IDLE_SCOPE PLATFORM_DIR SRAM_DIR} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    fail "$setting is not set"
  }
}
set run_name $::env(IDLE_NAME)
set sdc [expr {[info exists ::env(IDLE_SDC)] ? $::env(IDLE_SDC) : "constraints/srio_trunk_func.sdc"}]
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
if {[info exists ::env(IDLE_MACROS)]} {
  set macros $::env(IDLE_MACROS)
}
set lefs {}
if {[file extension $::env(IDLE_DB)] eq ".def"} {
  set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
  }
}

# TYPICAL LIBRARIES
# The platform carries its own copy of some SRAM views, which sign-off reads in place of the
# kit's, so that copy comes first.
set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macros {
  set view ${macro}_typ_1p20V_25C.lib
  if {[file exists $::env(PLATFORM_DIR)/lib/$view]} {
    lappend libs $::env(PLATFORM_DIR)/lib/$view
  } else {
    lappend libs $::env(SRAM_DIR)/lib/$view
  }
}

foreach file [concat $libs $lefs [list $::env(IDLE_DB) $::env(IDLE_SPEF) $::env(IDLE_VCD) $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$run_name: missing or empty $file"
  }
}

# LAYOUT AND PARASITICS
foreach lib $libs {
  read_liberty $lib
}
if {[llength $lefs]} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(IDLE_DB)
} else {
  read_db $::env(IDLE_DB)
}
read_spef $::env(IDLE_SPEF)

# CONSTRAINTS
# The functional constraints give the clocks, the port drivers and the output loads. Clocks are
# propagated, so the clock pins see the slews of the built tree.
set aging_corner typical
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# WINDOW
# The span from the first to the last time of the dump. With IDLE_CYCLES the dump must cover
# that many core clock periods, so that a run cut short fails.
set stream [open $::env(IDLE_VCD)]
set head [read $stream 4096]
if {[file size $::env(IDLE_VCD)] > 65536} {
  seek $stream -65536 end
}
set tail [read $stream]
close $stream
set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> scale unit]} {
  fail "$run_name: no timescale in $::env(IDLE_VCD)"
}
set first [string trimleft [exec grep -m1 {^#[0-9]} $::env(IDLE_VCD)] #]
set last [string trimleft [lindex [regexp -all -inline -line {^#[0-9]+} $tail] end] #]
if {$last eq ""} {
  fail "$run_name: no time after the header of $::env(IDLE_VCD)"
}
set window_ns [expr {($last - $first) * $scale * [dict get $units $unit]}]
set period_ns [get_property [get_clocks core_clk] period]
puts [format "idle_power: %s VCD window %.3f ns, %.1f core cycles" $run_name $window_ns [expr {$window_ns / $period_ns}]]
if {[info exists ::env(IDLE_CYCLES)] && $window_ns < ($::env(IDLE_CYCLES) - 0.5) * $period_ns} {
  fail [format "%s: VCD window of %.3f ns is shorter than %d core cycles" $run_name $window_ns $::env(IDLE_CYCLES)]
}

# ACTIVITY
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

# Pins are counted as sign-off counts them: signal pins of cells with a timing view that are
# connected to a net.
set pins 0
set annotated 0
set clocked 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user vcd}} {
      incr annotated
    } else {
      if {$origin eq "clock"} {
        incr clocked
      }
      if {[llength $missing] < 10} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
if {$pins == 0} {
  fail "$run_name: no pins in the design"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "idle_power: %s VCD annotates %d of %d pins (%.2f%%), %d more at their clock's rate, %d with none" \
  $run_name $annotated $pins $share $clocked [expr {$pins - $annotated - $clocked}]]
if {$share < 95.0} {
  foreach pin $missing {
    puts "idle_power: not annotated $pin"
  }
  fail [format "%s: VCD annotates %.2f%% of the pins, less than 95%%" $run_name $share]
}

# POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

set groups [dict create]
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
         internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    fail "$run_name: no $group line in the power report"
  }
}
proc milliwatts {groups group column} {
  return [format %.3f [expr {1000.0 * [lindex [dict get $groups $group] $column]}]]
}
puts "idle_power: $run_name total [milliwatts $groups Total 3] mW, clock [milliwatts $groups Clock 3] mW,\
  sequential [milliwatts $groups Sequential 3] mW, combinational [milliwatts $groups Combinational 3] mW,\
  macro [milliwatts $groups Macro 3] mW, leakage [milliwatts $groups Total 2] mW"
puts "idle_power: PASS"
