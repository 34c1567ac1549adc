# SRAM ROW
# The eight banks form one row flush with the south core edge, as four
# back-to-back pairs. Even banks face west and odd banks face east, so bank 0
# faces the ingest region, bank 7 the lanes, and banks 1 to 6 face each other
# across the three channels between the pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set channel 20.0
set site_width 0.054

# Banks by master, indexed by the bank number in their hierarchical name.
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 910 "No bank number in the SRAM instance [$inst getName]."
  }
  if {[dict exists $banks $index]} {
    utl::error FLW 911 "Two SRAM instances claim bank $index."
  }
  dict set banks $index $inst
  set sram_width [expr {double([$master getWidth]) / $dbu}]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

set row_width [expr {8 * $sram_width + 3 * $channel}]
set row_left [expr {$core_left + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]

for {set index 0} {$index < 8} {incr index} {
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * (2 * $sram_width + $channel) + ($index % 2) * $sram_width}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  set name [[dict get $banks $index] getName]
  place_macro -macro_name $name -location [list [format %.3f $x] $core_bottom] -orientation $orientation
  [dict get $banks $index] setPlacementStatus FIRM
  puts [format "Bank %d  %-40s  x %8.3f  y %7.3f  %s" $index $name $x $core_bottom $orientation]
}
