source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Third round of the closure ECO: Vt swaps alone, on the routed and filled
# database of the second round. The RVT, LVT and SLVT cells of the kit share
# their outlines and pins, so a swap changes no wire and needs no routing.
# The second round's new route of the neighbours' nets moved setup on the
# tracker's row_ahead paths from +8.8 ps at repair to -60.9 ps at SS
# (route-3, second round).
set stem $::env(ECO_STEM)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(BPA_SDC)
set_propagated_clock [all_clocks]
source $::env(BPA_FLOW)/corner_report.tcl
# Parasitics from flow/eco_extract.tcl, written in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $results/${stem}_before.spef
}
report_corner_slack ${stem}_before

set block [ord::get_db_block]
set db [ord::get_db]

# The next faster twin of a cell (R to L, L to SL) with the same outline.
proc faster_master {db inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return ""
  }
  set twin [$db findMaster $stem[dict get {R L L SL} $vt]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup {} {
  sta::arrivals_invalid
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# Each pass takes the paths under the margin at the slow corner, one for
# each endpoint, and moves every cell on their data paths that is not on a
# clock net one Vt step faster. A pass that lowers the worst hold slack at
# the fast corner under its margin is taken back whole, and the loop ends.
set swapped [dict create]
set hold_start [worst_hold]
for {set pass 0} {$pass < 6} {incr pass} {
  set wns [worst_setup]
  if {$wns >= $setup_margin} {
    break
  }
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $setup_margin] -sort_by_slack]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set dbpin [sta::sta_to_db_pin $pin]
      if {$dbpin eq "NULL" || $dbpin eq ""} {
        continue
      }
      set inst [$dbpin getInst]
      if {![clocked $inst] && [faster_master $db $inst] ne ""} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  if {![dict size $cells]} {
    puts "ECO Vt: no cell left to swap on [llength $paths] paths"
    break
  }
  set batch {}
  dict for {name inst} $cells {
    lappend batch [list $name [[$inst getMaster] getName]]
    replace_cell $name [[faster_master $db $inst] getName]
  }
  set hold [worst_hold]
  if {$hold < $hold_margin && $hold < $hold_start} {
    foreach entry $batch {
      replace_cell {*}$entry
    }
    puts [format "ECO Vt pass %d: %d cells, hold at FF fell to %.1f ps; taken back" $pass [llength $batch] $hold]
    break
  }
  foreach entry $batch {
    lassign $entry name old
    if {![dict exists $swapped $name]} {
      dict set swapped $name $old
    }
  }
  puts [format "ECO Vt pass %d: %d paths, %d cells one Vt faster, slow setup WNS %.1f to %.1f ps, fast hold WNS %.1f ps" \
    $pass [llength $paths] [llength $batch] $wns [worst_setup] $hold]
}
puts "ECO Vt: [dict size $swapped] cells swapped"
report_corner_slack ${stem}_repaired
report_check_types -max_slew -max_capacitance -violators > $reports/${stem}_electrical.rpt

# No extraction ran in this session, so the routed wires are as read.
write_db $results/${stem}.odb
