# A stitched design with chain 3 cut open at the SI of its 200th flop, and with
# the SI nets of positions 300 and 310 of chain 9 swapped, which closes ten
# flops into a loop and leaves chain 9 that much shorter. The scan shift
# simulation must fail on these two chains.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The flop at a position of a chain, following SI pins from scan_in.
proc chain_flop {block chain position} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      utl::error FLW 969 "Chain $chain ends before position $position."
    }
    set net [[$next findITerm QN] getNet]
  }
  return $next
}

# CUT
set cut [[chain_flop $block 3 199] findITerm SI]
puts "Cut: SI of [[$cut getInst] getName] left open"
$cut disconnect

# SWAP
set first [[chain_flop $block 9 300] findITerm SI]
set second [[chain_flop $block 9 310] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swap: SI of [[$first getInst] getName] and [[$second getInst] getName]"

write_db $::env(CASE_ODB)
