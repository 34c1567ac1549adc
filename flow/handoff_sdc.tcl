# DESIGN AT THE SLOW CORNER
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design bpa
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, so
# write_sdc gives them as -reference_pin on the register nearest that mean,
# found at the slow corner with the extracted parasitics.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# The exceptions' reasons stay with the source SDC.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts $file "# Mode $::env(HANDOFF_MODE), written by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC),"
puts $file "# which gives the reason for each timing exception."
puts -nonewline $file $text
close $file
