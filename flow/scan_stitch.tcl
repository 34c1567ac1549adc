# SCAN CHAIN STITCH
# Chains 0 to 14 share the flops on clk, chain 15 takes those on ring_clk. Each
# clk chain covers a vertical slice of the core under its own pair of north
# pins and runs down one half of the slice and back up the other, so that both
# ends sit close to the pins. Within a half the order is a serpentine over
# horizontal bands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set ring_chain 15

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input that a clock or data value passes through: CLK for a clock gate,
# otherwise the only signal input of a buffer or inverter.
proc stitch_through {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin isInputSignal]} {
    return $clock_pin
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 960 "No scan flops to stitch."
}

set domain_flops [dict create clk {} ring_clk {}]
foreach flop $flops {
  set iterm [$flop findITerm CLK]
  set inversions 0
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [stitch_driver $net]
    if {$driver eq ""} {
      break
    }
    set gate [$driver getInst]
    if {[string match *INV* [[$gate getMaster] getName]]} {
      incr inversions
    }
    set iterm [stitch_through $gate]
    if {$iterm eq ""} {
      utl::error FLW 961 "Clock of [$flop getName] passes through [$gate getName] ([[$gate getMaster] getName])."
    }
  }
  if {![dict exists $domain_flops $source]} {
    utl::error FLW 962 "Clock of [$flop getName] comes from '$source', not from clk or ring_clk."
  }
  # Flops of both edges in one chain would need lockup latches.
  if {$inversions % 2} {
    utl::error FLW 963 "[$flop getName] is clocked on the falling edge of $source."
  }
  dict lappend domain_flops $source $flop
}

# SYNCHRONIZER FIRST STAGES
# A bpa_sync stage is a later one when its D comes from another stage of the
# same instance, through buffers or inverters at most.
set sync_groups [dict create]
foreach flop $flops {
  if {[regexp {^(.*_sync)\.} [$flop getName] -> group]} {
    dict lappend sync_groups $group $flop
  }
}
set first_stages [dict create]
dict for {group stages} $sync_groups {
  set found 0
  foreach flop $stages {
    set iterm [$flop findITerm D]
    set later 0
    for {set depth 0} {$depth < 8} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        break
      }
      set driver [stitch_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[lsearch -exact $stages $inst] >= 0} {
        set later 1
        break
      }
      set iterm [stitch_through $inst]
      if {$iterm eq ""} {
        break
      }
    }
    if {!$later} {
      dict set first_stages [$flop getName] 1
      incr found
    }
  }
  if {$found != 1} {
    utl::error FLW 964 "Synchronizer $group has $found first stages."
  }
}
puts "Scan stitch: synchronizer first stages kept off the chain ends: [dict keys $first_stages]"

# CHAIN ORDER
proc flop_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# One half of a slice, as a serpentine over horizontal bands. With an even
# number of bands the way down and the way up both start and end next to the
# middle of the slice, so the two halves meet in the bottom band.
proc serpentine {entries middle downwards} {
  if {[llength $entries] == 0} {
    return {}
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set top [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, $top - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bands [expr {max(2, 2 * round(sqrt($height * [llength $entries] / (3.0 * $width)) / 2.0))}]
  set band_height [expr {double($height) / $bands}]
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    set band [expr {min($bands - 1, int(($top - $y) / $band_height))}]
    set distance [expr {abs($x - $middle)}]
    if {$band % 2 == ($downwards ? 1 : 0)} {
      set distance [expr {-$distance}]
    }
    if {!$downwards} {
      set band [expr {$bands - 1 - $band}]
    }
    lappend keyed [list $band $distance $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc slice_order {entries west_first} {
  set sorted [lsort -integer -index 1 $entries]
  set half [expr {([llength $sorted] + 1) / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  if {[llength $east]} {
    set middle [expr {([lindex $west end 1] + [lindex $east 0 1]) / 2}]
  } else {
    set middle [lindex $west end 1]
  }
  if {$west_first} {
    return [concat [serpentine $west $middle 1] [serpentine $east $middle 0]]
  }
  return [concat [serpentine $east $middle 1] [serpentine $west $middle 0]]
}

set chains [dict create]
set core_entries {}
foreach flop [dict get $domain_flops clk] {
  lappend core_entries [concat $flop [flop_center $flop]]
}
set core_entries [lsort -integer -index 1 $core_entries]

# Slices from west to east go to the chains in the order of their pins.
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_order [list $chain [pin_x $block scan_in\[$chain\]]]
}
set chain_order [lsort -integer -index 1 $chain_order]
set count [llength $core_entries]
set start 0
set slice 0
foreach pair $chain_order {
  set chain [lindex $pair 0]
  set length [expr {$count / $core_chains + ($slice < $count % $core_chains ? 1 : 0)}]
  set entries [lrange $core_entries $start [expr {$start + $length - 1}]]
  set west_first [expr {[pin_x $block scan_in\[$chain\]] <= [pin_x $block scan_out\[$chain\]]}]
  dict set chains $chain [slice_order $entries $west_first]
  incr start $length
  incr slice
}

set ring_entries {}
foreach flop [dict get $domain_flops ring_clk] {
  lappend ring_entries [concat $flop [flop_center $flop]]
}
set west_first [expr {[pin_x $block scan_in\[$ring_chain\]] <= [pin_x $block scan_out\[$ring_chain\]]}]
dict set chains $ring_chain [slice_order $ring_entries $west_first]

# A chain must not end on a synchronizer's first stage, so the last other flop
# is moved to the end.
dict for {chain order} $chains {
  if {[llength $order] == 0} {
    utl::error FLW 965 "Scan chain $chain has no flops."
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 966 "Scan chain $chain holds only synchronizer first stages."
  }
  dict set chains $chain [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# CONNECTIONS
# Every SI is still on its own scan_tie net, and scan_out on a tie from the
# netlist. The tie cell and its net go once the pin has its chain net.
proc remove_tie {net} {
  set driver [stitch_driver $net]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 967 "Net [$net getName] is not driven by a tie cell."
  }
  odb::dbInst_destroy [$driver getInst]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance\tmaster\toutput"
for {set chain 0} {$chain < 16} {incr chain} {
  set input_port [$block findBTerm scan_in\[$chain\]]
  set output_port [$block findBTerm scan_out\[$chain\]]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $net
  }
  set wire 0
  set previous [list [pin_x $block scan_in\[$chain\]] [[[lindex [$input_port getBPins] 0] getBBox] yMin]]
  set position 0
  foreach flop [dict get $chains $chain] {
    set scan_input [$flop findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net eq "NULL" || ![string match scan_tie_* [$tie_net getName]]} {
      utl::error FLW 968 "SI of [$flop getName] is not on a scan tie: the chains are stitched already."
    }
    $scan_input disconnect
    remove_tie $tie_net
    $scan_input connect $net
    set net [output_net $block $flop]

    set center [flop_center $flop]
    set wire [expr {$wire + abs([lindex $center 0] - [lindex $previous 0]) + abs([lindex $center 1] - [lindex $previous 1])}]
    set previous $center
    puts $chain_file "$chain\t$position\t[$flop getName]\t[[$flop getMaster] getName]\tQN"
    incr position
  }

  set port_net [$output_port getNet]
  if {$port_net ne "NULL"} {
    $output_port disconnect
    remove_tie $port_net
  }
  # The flow buffers its ports before the chains exist, so each scan_out gets
  # its own output buffer here, on the core's edge next to the pin.
  set core [$block getCoreArea]
  set pin_box [[lindex [$output_port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm Y] connect $port_net
  $output_port connect $port_net
  set wire [expr {$wire + abs([pin_x $block scan_out\[$chain\]] - [lindex $previous 0]) \
    + abs([[[lindex [$output_port getBPins] 0] getBBox] yMin] - [lindex $previous 1])}]

  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts [format "Scan chain %2d: %5d flops on %-8s %7.0f um" $chain $position $clock [expr {double($wire) / $dbu}]]
}
close $chain_file

# The report that follows needs the new nets.
estimate_parasitics -placement
