set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok:   $message"
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set config [read [open $root/flow/config.mk]]

proc setting {name} {
  upvar #0 config config
  if {![regexp -line "^export $name\\s*=\\s*(\[^#\]*)" $config -> value]} {
    fail "flow/config.mk does not set $name"
    return ""
  }
  return [string trim $value]
}

foreach name {CHECK_ODB CHECK_SYNTH_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "Floorplan check: FAIL, $name is missing"
    exit 1
  }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.002} {
  fail [format "die is %.3f x %.3f um, aspect %.4f instead of 2" [microns [$die dx]] [microns [$die dy]] $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells of the synthesized netlist plus the macros, over the core.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$synth_area / $core_area}]
set target [setting BPA_UTILIZATION]
if {$target ne 0.54} {
  fail "flow/config.mk sets the utilization to $target instead of 0.54"
}
if {abs($utilization - 0.54) > 0.005} {
  fail [format "utilization at the floorplan %.4f, target 0.54" $utilization]
} else {
  pass [format "utilization at the floorplan %.4f" $utilization]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "      utilization of this database %.4f" [expr {$placed_area / $core_area}]]

# PIN SIDES
proc pin_side {bterm} {
  upvar #0 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

set misplaced 0
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  if {[string match est_* $name]} {
    set side west
    set layer M4
  } elseif {[string match rpt_* $name]} {
    set side east
    set layer M4
  } elseif {[regexp {^(ring_|scan_|clk$|rst_n$)} $name]} {
    set side north
    set layer M5
  } else {
    fail "port $name has no side in the pin plan"
    incr misplaced
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
    incr misplaced
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set pin_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set actual [pin_side $bterm]
  if {$actual ne $side || $pin_layer ne $layer} {
    fail "port $name is on the $actual edge on $pin_layer, expected $side on $layer"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$port_count ports on their edges and layers"
}

# MACROS
# Banks in order from west to east, flush with the south core edge. Even banks
# face west and odd banks east, judged by where their signal pins lie.
set keepout_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set keepout_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    fail "SRAM [$inst getName] has no bank number"
    continue
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set previous_right -1
set macro_faults 0
dict for {index inst} $banks {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set faces [expr {[$pin_box xMin] == [$box xMin] ? "west" : ([$pin_box xMax] == [$box xMax] ? "east" : "neither")}]
  set wanted [expr {$index % 2 ? "east" : "west"}]
  if {$faces ne $wanted} {
    fail "bank $index faces $faces ([$inst getOrient]), expected $wanted"
    incr macro_faults
  }
  if {[$box yMin] != [$core yMin]} {
    fail "bank $index is not flush with the south core edge"
    incr macro_faults
  }
  if {[$box xMin] < $previous_right} {
    fail "bank $index is out of order from west to east"
    incr macro_faults
  }
  set previous_right [$box xMax]
}
if {!$macro_faults} {
  pass "8 banks in order on the south core edge, even banks facing west and odd banks east"
}

# KEEP-OUTS
# No row reaches into the keep-out around an SRAM. Once the cells are legal
# (every origin on a row and a site), none may overlap it either. Global
# placement is not legal yet, so there the rows alone are judged.
set keepout_faults 0
dict for {index inst} $banks {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $keepout_x}]
  set right [expr {[$box xMax] + $keepout_x}]
  set top [expr {[$box yMax] + $keepout_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top} {
      fail "row [$row getName] reaches into the keep-out of bank $index"
      incr keepout_faults
      break
    }
  }
}
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$inst getOrigin] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
    set legal 0
    break
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell_box [$inst getBBox]
  dict for {index macro} $banks {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $keepout_x && [$cell_box xMin] < [$box xMax] + $keepout_x
        && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax] + $keepout_y} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders standard cells overlap an SRAM keep-out"
  incr keepout_faults
}
if {!$keepout_faults} {
  pass [format "keep-outs of %.2f x %.2f um around every SRAM are free of %s" \
    [microns $keepout_x] [microns $keepout_y] [expr {$legal ? "rows and cells" : "rows (cells not legal yet)"}]]
}

# ROUTING LAYERS
# Signals on M1 to M7, supplies only above.
set layer_faults 0
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "flow/config.mk routes signals up to [setting MAX_ROUTING_LAYER] instead of M7"
  incr layer_faults
}
set tech [$db getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
          fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
          incr layer_faults
          break
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_signal} {
        fail "signal net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
    incr layer_faults
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      fail "supply net $net_name has no mesh on $layer"
      incr layer_faults
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne {M8 M9}} {
    fail "supply net $net_name has pins on [lsort -unique $pin_layers], expected M8 and M9"
    incr layer_faults
  }
}
if {!$layer_faults} {
  pass "signals on M1 to M7, supply mesh and pins on M8 and M9"
}

# SCAN CHAINS
# Before stitching every SI is tied. Once stitched, each of the 16 chains runs
# from scan_in to scan_out, through flops of one clock only: chain 15 on
# ring_clk, the others on clk.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set scan_flops {}
set tied 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL" && [string match scan_tie_* [$si_net getName]]} {
    incr tied
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
} elseif {$tied == [llength $scan_flops]} {
  pass "[llength $scan_flops] scan flops, chains not stitched yet (every SI tied)"
} else {
  set visited [dict create]
  set chain_faults 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $visited [$next getName]]} {
        fail "chain $chain passes [$next getName] twice"
        incr chain_faults
        break
      }
      dict set visited [$next getName] $chain
      set clock [clock_source [$next findITerm CLK]]
      if {$clock ne $wanted_clock} {
        fail "chain $chain holds [$next getName] clocked by '$clock'"
        incr chain_faults
      }
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    # The stitch puts one output buffer between the last flop and scan_out.
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getBTerms]]} {
          set net $out
          break
        }
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
      fail "chain $chain does not end on scan_out\[$chain\]"
      incr chain_faults
    }
    puts "      chain $chain: $length flops"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
    incr chain_faults
  }
  if {!$chain_faults} {
    pass "16 chains hold all [llength $scan_flops] scan flops"
  }
}

if {[llength $failures]} {
  puts "Floorplan check: FAIL ([llength $failures])"
  exit 1
}
puts "Floorplan check: PASS"
