# DONT USE
# The stock floorplan step repairs timing before any stage has applied the
# dont-use list, so apply it here first.
set_dont_use $::env(DONT_USE_CELLS)

# CORE SIZE FROM THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flop_count
    }
  }
}

# The outline comes from the frozen synthesis at 54% starting utilization,
# twice as wide as tall, in whole rows and sites with the same margin on every
# side. It stays fixed when the RTL changes, since the parent's floorplan holds
# the abstract and the die area is a sign-off limit.
set utilization $::env(BPA_UTILIZATION)
set margin $::env(BPA_CORE_MARGIN)
set core_rows $::env(BPA_CORE_ROWS)
set core_sites $::env(BPA_CORE_SITES)
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core_area [expr {$core_width * $core_height}]
puts "Outline and starting utilization"
puts [format "  standard cells   %8d  %10.1f um2  (%d flops)" $cell_count $cell_area $flop_count]
puts [format "  macros                     %10.1f um2" $macro_area]
puts [format "  core             %7.3f x %7.3f um  %10.1f um2  (%d rows)" \
  $core_width $core_height $core_area $core_rows]
puts [format "  die              %7.3f x %7.3f um  (aspect %.4f)" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization      %.4f  (target %.2f)" \
  [expr {($cell_area + $macro_area) / $core_area}] $utilization]
