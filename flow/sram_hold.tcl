# SRAM INPUT HOLD
# Hold into the SRAM inputs moved by up to 0.25 ns between the global and the detailed routes, and
# the repair on global routes cannot see that. The SRAM clock pins therefore carry a larger hold
# uncertainty in the repair stages only, so their drivers get the extra padding. Sign-off and the
# final report keep the constraints' 0.05 ns.
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ *_CLK"]
