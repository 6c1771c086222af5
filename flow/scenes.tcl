# SIGN-OFF SCENES
# After routing, each mode is timed at each corner in a scene of its own, as sign-off times one
# corner at a time. Every scene then gets its own aging derates and its own port budget
# reference, which a session with several corners in one mode mixes. The wires come from the
# extraction that sign-off runs, read at each corner with the capacitance scaled as its corner
# asks (extract.tcl).
set scene_modes   {func shift}
set scene_corners {slow fast}
set ::clock_tree_built 1

foreach corner $scene_corners {
  read_spef -name wires_$corner $::env(SPEF_[string toupper $corner])
}

# The SDC is read once to make each mode, and again once the wires are in, so that the port
# budgets count from the mean clock arrival on extracted wires.
foreach pass {define measure} {
  foreach mode $scene_modes {
    foreach corner $scene_corners {
      set ::aging_corner $corner
      read_sdc -mode ${mode}_$corner constraints/srio_trunk_$mode.sdc
      if {$pass eq "define"} {
        define_scene ${mode}_$corner -mode ${mode}_$corner \
          -liberty [dict get $scene_libraries $corner] -spef wires_$corner
        set_mode ${mode}_$corner
        set_propagated_clock [all_clocks]
      }
    }
  }
}
unset ::aging_corner

proc report_scenes {stage} {
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach {delay kind} {max setup min hold} {
      set slack none
      foreach path [find_timing_paths -path_delay $delay -scene $name -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      utl::report [format "%-6s %-11s worst %-5s %s" $stage $name $kind $slack]
    }
  }
}
