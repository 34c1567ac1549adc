# Parasitics of a routed database for a round of the closure ECO, in a
# session of its own: extraction re-encodes the routed wires in memory (a
# database written after it lost the router's patches on 113,000 nets, and
# the detailed router then found 3.4 million violations), so the session
# that repairs and writes the database reads this SPEF instead.
source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
source_env_var_if_exists PLATFORM_TCL
read_db $results/$::env(ECO_INPUT)
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$::env(ECO_STEM)_before.spef
