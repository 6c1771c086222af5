# Worst and total negative slack by unit, taken from the worst path into every endpoint. The unit
# is the first level of the endpoint's instance name, and ports count to the top.
proc report_units {stage {delay max} {corner ""}} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set paths [find_timing_paths -path_delay $delay {*}$option -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6]
  foreach path $paths {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    set unit top
    regexp {^(u_[A-Za-z0-9_]+)[./]} $pin -> unit
    if {![dict exists $worst $unit]} {
      dict set worst $unit $slack
      dict set total $unit 0.0
      dict set failing $unit 0
    }
    if {$slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    if {$slack < 0} {
      dict set total $unit [expr {[dict get $total $unit] + $slack}]
      dict incr failing $unit
    }
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set stage [string trim "$stage $corner"]
  utl::report [format "%-14s %-14s %10s %10s %8s" $stage unit "WNS $kind" TNS failing]
  foreach unit [lsort [dict keys $worst]] {
    utl::report [format "%-14s %-14s %10.3f %10.2f %8d" $stage $unit [dict get $worst $unit] \
      [dict get $total $unit] [dict get $failing $unit]]
  }
  utl::report [format "%-14s %-14s %10.3f %10.2f %8d" $stage all \
    [tcl::mathfunc::min {*}[dict values $worst]] [tcl::mathop::+ {*}[dict values $total]] \
    [tcl::mathop::+ {*}[dict values $failing]]]
}

# Late clock arrival at a register's clock pin; with propagated clocks the pin holds only
# clock arrivals.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
