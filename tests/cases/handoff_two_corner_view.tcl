# A fast timing model written with both corners loaded, which the hand-off
# check must reject.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(HANDOFF_SET)/bpa_slow.spef
read_spef -corner fast $::env(HANDOFF_SET)/bpa_fast.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(BPA_SDC)

write_timing_model -scene fast -library_name bpa_fast -cell_name bpa $::env(HANDOFF_BAD_LIB)
