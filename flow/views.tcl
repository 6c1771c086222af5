# One corner a session, because with several corners loaded the faster views take the slower
# corner's delays. The timing views leave the port drivers out of the constraints, so that the
# chip's drivers time the ports. The written SDC keeps them.
set view $::env(VIEW)
if {$view eq "timing"} {
  set ::hand_off_views 1
}
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set out $::env(OUT_DIR)

# PARASITICS
# Each corner's extraction, with the capacitance scaled for that corner (extract.tcl).
read_spef $::env(IN_SPEF)

# The port budgets count from the mean register arrival, so the constraints are read again
# once the tree and the wires are known.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# TIMING VIEW
if {$view eq "timing"} {
  write_timing_model -library_name srio_trunk_$corner $out/srio_trunk_$corner.lib
}

# ABSTRACT AND NETLISTS
if {$view eq "timing" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/srio_trunk.lef
  write_verilog -remove_cells $fill_cells $out/srio_trunk.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/srio_trunk.pg.v
}

# CONSTRAINTS
if {$view eq "constraints"} {
  write_sdc -no_timestamp $out/srio_trunk_$::env(VIEW_MODE).sdc
}
