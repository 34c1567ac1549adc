set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# LIBRARIES AND DATABASE
# The slow corner alone, as the flow's libraries name it.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CHECK_ODB)
set ::env(PLATFORM_DIR) $platform
source [file dirname [file dirname [file normalize [info script]]]]/flow/layer_rc.tcl

# CONSTRAINTS
# Every object that the SDC names must exist: OpenSTA only warns about the rest.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
    fail "SDC: $line"
  }
}

set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $timing_errors {
  fail "timing setup: [lindex $error 0] [lrange $error 1 10]"
}

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  fail "expected 8 SRAM macros, found [llength $macros]"
}

# SUPPLIES
# Every supply pin has a supply net, and each net reaches its fixed cells
# (macros and taps) through the grid and has block pins. Standard cells are
# not on rows yet, so only the fixed cells are traced.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  fail "[llength $floating] supply pins have no supply net, such as [lrange $floating 0 4]"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    fail "supply net $net_name has no grid"
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "supply net $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "Placed design check: FAIL ([llength $failures])"
  exit 1
}
puts "Placed design check: PASS"
