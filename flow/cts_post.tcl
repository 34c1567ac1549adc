# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM goes onto the nearest leaf of the tree that its clock pin left:
# a net driven by a tree buffer that clocks flops and that reaches the old
# clock net through buffers alone, so never behind a clock gate or inverter.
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
  lappend leaves [list $net [buffer_root $net] $x $y]
}

foreach entry $::sram_clock_pins {
  lassign $entry name root
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No leaf of the $root tree for SRAM $name."
  }
  $iterm connect $best
  puts [format "SRAM %-40s on %-24s %6.1f um from its buffer" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# SCAN ORDER
# Chains follow the leaves of the tree before hold repair sees them.
source $::env(BPA_FLOW)/scan_reorder.tcl

# GATED BRANCHES
# The tree builder clocks many gated branches of clk well ahead of the free
# tree (its registers spread over 230 ps), which costs setup at the gates'
# enables and hold buffers everywhere. Every gate whose registers arrive early
# on average gets delay stages of the tree's buffer ahead of its clock pin,
# until they meet the mean arrival of the free registers at the slow corner.
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $inst]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list root $net]
}

proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set stage_delay 32.0 ;# ps of one stage at the slow corner, the next pass takes up the rest
set stages_added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set free [dict create]
  set gated [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [slow_arrival $pin]
    lassign [clock_source [$iterm getNet]] kind source
    if {$time eq "" || $kind eq ""} {
      continue
    }
    if {$kind eq "gate"} {
      dict lappend gated [$source getName] $time
    } else {
      dict lappend free [$source getName] $time
    }
  }

  set delayed 0
  dict for {gate_name times} $gated {
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    lassign [clock_source [$clock_pin getNet]] kind root
    if {$kind ne "root" || ![dict exists $free [$root getName]]} {
      continue
    }
    set early [expr {[mean [dict get $free [$root getName]]] - [mean $times]}]
    set stages [expr {int(floor($early / $stage_delay + 0.5))}]
    if {$stages < 1} {
      continue
    }
    lassign [$gate getLocation] x y
    set net [$clock_pin getNet]
    $clock_pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master gate_delaybuf_$stages_added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block gate_delaynet_$stages_added]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr stages_added
    }
    $clock_pin connect $net
    incr delayed
  }
  puts "Gated branches, pass $pass: $delayed gates delayed, $stages_added delay stages in all"
  if {!$delayed} {
    break
  }
}

# NON-DEFAULT RULES
# The tree builder gives the root of every gated branch the double-spacing
# rule: 425 nets in run route-1, each a short net among dense logic. Where the
# tracker's clock gates stand side by side, detailed routing kept its last
# violations for over an hour (route-1, iteration 5: all 163 in one window of
# 28 x 15 um, most on the g_table entry clock nets). The rule stays on the
# nets above the clock gates only.
set ndr_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set above $net
  set gated 0
  while {[set driver [$above getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set above [[$inst findITerm A] getNet]
  }
  if {$gated} {
    $net setNonDefaultRule NULL
    incr ndr_removed
  }
}
puts "Non-default rules taken off $ndr_removed nets below clock gates"

# PORT REGISTERS
# The port budgets count from each clock's mean arrival, and the registers on
# port paths must lie within 30 ps of it. The tree builder clocks the input
# registers beside the west pins about 100 ps late. A late group of registers
# gets a new leaf buffer of its own, fed from the tree net above whose arrival
# leaves room for that buffer. An early group gets delay stages ahead of it.
proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [$net getName]
}

# Nets above a register's clock net, up to a clock gate or the port, each with
# the arrival at the buffer input that it feeds.
proc tree_ancestors {net} {
  set ancestors {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set time [slow_arrival [sta::find_pin [$inst getName]/A]]
    if {$time eq ""} {
      break
    }
    lappend ancestors [list $net $time]
  }
  return $ancestors
}

set port_registers [dict create]
foreach port [get_ports -quiet [all_inputs]] {
  if {[get_full_name $port] in {clk ring_clk scan_en rst_n ring_rst_n}} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [$end instance]] 1
  }
}
foreach port [get_ports -quiet [all_outputs]] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    dict set port_registers [get_full_name [$start instance]] 1
  }
}

set port_window 12.0 ;# ps, aimed well inside the 30 ps limit to leave room for the fast corner and routing
set leaf_delay 24.0  ;# ps of a new leaf buffer and its short wire at the slow corner
set port_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set roots [dict create]
  set candidates {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set time [slow_arrival $pin]
    set root [tree_root [$iterm getNet]]
    if {$time eq "" || $root eq ""} {
      continue
    }
    dict lappend arrivals $root $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend candidates [list $iterm $root $time]
    }
  }
  set means [dict create]
  dict for {root times} $arrivals {
    dict set means $root [mean $times]
  }

  # Late and early registers grouped by the net that clocks them
  set late [dict create]
  set early [dict create]
  set worst 0.0
  foreach candidate $candidates {
    lassign $candidate iterm root time
    set offset [expr {$time - [dict get $means $root]}]
    set worst [expr {max($worst, abs($offset))}]
    set key [[$iterm getNet] getName]
    if {$offset > $port_window} {
      dict lappend late $key [list $iterm $offset [dict get $means $root]]
    } elseif {$offset < -$port_window} {
      dict lappend early $key [list $iterm $offset [dict get $means $root]]
    }
  }
  puts [format "Port registers, pass %d: %d, worst %.1f ps from the mean, %d late and %d early nets" \
    $pass [llength $candidates] $worst [dict size $late] [dict size $early]]
  if {![dict size $late] && ![dict size $early]} {
    break
  }

  dict for {net_name members} $late {
    set target [lindex $members 0 2]
    set source ""
    foreach ancestor [tree_ancestors [$block findNet $net_name]] {
      lassign $ancestor net time
      set source $net
      if {$time + $leaf_delay <= $target + $port_window / 2} {
        break
      }
    }
    if {$source eq ""} {
      continue
    }
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 0] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [odb::dbInst_create $block $delay_master port_leafbuf_$port_buffers]
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block port_leafnet_$port_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr port_buffers
  }

  dict for {net_name members} $early {
    set offset [mean [lmap member $members {lindex $member 1}]]
    set stages [expr {int(floor(-$offset / $stage_delay + 0.5))}]
    if {$stages < 1} {
      continue
    }
    lassign [[lindex $members 0 0] getAvgXY] found x y
    set net [$block findNet $net_name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master port_delaybuf_$port_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block port_delaynet_$port_buffers]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr port_buffers
    }
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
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
