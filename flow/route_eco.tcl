source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# One round of the ECO: ECO_INPUT is the routed and filled database it
# starts from, ECO_STEM names what it writes (ECO_STEM_grt.odb), and the
# margins are those of this round.
set stem $::env(ECO_STEM)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set sram_hold_margin $::env(ECO_SRAM_HOLD_MARGIN)

# ROUTED DESIGN AT BOTH CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(BPA_SDC)
set_propagated_clock [all_clocks]
source $::env(BPA_FLOW)/corner_report.tcl

# EXTRACTED PARASITICS
# Global routing's estimate missed what extraction finds (route-2: setup
# -0.05 ps became -55.5 ps, hold +10.0 ps became -16.0 ps, 68 slew misses
# appeared at the slow corner). The repair here works on the routed wires.
# flow/eco_extract.tcl wrote them in a session of its own; the kit has one
# set of extraction rules, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $results/${stem}_before.spef
}
report_corner_slack ${stem}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${stem}_before_electrical.rpt

# STATE BEFORE REPAIR
# Every instance's master, place and status, and every net's pins, so that
# only new and changed cells move and only their nets are routed again.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# REPAIR ON THE ROUTED WIRES
# Margins as in the flow: the hold margin is kept for the slack that a
# parent sees below this block.
global_route -start_incremental

# CLOCK PIN SLEW
# Sign-off holds clock pins to 60 ps at the typical corner only, which is
# about 70.5 ps at the slow one (route-2: 70.9 ps at SS on the pin that read
# 60.3 ps at TT). The driver of each clock net with a sink over 64 ps at the
# slow corner takes the next size up.
set clock_slew_limit 64.0
set larger {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R
  ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
  ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
}
set clock_resized {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $clock_resized} {
    continue
  }
  if {![dict exists $larger $master]} {
    puts [format "ECO: clock pin %s at %.1f ps, its driver %s has no larger size here" \
      [get_full_name $pin] $slew $master]
    continue
  }
  replace_cell [$inst getName] [dict get $larger $master]
  lappend clock_resized [$inst getName]
  puts [format "ECO: clock pin %s at %.1f ps, %s from %s to %s" [get_full_name $pin] $slew \
    [$inst getName] $master [dict get $larger $master]]
}

# The SRAMs' data, address and enable pins take extra hold margin: their
# hold time is 50 ps and their clock leaves come from the register tree, so
# a new route of the tree's wires moves them most (route-3, first round:
# +10 ps at repair became -32.6 ps at FF after routing, on wd_in[46] of bank
# 3). The clock's hold uncertainty in the SDC is 8 ps.
if {$sram_hold_margin > 0} {
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend sram_clocks [sta::find_pin [$inst getName]/clk]
    }
  }
  if {[llength $sram_clocks] != 8} {
    utl::error FLW 980 "[llength $sram_clocks] SRAM clock pins found, not 8."
  }
  set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] $sram_clocks
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_slack ${stem}_repaired

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that legalization moves only the others.
set statuses [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
    # Sites kept free on each side of a changed cell, so that it takes no
    # access point from a neighbour's pin (DRT-1231 in the second round
    # without it, on the scan pins of two flops beside new hold buffers).
    if {$::env(ECO_PAD_SITES) > 0} {
      dpl::set_padding_inst $inst $::env(ECO_PAD_SITES) $::env(ECO_PAD_SITES)
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
puts "ECO: $changed new or resized cells"

# ROUTING OF CHANGED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental
global_connect

# The detailed route runs in a session of its own: with the timing data of
# both corners still loaded it reached 43 GB before a fifth of its first pass.
write_db $results/${stem}_grt.odb
