# Why an ECO route stopped with DRT-1231 on a pin: for each named instance,
# its place, whether the round changed it, the nearest changed cell, and for
# each of its signal nets the pin count, whether the net reaches a changed
# cell (its wire then goes before the route) and whether it still has a wire.
# PROBE_ODB the round's global-route database, PROBE_START the round's start
# database, PROBE_INSTS instance names as the database has them.
set db [ord::get_db]
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PROBE_START)
set before [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
odb::dbDatabase_destroy $start_db
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
    dict set changed $name $inst
  }
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts "probe: [dict size $changed] changed cells"
# The nets whose wires the ECO route removes as neighbours' nets: those of
# every unchanged cell within half a micron of a changed one, clock nets
# excepted (flow/route_eco_drt.tcl).
set reach [expr {round(0.5 * $unit)}]
set boxes {}
dict for {other cell} $changed {
  set box [$cell getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set neighbour_nets [$net getName] 1
      }
    }
    break
  }
}
puts "probe: [dict size $neighbour_nets] neighbour nets"
foreach name [regexp -all -inline {\S+} $::env(PROBE_INSTS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "probe: FAIL, $name is not in the design"
    exit 1
  }
  lassign [$inst getLocation] x y
  set nearest 1e12
  set nearest_name ""
  dict for {other cell} $changed {
    lassign [$cell getLocation] ox oy
    set d [expr {hypot($ox - $x, $oy - $y) / $unit}]
    if {$d < $nearest} {
      set nearest $d
      set nearest_name $other
    }
  }
  puts [format "probe: %s %s at (%.3f, %.3f) um, changed %s, nearest changed cell %.1f um (%s)" \
    $name [[$inst getMaster] getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}] \
    [dict exists $changed $name] $nearest $nearest_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set reaches 0
    foreach other [$net getITerms] {
      if {[dict exists $changed [[$other getInst] getName]]} {
        set reaches 1
        break
      }
    }
    puts [format "probe:   %-4s net %s, %s, %d pins, reaches a changed cell %d, neighbour net %d, wire %s" \
      [[$iterm getMTerm] getName] [$net getName] [$net getSigType] [llength [$net getITerms]] \
      $reaches [dict exists $neighbour_nets [$net getName]] [expr {[$net getWire] ne "NULL"}]]
  }
}
