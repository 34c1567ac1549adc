# DESIGN AT ONE CORNER
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design bpa
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so
# write_sdc gives them as -reference_pin on the register nearest that mean.
# The mean moves between corners (the register nearest it at SS is 8 ps
# late at FF), so each corner gets its own file.
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so with scan_en set first, the shift mode's mean would leave out every
# gated register and move 14 ps. The case analysis is held back until the
# budgets are set.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::held_cases {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {args} {
  lappend ::held_cases $args
}
source $::env(HANDOFF_SDC)
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
foreach arguments $::held_cases {
  set_case_analysis {*}$arguments
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# The exceptions' reasons stay with the source SDC.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts $file "# Mode $::env(HANDOFF_MODE) at the $::env(HANDOFF_CORNER) corner, written by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC),"
puts $file "# which gives the reason for each timing exception."
puts -nonewline $file $text
close $file
