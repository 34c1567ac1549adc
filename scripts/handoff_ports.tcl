# DESIGN
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}

# CLOCKS
create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# PORT BUDGETS FROM THE IDEAL EDGE
# Both sessions count from the clock port, so the model's arcs, which carry
# the insertion delay, meet the netlist's propagated tree on equal terms.
set core_inputs [get_ports {est_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {rpt_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay -clock clk -max 400 $core_inputs
set_input_delay -clock clk -min 0 $core_inputs
set_output_delay -clock clk -max 470 $core_outputs
set_output_delay -clock clk -min 0 $core_outputs
set_input_delay -clock ring_clk -max 4000 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 4000 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs
set_load 4 [all_outputs]

# No derate in either session: write_timing_model leaves set_timing_derate
# out of the arcs it writes, so the views are nominal and the parent applies
# its own on-chip variation to them.

# WORST SLACK AT EACH PORT
proc worst_slack {direction port side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(HANDOFF_OUT) w]
foreach port [concat [get_ports $core_inputs] [get_ports $ring_inputs] [get_ports $core_outputs] [get_ports $ring_outputs]] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  puts $report "$name $direction [worst_slack $direction $port max] [worst_slack $direction $port min]"
}
close $report
