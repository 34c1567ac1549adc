# CLOCKS
create_clock -name clk -period 941.18 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that the
# shift paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow, scan_en gets a shift period to settle, as in the shift mode.
  # Its core budget would otherwise hold the enable tree to 400 ps at 941 ps,
  # and after the tree its ring_clk flops fail by the core insertion delay.
  set_max_delay 5000 -from [get_ports scan_en]
}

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

set core_inputs [get_ports [concat est_* scan_en $core_scan_in]]
set core_outputs [get_ports [concat rpt_* $core_scan_out]]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 470 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

set_input_delay {*}$ring_clock -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# The resets' budgets count from the ideal edge. Against a register's arrival,
# as the other inputs have it, the bound below would also carry the tree's
# insertion delay (cts-2 read -39.9 ps on a wire of one stage).
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 4000 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
# rst_n is asynchronous and only enters its two-flop synchronizer, so it is
# bounded by one core period from the pin instead of a clocked check.
set_max_delay 941.18 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and only enters its two-flop synchronizer, so it is
# bounded by one ring period from the pin instead of a clocked check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The configuration copy is held in the ring domain and sampled in the core
# domain only after its request has passed two synchronizer flops, so one core
# period bounds the data paths.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The counter snapshot is held in the core domain and sampled in the ring domain
# only after its request has passed two synchronizer flops, so one core period
# bounds the data paths.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
