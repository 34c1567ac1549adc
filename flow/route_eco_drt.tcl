source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source_env_var_if_exists PLATFORM_TCL
read_db $results/5_4_eco_grt.odb

# DETAILED ROUTE FROM THE GUIDES
# The router does not keep the wires of routed nets: its first iteration
# routes every net again and counts the old wires as shorts (3.4 million
# violations on the first try, where a fresh route starts near 24,000). So
# every signal wire goes, and the whole design is routed again in detail
# from the global routes, which cover the ECO's nets and keep the others'.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO: wires of $removed nets removed before detailed routing"
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
check_antennas -report_file $reports/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "The ECO left unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/5_4_eco.odb
