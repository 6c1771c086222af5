# PLAIN BUILD FOR AN RTL PROOF
# A netlist of one RTL for its proof against another RTL: no constraints, registers kept with their
# names and polarity, the stage folder written for the proof's hints. Inputs from the environment.
set_thread_count $::env(PLAIN_THREADS)
set ref_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $ref_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
} {
  read_liberty $ref_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_dont_use -quiet {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set options {}
foreach parameter $::env(PLAIN_PARAMS) {
  lappend options -parameter $parameter
}
foreach box $::env(PLAIN_BOXES) {
  lappend options -blackbox $box
}
if {[llength $::env(PLAIN_BOXES)]} {
  lappend options -boxes_by_parameters
}
read_rtl -top $::env(PLAIN_TOP) {*}$options {*}$::env(PLAIN_RTL)
set_flatten_separator .
link_design $::env(PLAIN_TOP)
synthesize -stages $::env(PLAIN_OUT)/stages
write_netlist -flat -paths $::env(PLAIN_OUT)/net.v
