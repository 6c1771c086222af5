# EXTRACTION
# Routed wires are extracted by OpenROAD from the DEF with the kit's rules, as sign-off extracts
# them. The router's own extraction read about 3% more capacitance and put hold at the link
# inputs 86 ps better than sign-off did on the same layout.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT_SPEF)

# CORNERS
# The rules hold one nominal corner. The slow corner takes their capacitance times 1.12 and the
# fast corner times 0.88, the spread that sign-off puts on them.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $::env(OUT_SPEF)]
  set out [open [file rootname $::env(OUT_SPEF)]_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
}
