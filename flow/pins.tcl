# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# M4 and M5 tracks start at 12 nm and repeat every 48 nm.
proc on_track {position} {
  return [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
}

# The bits of a port bus as the netlist has them, highest first.
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread names from top to bottom between two heights of one vertical edge.
proc place_side {names x bottom top} {
  set count [llength $names]
  set step [expr {($top - $bottom) / $count}]
  set index 0
  foreach name $names {
    set y [on_track [expr {$top - ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary
    incr index
  }
}

proc place_north {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}

# WEST: ESTIMATE STREAM ON M4
# The sideband goes to the tracker in the north band, so it takes the top.
place_side [concat est_tvalid [bus_bits $block est_tuser] [bus_bits $block est_tdata]] \
  0.0 $core_bottom $core_top

# EAST: REPORT STREAM ON M4
place_side [concat rpt_tvalid rpt_tlast [bus_bits $block rpt_tuser] [bus_bits $block rpt_tdata]] \
  $die_width $core_bottom $core_top

# NORTH: CLOCKS, RESETS AND SCAN ENABLE ON M5
set center [expr {$die_width / 2.0}]
place_north clk $center $die_height
place_north rst_n [expr {$center - 2.0}] $die_height
place_north scan_en [expr {$center - 4.0}] $die_height

# NORTH: REGISTER RING
# The ring node sits under these pins, east of the clock, with its own chain.
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [lreverse [bus_bits $block ring_in_data]] \
  ring_out_valid [lreverse [bus_bits $block ring_out_data]] scan_in\[15\] scan_out\[15\]]
set x [expr {$center + 10.0}]
foreach name $ring_pins {
  place_north $name $x $die_height
  set x [expr {$x + 1.0}]
}
set ring_end $x

# NORTH: SCAN CHAINS ON CLK
# Each chain starts and ends above its own slice of the core, outside the
# window that the clock and ring pins take.
set west_length [expr {($center - 6.0) - ($core_left + 2.0)}]
set east_length [expr {($core_right - 2.0) - ($ring_end + 2.0)}]
set slot [expr {($west_length + $east_length) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set along [expr {($chain + 0.5) * $slot}]
  if {$along < $west_length} {
    set x [expr {$core_left + 2.0 + $along}]
  } else {
    set x [expr {$ring_end + 2.0 + $along - $west_length}]
  }
  place_north scan_in\[$chain\] [expr {$x - 0.5}] $die_height
  place_north scan_out\[$chain\] [expr {$x + 0.5}] $die_height
}

# NO PORT LEFT OUT
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 901 "Port [$bterm getName] has no place in the pin plan."
  }
}
