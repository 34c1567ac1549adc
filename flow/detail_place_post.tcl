# SUPPLIES OF NEW CELLS
global_connect

source $::env(BPA_FLOW)/timing_report.tcl
report_stage_timing detail_place
