# Splits loads ({iterm x y} entries) into groups of at most fanout by cutting the longer side of
# their box, so every group is compact and all groups but one are full.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set cut [expr {($groups / 2) * $fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [split_loads [lrange $sorted $cut end] $fanout]]
}

# Builds a buffer tree on a high-fanout net from the loads up: each level puts one buffer at the
# middle of every group of loads, and the buffers' inputs are the loads of the next level.
proc build_buffer_tree {net_name cell fanout prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set level 0
  set buffers 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout} {
      break
    }
    set index 0
    foreach group [split_loads $loads $fanout] {
      set pins [lmap load $group {sta::db_to_sta_pin [lindex $load 0]}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${prefix}_${level}_${index} -net_name ${prefix}_${level}_${index}_net
      incr index
    }
    incr buffers $index
    incr level
  }
  utl::report "Buffer tree on $net_name: $buffers buffers in $level levels"
  return $buffers
}
