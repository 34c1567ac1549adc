source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Port-register round of the closure ECO, on the routed and filled database
# of the second round. The port budgets count from each clock's mean arrival,
# and the clock check holds every register on a port path within 30 ps of it
# at each corner (scripts/clock_check.tcl). The tree stage aims them within
# 12 ps on estimated wires (flow/cts_post.tcl), but routing moves them: in
# route-6 the est_tvalid register went from -12.0 ps after the tree to
# -31.6 ps at SS on the extracted wires. Here each port register that is
# more than ECO_PORT_WINDOW ps early at SS on the extracted wires gets delay
# stages of the tree's buffer ahead of its clock pin. A late one cannot be
# mended by delay and is only reported. The SS offset is about twice the FF
# one (route-6: -31.6 and -15.6 ps), so SS alone is loaded and judged.
set stem $::env(ECO_STEM)
set window $::env(ECO_PORT_WINDOW)
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 990 "The port-register round loads the slow corner alone, not $::env(CORNERS)."
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
# Parasitics from flow/eco_extract.tcl, written in a session of its own.
read_spef $results/${stem}_before.spef
set ::clock_tree_built 1
source $::env(BPA_SDC)
set_propagated_clock [all_clocks]
source [file dirname $::env(BPA_FLOW)]/scripts/clock_arrivals.tcl
set block [ord::get_db_block]

# Clock pins of the flops (clock gates and SRAMs excepted, as in the check).
proc flop_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(SDF|DFF)} $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Offset of each port register from its clock's mean arrival, in ps: a list
# of {offset clock pin port}, earliest first.
proc port_offsets {flops} {
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  set means {}
  set clock_of {}
  foreach clock {clk ring_clk} {
    set times {}
    foreach pin $flops {
      set time [clock_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
        dict set clock_of [get_full_name $pin] [list $clock $time]
      }
    }
    if {[llength $times]} {
      dict set means $clock [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
  }
  set offsets {}
  dict for {pin port} [port_register_pins $flops] {
    if {![dict exists $clock_of $pin]} {
      utl::error FLW 991 "Port register $pin ($port) gets no clock arrival."
    }
    lassign [dict get $clock_of $pin] clock time
    lappend offsets [list [expr {$time - [dict get $means $clock]}] $clock $pin $port]
  }
  return [lsort -real -index 0 $offsets]
}

proc report_offsets {title offsets} {
  set lines [list $title [format "  %9s  %-9s %-56s %s" "from mean" clock register port]]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $offsets {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry size offset clock pin port
    lappend lines [format "  %+9.1f  %-9s %-56s %s" $offset $clock $pin $port]
  }
  return $lines
}

set flops [flop_clock_pins]
set pin_objects {}
foreach pin $flops {
  dict set pin_objects [get_full_name $pin] $pin
}
set before [port_offsets $flops]
set report_lines [report_offsets "Port registers at SS before the round, [llength $before] registers, window $window ps" $before]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# DELAY STAGES
# One stage of the tree's buffer driving a single clock pin at SS: the tree
# stage's delay stages measure about 32 ps with their wires. Each early
# register takes the number of stages nearest its offset, at least one.
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set stage_delay 32.0
remove_fillers
global_route -start_incremental
set new_insts {}
set changed_nets {}
set mended {}
foreach entry $before {
  lassign $entry offset clock pin port
  if {$offset > $window} {
    lappend report_lines [format "  late, not mended by delay: %s (%s) %+.1f ps" $pin $port $offset]
    continue
  }
  if {$offset >= -$window} {
    continue
  }
  set stages [expr {max(1, int(floor(-$offset / $stage_delay + 0.5)))}]
  set iterm [sta::sta_to_db_pin [dict get $pin_objects $pin]]
  set net [$iterm getNet]
  lappend changed_nets $net
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [llength $new_insts]
    set buffer [odb::dbInst_create $block $delay_master port_ecobuf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block port_econet_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend new_insts $buffer
    lappend changed_nets $net
  }
  $iterm disconnect
  $iterm connect $net
  lappend mended $pin
  lappend report_lines [format "  %s (%s) %+.1f ps: %d stage(s) of %s, aimed at %+.1f ps" $pin $port $offset \
    $stages [$delay_master getName] [expr {$offset + $stages * $stage_delay}]]
}
if {![llength $mended]} {
  lappend report_lines "  no port register more than $window ps early"
}

# PLACEMENT OF THE NEW STAGES
# Every other cell is locked, so that legalization moves only the new ones,
# with a site kept free on each side (flow/route_eco.tcl says why).
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ROUTING OF THE CHANGED CLOCK NETS
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# The new wires are extracted only by the next round (flow/eco_vt_setup.tcl
# reports its slack before repair), and clock-check-final measures the
# offsets on the final extraction; the aim here is the offset plus the
# stages' nominal delay.
lappend report_lines "Worst slack at SS before the round: setup $setup_before ps, hold $hold_before ps"
set report [open $reports/${stem}_port_registers.rpt w]
foreach line $report_lines {
  puts $line
  puts $report $line
}
close $report
puts "ECO: [llength $new_insts] delay stages on [llength $mended] port registers"

# The detailed route runs in a session of its own, as in the other rounds.
write_db $results/${stem}_grt.odb
