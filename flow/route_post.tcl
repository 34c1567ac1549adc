# SUPPLIES OF NEW CELLS
global_connect

source $::env(BPA_FLOW)/timing_report.tcl
report_stage_timing global_route
source $::env(BPA_FLOW)/corner_report.tcl
report_corner_slack global_route
