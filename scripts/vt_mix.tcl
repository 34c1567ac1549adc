set slvt_limit 35.0 ;# percent of the cells
set rvt_floor 30.0  ;# percent of the cells, after the Vt recovery
set recovered [expr {[info exists ::env(CHECK_RECOVERED_ODB)] ? $::env(CHECK_RECOVERED_ODB) : {}}]
set failed 0
if {![info exists ::env(CHECK_ODB)] || [llength $::env(CHECK_ODB)] == 0} {
  puts "Vt mix: no database given"
  exit 1
}

puts [format "%-22s %8s %16s %16s %16s %8s" stage cells RVT LVT SLVT other]
foreach file $::env(CHECK_ODB) {
  if {![file exists $file]} {
    puts "Vt mix: $file is missing"
    set failed 1
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]

  set count [dict create R 0 L 0 SL 0 other 0]
  set total 0
  # Taps, fillers and decaps are not counted.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr count $vt
    } else {
      dict incr count other
    }
    incr total
  }

  set shares {}
  foreach vt {R L SL} {
    lappend shares [format "%6d (%5.1f%%)" [dict get $count $vt] \
      [expr {$total ? 100.0 * [dict get $count $vt] / $total : 0.0}]]
  }
  set slvt_share [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}]
  set verdict ""
  if {$total == 0} {
    set verdict "  FAIL: no cells"
    set failed 1
  } elseif {$slvt_share > $slvt_limit} {
    set verdict "  FAIL: SLVT above $slvt_limit%"
    set failed 1
  } elseif {$file in $recovered && 100.0 * [dict get $count R] / $total < $rvt_floor} {
    set verdict "  FAIL: RVT below $rvt_floor% after recovery"
    set failed 1
  }
  set label [file rootname [file tail $file]]
  if {$file in $recovered} {
    set label "$label recovered"
  }
  puts [format "%-22s %8d %16s %16s %16s %8d%s" $label $total \
    {*}$shares [dict get $count other] $verdict]
  odb::dbDatabase_destroy $db
}

if {$failed} {
  puts "Vt mix: FAIL"
  exit 1
}
puts "Vt mix: PASS"
