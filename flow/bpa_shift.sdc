# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical Liberty view only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Chains 0 to 14 run on clk and chain 15 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}

set core_inputs [get_ports [concat est_* rst_n $core_scan_in]]
set core_outputs [get_ports [concat rpt_* $core_scan_out]]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# rst_n is asynchronous and only enters its two-flop synchronizer, so it is
# bounded by one shift period from the pin instead of a clocked check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and only enters its two-flop synchronizer, so it is
# bounded by one shift period from the pin instead of a clocked check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The tester drives clk and ring_clk from separate sources, and no chain mixes
# the domains, so the functional crossings keep the bound of one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Counter snapshot paths, bounded like the configuration copy above.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
