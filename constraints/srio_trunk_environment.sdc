# DRIVERS AND LOADS
# The hand-off timing views leave the drivers out, because the chip's own drivers time the ports.
if {![info exists ::hand_off_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
}
set_load 0.020 [all_outputs]

# TRANSITION
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# DERATES
source [file join [file dirname [info script]] .. flow aging.tcl]
