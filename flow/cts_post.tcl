# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the place of a leaf buffer of the tree that its clock pin
# left. The nearest leaf buffer that clocks flops and reaches the old clock net
# through buffers alone (never behind a clock gate or inverter) is copied
# beside the SRAM's clock pin, on the same input net. The SRAM pin loads 25 fF,
# so on an existing leaf it would arrive late.
set block [ord::get_db_block]

proc buffer_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [$driver getInst] [buffer_root $net] $x $y]
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No leaf of the $root tree for SRAM $name."
  }

  # The copy stands just off the SRAM's pin edge. It is legalized together
  # with the cells that the repair adds.
  set master [$best getMaster]
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - [$master getWidth] - 4 * [$master getHeight]}]
  } else {
    set x [expr {[$box xMax] + 4 * [$master getHeight]}]
  }
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  $buffer setLocation $x [expr {$pin_y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "SRAM %-40s beside %-28s copied from %s" $name [$buffer getName] [$best getName]]
  incr index
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# SDC can find only now. SDC_FILE is no longer set in this stage.
set ::clock_tree_built 1
source $::env(BPA_SDC)

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect

estimate_parasitics -placement
source $::env(BPA_FLOW)/timing_report.tcl
report_stage_timing cts
source $::env(BPA_FLOW)/corner_report.tcl
report_corner_slack cts
