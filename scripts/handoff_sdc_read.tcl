# DESIGN AT THE SLOW CORNER
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design bpa
read_spef $::env(HANDOFF_SPEF)

# HAND-OFF CONSTRAINTS ALONE
read_sdc $::env(HANDOFF_SDC)
puts "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
