# SRAM CAPTURE QUERIES
proc pin_named {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}
proc capture_flops {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      set found [concat $found [capture_flops [get_nets -of_objects [pin_named $cell X]]]]
    } elseif {[string match sg13g2_inv_* $master]} {
      set found [concat $found [capture_flops [get_nets -of_objects [pin_named $cell Y]]]]
    } elseif {[get_property $pin lib_pin_name] eq "D" && [llength [pin_named $cell CLK]]} {
      lappend found [pin_named $cell CLK]
    }
  }
  return $found
}
proc read_port {cell} {
  return [expr {[string match *_1P_* [get_property $cell ref_name]] ? "A" : "B"}]
}
proc capture_clock_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[string match [read_port $cell]_DOUT* [get_property $pin lib_pin_name]]} {
      set pins [concat $pins [capture_flops [get_nets -of_objects $pin]]]
    }
  }
  return $pins
}
