# SCAN CHAINS
source $::env(BPA_FLOW)/scan_stitch.tcl

# SUPPLIES OF NEW CELLS
# Port and repair buffers appear after the grid is built, and the stock flow
# connects their supply pins only at the final report.
global_connect

source $::env(BPA_FLOW)/timing_report.tcl
report_stage_timing global_place
