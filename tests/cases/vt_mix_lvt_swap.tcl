# A recovered database with eight of every ten counted RVT cells swapped back
# to their LVT twins, which leaves RVT under the 30% that the recovery must
# reach. The Vt mix check must reject it.
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set counted 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    continue
  }
  incr counted
  if {$counted % 10 >= 8} {
    continue
  }
  set twin [$db findMaster ${stem}L]
  if {$twin eq "NULL"} {
    utl::error FLW 969 "$name has no LVT twin."
  }
  $inst swapMaster $twin
  incr swapped
}
puts [format "Swapped %d of %d RVT cells to LVT" $swapped $counted]
write_db $::env(CASE_ODB)
