# SCAN CHAIN ORDER ALONG THE CLOCK TREE
# The stitch in global placement orders each chain by location alone, so most
# links join flops on different leaves of the tree, and at the fast corner half
# of the shift paths missed hold (run route-1: 7,338 hold buffers on SI pins).
# Here, once the tree is built and before any repair, each chain keeps its
# flops but visits them leaf by leaf: the flops of one leaf net follow each
# other in their placement order, and the leaves follow the mean placement
# position of their flops.
#
# The chain's end is the flop that scan_out reads, and its head the flop that
# reads scan_in, so the port budgets and the port-register pass count both as
# port registers. A flop behind a clock gate cannot be moved on the tree by
# that pass: the gated ends of route-2 stayed up to 38.9 ps late, and a gated
# head 82.8 ps. Each chain therefore starts and ends on the flops of the free
# tree nearest to its scan pins, never on a synchronizer stage. Where the
# chain holds no such flop, the stitch's choice stays.
#
# A link is rewired by moving the SI pin, never the net: the net that fed the
# old successor of a flop (its QN net, or a repair buffer's output behind it)
# carries that flop's value, and now feeds the new successor. No cell is added
# or removed, and the polarity of every link stays as it was.
#
# Reads RESULTS_DIR/scan_chains.txt from the stitch, writes the new order to
# RESULTS_DIR/scan_chains_cts.txt in the same format.
set block [ord::get_db_block]

proc reorder_si_net {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Scan flop $name of the chain list is not in the design."
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "SI of $name is not connected."
  }
  return $net
}

# True when net can be reached from the QN pin of inst through buffers only.
proc reorder_reaches {inst net} {
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach candidate $frontier {
      if {$candidate eq "NULL"} {
        continue
      }
      if {[$candidate getName] eq [$net getName]} {
        return 1
      }
      foreach iterm [$candidate getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# True when a clock gate lies between the net and the clock's root.
proc reorder_gated {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set chain_file [open $chain_path]
if {[gets $chain_file] ne "chain\tposition\tinstance\tmaster\toutput"} {
  utl::error FLW 972 "$chain_path is not a chain list."
}
set old_chains [dict create]
set masters [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position name master output
  dict lappend old_chains $chain $name
}
close $chain_file
if {[dict size $old_chains] != 16} {
  utl::error FLW 973 "$chain_path lists [dict size $old_chains] chains, not 16."
}

set out [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $out "chain\tposition\tinstance\tmaster\toutput"
set links_before 0
set links_after 0
set ends_moved 0
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set order [dict get $old_chains $chain]
  set count [llength $order]
  set si_nets [lmap name $order {reorder_si_net $block $name}]

  # Carrier of each flop's value: the SI net of its old successor, and for the
  # last flop the net of the scan_out buffer.
  set carrier [dict create]
  for {set index 0} {$index < $count - 1} {incr index} {
    set name [lindex $order $index]
    set net [lindex $si_nets [expr {$index + 1}]]
    if {![reorder_reaches [$block findInst $name] $net]} {
      utl::error FLW 974 "Chain $chain: [$net getName] is not reached from $name, so the chain list does not match the design."
    }
    dict set carrier $name $net
  }
  set head_net [lindex $si_nets 0]
  set last [lindex $order end]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 976 "Chain $chain has no scan_out buffer."
  }
  set out_input [$out_buffer findITerm A]
  set out_net [$out_input getNet]
  if {$out_net eq "NULL" || ![reorder_reaches [$block findInst $last] $out_net]} {
    utl::error FLW 977 "Chain $chain: the scan_out buffer is not reached from $last."
  }
  dict set carrier $last $out_net

  # Chain end: the nearest free flop whose own QN net carries its value, so
  # that moving the end leaves no buffer without a load.
  lassign [$out_buffer getLocation] pin_x pin_y
  set end $last
  set best ""
  foreach name $order {
    set inst [$block findInst $name]
    set qn [[$inst findITerm QN] getNet]
    if {[regexp {_sync\.} $name] || [reorder_gated [[$inst findITerm CLK] getNet]]
        || ($name ne $last && [$qn getName] ne [[dict get $carrier $name] getName])} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set end $name
    }
  }
  if {$end ne $last} {
    incr ends_moved
  }

  # Chain head: scan_in's register, likewise the nearest free flop.
  set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set head [lindex $order 0]
  set best ""
  foreach name $order {
    set inst [$block findInst $name]
    if {$name eq $end || [regexp {_sync\.} $name] || [reorder_gated [[$inst findITerm CLK] getNet]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set head $name
    }
  }
  if {$head eq $end} {
    utl::error FLW 978 "Chain $chain has a single flop."
  }

  # Leaves in the mean old position of their flops; the head's leaf first
  # and the end's leaf last.
  set first_leaf [[[[$block findInst $head] findITerm CLK] getNet] getName]
  set last_leaf [[[[$block findInst $end] findITerm CLK] getNet] getName]
  set members [dict create]
  set positions [dict create]
  set index 0
  set previous_leaf ""
  foreach name $order {
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if {$leaf eq $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
    if {$name ne $end && $name ne $head} {
      dict lappend members $leaf $name
    }
    dict lappend positions $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf indices} $positions {
    set mean [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    if {$leaf eq $last_leaf} {
      set mean 1e12
    } elseif {$leaf eq $first_leaf} {
      set mean -1
    }
    lappend keyed [list $mean $leaf]
  }
  set new_order [list $head]
  foreach entry [lsort -real -index 0 $keyed] {
    set leaf [lindex $entry 1]
    if {[dict exists $members $leaf]} {
      lappend new_order {*}[dict get $members $leaf]
    }
  }
  lappend new_order $end
  if {[llength $new_order] != $count || [lsort $new_order] ne [lsort $order]} {
    utl::error FLW 975 "Chain $chain: the new order does not hold the same flops."
  }

  # Rewire: every SI pin off its net first, then onto the new one, and
  # scan_out's buffer onto the end.
  foreach name $new_order {
    [[$block findInst $name] findITerm SI] disconnect
  }
  $out_input disconnect
  $out_input connect [[[$block findInst $end] findITerm QN] getNet]
  set net $head_net
  set previous_leaf ""
  set position 0
  foreach name $new_order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf eq $previous_leaf} {
      incr links_after
    }
    set previous_leaf $leaf
    puts $out "$chain\t$position\t$name\t[[$inst getMaster] getName]\tQN"
    if {$name ne $end} {
      set net [dict get $carrier $name]
    }
    incr position
  }
  incr total $count
}
close $out
puts [format "Scan reorder: %d flops, links within one leaf %d before and %d after (of %d), %d chain ends moved" \
  $total $links_before $links_after [expr {$total - 16}] $ends_moved]
