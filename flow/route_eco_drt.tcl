source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source_env_var_if_exists PLATFORM_TCL
set stem $::env(ECO_STEM)
read_db $results/${stem}_grt.odb

# DETAILED ROUTE
# With ECO_FULL_ROUTE = 1 every signal wire goes and the whole design is
# routed again in detail from the global routes. The first round did so,
# since its repair session had extracted in memory and written wires that
# the router could not read (3.4 million violations in its first iteration,
# where a fresh route starts near 24,000); otherwise the nets that kept their
# pins keep their wires.
set block [ord::get_db_block]
# A new or resized cell can take the access points of its neighbours' pins:
# the second round stopped with DRT-1231 on the scan enable pin of a flop
# next to new hold buffers. So the nets of every unchanged cell within
# half a micron of a changed one are routed again too (clock nets excepted,
# whose wires set the tree's latency). Changed cells are those that are new
# or have another master or place than in the round's start database.
proc neighbour_nets {block start_file} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set before [dict create]
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  odb::dbDatabase_destroy $start_db
  set changed {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $before $name] || [dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      lappend changed $inst
    } else {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
    }
  }
  set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nets [dict create]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    dict for {y entries} $rows {
      if {$y > $y1 || $y < $y0 - 2 * $reach} {
        continue
      }
      foreach entry $entries {
        lassign $entry ex0 ex1 ey0 ey1 other
        if {$ex1 < $x0 || $ex0 > $x1 || $ey1 < $y0 || $ey0 > $y1} {
          continue
        }
        incr neighbours
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  puts "ECO: [llength $changed] changed cells, $neighbours neighbours, [dict size $nets] of their nets"
  return [dict values $nets]
}

if {!$::env(ECO_FULL_ROUTE)} {
  set removed 0
  foreach net [neighbour_nets $block $results/$::env(ECO_START)] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO: wires of $removed neighbour nets removed before detailed routing"
}
# Instances whose signal nets are routed again from scratch as well. An
# incremental detailed route can stop with DRT-1231 (a pin without access
# point) on a pin of an unchanged cell whose nets kept their wires (route-3,
# second round: the same two scan pins in four tries, with 1,031 and with 71
# changed cells). The make rule (ECO_ROUTE in flow/flow.mk) then appends the
# instances of the pins that the router's log names to ECO_REROUTE_FILE
# (scripts/drt_access_pins.py) and runs this script again from the same
# global-route database, which then removes the wires of those instances'
# nets as well.
# A name as the database has it (brackets escaped), with a doubled backslash
# taken as one, or as the log prints it without escapes.
proc find_named_inst {block name} {
  set plain [string map [list "\\\\" "\\"] $name]
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] [string map [list "\\" ""] $plain]]
  foreach candidate [list $name $plain $escaped] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 981 "ECO_REROUTE_FILE names $name, which is not in the design."
}
if {!$::env(ECO_FULL_ROUTE) && [info exists ::env(ECO_REROUTE_FILE)]
    && [file exists $::env(ECO_REROUTE_FILE)]} {
  set removed 0
  set handle [open $::env(ECO_REROUTE_FILE)]
  set names [regexp -all -inline {\S+} [read $handle]]
  close $handle
  foreach name $names {
    set inst [find_named_inst $block $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
  }
  puts "ECO: wires of $removed nets of [llength $names] instances named by DRT-1231 removed"
}
if {$::env(ECO_FULL_ROUTE)} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO: wires of $removed nets removed before detailed routing"
}
set route_args [list -output_drc $reports/${stem}_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
check_antennas -report_file $reports/${stem}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "The ECO left unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/${stem}.odb
