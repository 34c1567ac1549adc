source $::env(SCRIPTS_DIR)/util.tcl
# read_liberty.tcl unsets a variable named corner, so this one has its own name.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 940 "The views are written with one corner loaded, not $view_corner."
}
set results $::env(RESULTS_DIR)

# DESIGN AND ONE CORNER
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The kit has one set of extraction rules, so both corners' SPEF files hold
# the same values. Each is extracted in its own corner's session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/bpa_$view_corner.spef
read_spef $results/bpa_$view_corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The timing model would count the driving cell of the clock port into every
# arc, so the SDC's set_driving_cell calls are held back until it is written.
set ::clock_tree_built 1
set ::port_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}
source $::env(BPA_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# TIMING MODEL
write_timing_model -library_name bpa_$view_corner -cell_name bpa $results/bpa_$view_corner.lib

# FINAL SLACK WITH THE PORT DRIVERS
foreach arguments $::port_drivers {
  set_driving_cell {*}$arguments
}
source $::env(BPA_FLOW)/corner_report.tcl
report_corner_slack final_$view_corner
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/bpa_final_${view_corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/bpa_final_${view_corner}_hold.rpt

# VIEWS COMMON TO BOTH CORNERS
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/bpa.lef
  write_verilog -remove_cells [find_physical_only_masters] $results/bpa.v
  write_sdc -no_timestamp $results/bpa.sdc
}
