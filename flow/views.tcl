# One corner a session, because with several corners loaded the faster views take the slower
# corner's delays.
set ::hand_off_views 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name srio_trunk_$corner $::env(OUT_DIR)/srio_trunk_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/srio_trunk.lef
  write_verilog $::env(OUT_DIR)/srio_trunk.v
  write_sdc -no_timestamp $::env(OUT_DIR)/srio_trunk.sdc
}
