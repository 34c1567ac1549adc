# Bounds on the utilization of a placed or routed database, in percent. The
# synthesized netlist fills 53.87% of the core. Floorplan and global placement
# remove the synthesis buffers before repair sizes and buffers again, so a
# placed design may come out slightly below that, and below 50% cells have
# been lost. The tree, hold buffers and routing repair add a few points
# (place-2 rose from 53.9% to 59% by detailed placement, and route-trial-1
# added 11,390 hold buffers, about 2% of the core). Above 70% repair has run
# away and the rows no longer leave room for the router.
set lowest 50.0
set highest 70.0

set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE OF THE PLAN
set root [file dirname [file dirname [file normalize [info script]]]]
set plan_file $root/doc/plan.rst
if {[catch {open $plan_file} channel]} {
  puts "Utilization check: FAIL, cannot read $plan_file"
  exit 1
}
set plan [read $channel]
close $channel

set section ""
regexp {\nSize and outline\n-+\n(.*?)\n[^\n]+\n-+\n} $plan -> section
set plan_utilization ""
regexp {At ([0-9.]+)% starting\s+utilization} $section -> plan_utilization
set outline [dict create]
foreach name {core die} {
  if {[regexp "\\*\\s+-\\s+$name\\s+-\\s+(\[0-9.\]+)\\s+-\\s+(\[0-9.\]+)" $section -> width height]} {
    dict set outline $name [list $width $height]
  }
}
if {$plan_utilization eq "" || [dict size $outline] != 2} {
  puts "Utilization check: FAIL, no outline found in section \"Size and outline\" of $plan_file"
  exit 1
}

# DATABASE
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  puts "Utilization check: FAIL, CHECK_ODB is not set"
  exit 1
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "Utilization check: FAIL, $::env(CHECK_ODB) is missing"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "Utilization of [file tail $::env(CHECK_ODB)]"

foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  lassign [dict get $outline $name] plan_width plan_height
  set width [microns [$box dx]]
  set height [microns [$box dy]]
  set text [format "%s %.3f x %.3f um, plan %.3f x %.3f um" $name $width $height $plan_width $plan_height]
  if {abs($width - $plan_width) > 0.0005 || abs($height - $plan_height) > 0.0005} {
    fail $text
  } else {
    pass $text
  }
}

# AREAS
# Fill and decaps are left out, taps are counted with the cells.
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set tap_count 0
set macro_area 0.0
set macro_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_count
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "      standard cells %8d  %10.1f um2  (%d taps, %.1f um2)" $cell_count $cell_area $tap_count $tap_area]
puts [format "      macros         %8d  %10.1f um2" $macro_count $macro_area]
puts [format "      core                     %10.1f um2" $core_area]
puts [format "      utilization    %7.2f%%  (plan %s%% at the start)" $utilization $plan_utilization]

# UTILIZATION
if {$unplaced} {
  fail "$unplaced of $cell_count standard cells are not placed, so this is no placed or routed database"
} elseif {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.2f%% outside %.0f%% to %.0f%%" $utilization $lowest $highest]
} else {
  pass [format "utilization %.2f%% within %.0f%% to %.0f%%" $utilization $lowest $highest]
}

if {[llength $failures]} {
  puts "Utilization check: FAIL ([llength $failures])"
  exit 1
}
puts "Utilization check: PASS"
