# A placed design with est_tvalid moved from the west edge to the east edge.
# The floorplan check must reject it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm est_tvalid] getBPins] 0]
set y [expr {double([[lindex [$bpin getBoxes] 0] yMin]) / $dbu}]
place_pin -pin_name est_tvalid -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] $y] \
  -pin_size {0.240 0.024} -force_to_die_boundary
write_db $::env(CASE_ODB)
