source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# CLOSED DESIGN AT BOTH CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(BPA_SDC)
set_propagated_clock [all_clocks]
source $::env(BPA_FLOW)/corner_report.tcl

# The parasitics are those of the hand-off views, extracted in sessions of
# their own: extraction in this session re-encodes the routed wires, which
# then differ from the closed design's (a trial lost the router's patches on
# 113,000 nets).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_START_SPEF_[string toupper $corner])
}
report_corner_slack vt_before

# SWAPS TO RVT
# The RVT, LVT and SLVT cells of the kit share their outlines and pins, so a
# swap changes no wire and needs no routing. Cells are taken in falling order
# of setup slack at the slow corner, in bands. After each band every swapped
# cell whose own slack fell under the margin goes back to its old master and
# is not tried again, since a band may share one path among several cells.
set block [ord::get_db_block]
set db [ord::get_db]
set margin 10.0     ;# ps of setup slack kept at the slow corner
set hold_margin 1.0 ;# ps of hold slack, since a swap near a clock pin can take some

# After a swap the incremental update leaves the paths under
# set_max_delay -ignore_clock_latency between the clocks with slacks up to
# 600 ps too low, which report_checks does not show. Arrivals are computed
# afresh before each reading.
set bands {300 200 140 100 70 50 35 25}

proc cell_slack {inst {property slack_max}} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc rvt_master {db inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

set tried [dict create]
set swaps [dict create] ;# swapped cell name to its old master
set swapped_total 0
set reverted_total 0
foreach band $bands {
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $tried $name]} {
      continue
    }
    set twin [rvt_master $db $inst]
    if {$twin eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack > $band} {
      lappend swapped [list $inst [[$inst getMaster] getName]]
    }
  }
  foreach entry $swapped {
    lassign $entry inst old
    dict set tried [$inst getName] 1
    dict set swaps [$inst getName] $old
    replace_cell [$inst getName] [[rvt_master $db $inst] getName]
  }

  # Back to the old master where the swap took the margin.
  set reverted 0
  for {set round 0} {$round < 8} {incr round} {
    sta::arrivals_invalid
    set failing {}
    foreach entry $swapped {
      lassign $entry inst old
      if {[[$inst getMaster] getName] eq $old} {
        continue
      }
      set slack [cell_slack $inst]
      set hold [cell_slack $inst slack_min]
      if {($slack ne "" && $slack < $margin) || ($hold ne "" && $hold < $hold_margin)} {
        lappend failing $entry
      }
    }
    if {![llength $failing]} {
      break
    }
    foreach entry $failing {
      lassign $entry inst old
      replace_cell [$inst getName] $old
      incr reverted
    }
  }
  sta::arrivals_invalid
  set kept [expr {[llength $swapped] - $reverted}]
  incr swapped_total $kept
  incr reverted_total $reverted
  puts [format "Vt recovery, band %4d ps: %5d swapped, %5d back, slow setup WNS %.1f ps" $band \
    [llength $swapped] $reverted [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
}

# SLEW AND CAPACITANCE
# An RVT driver is weaker than its LVT twin, so a swap can take a net over
# the slew or capacitance limit that the closure ECO left it just under. The
# swapped cells on each violating net and on the nets up to three stages
# before it go back.
proc is_swapped {swaps inst} {
  set name [$inst getName]
  return [expr {[dict exists $swaps $name] && [[$inst getMaster] getName] ne [dict get $swaps $name]}]
}
proc net_driver {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc electrical_violators {} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -no_line_splits; sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex [regexp -inline {\S+} $line] 0]
    }
  }
  return [lsort -unique $pins]
}
set electrical_reverted 0
for {set round 0} {$round < 8} {incr round} {
  sta::arrivals_invalid
  set back {}
  set violators [electrical_violators]
  foreach pin $violators {
    set cut [string last / $pin]
    # The report prints bus brackets bare; the database escapes them. Until
    # vt-2 such a pin was passed over, which left the enable of bank 6's
    # clock gate at 0.337 ns behind its swapped driver (signoff-vt-1).
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 982 "Pin $pin of the electrical report is not in the database."
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver $block [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    # Every cell on the violating net and on the nets up to three stages
    # before it, drivers and loads: a weaker cell further back slows the
    # edge that each later stage passes on, and a load's twin has another
    # input capacitance.
    set candidates {}
    set nets [list [$iterm getNet]]
    set seen [dict create [[$iterm getNet] getName] 1]
    for {set depth 0} {$depth <= 3} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[lsearch -exact $candidates $cell] < 0} {
            lappend candidates $cell
          }
        }
        set cell [net_driver $block $net]
        if {$cell eq "" || $depth == 3} {
          continue
        }
        foreach input [$cell getITerms] {
          set upstream [$input getNet]
          if {[$input isInputSignal] && $upstream ne "NULL" && [$upstream getSigType] ne "CLOCK"
              && ![$upstream isSpecial] && ![dict exists $seen [$upstream getName]]} {
            dict set seen [$upstream getName] 1
            lappend next $upstream
          }
        }
      }
      set nets $next
    }
    foreach candidate $candidates {
      if {[is_swapped $swaps $candidate]} {
        lappend back [$candidate getName]
      }
    }
  }
  set back [lsort -unique $back]
  if {![llength $back]} {
    break
  }
  foreach name $back {
    replace_cell $name [dict get $swaps $name]
    incr electrical_reverted
  }
}
sta::arrivals_invalid
set left [llength [electrical_violators]]
set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$counted > 0 && $left == 0} {
  utl::error FLW 979 "$counted slew or capacitance violations, none of them read from the report."
}
incr swapped_total -$electrical_reverted
incr reverted_total $electrical_reverted
puts "Vt recovery, slew and capacitance: $electrical_reverted swaps taken back, $left pins over a limit ($counted counted)"
puts "Vt recovery: $swapped_total cells on RVT, $reverted_total swaps taken back"
report_corner_slack vt_after
report_check_types -max_slew -max_capacitance -violators > $reports/vt_after_electrical.rpt

# RESULTS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
exec cp $::env(VT_START_SDC) $results/6_final.sdc
