# A database with four of every ten counted cells swapped to their SLVT twins,
# which puts SLVT near 40% of the cells against the 35% allowed. The Vt mix
# check must reject it.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set counted 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr counted
  if {$counted % 10 >= 4 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    utl::error FLW 968 "$name has no SLVT twin."
  }
  $inst swapMaster $twin
  incr swapped
}
puts [format "Swapped %d of %d cells to SLVT (%.1f%%)" $swapped $counted [expr {100.0 * $swapped / $counted}]]
write_db $::env(CASE_ODB)
