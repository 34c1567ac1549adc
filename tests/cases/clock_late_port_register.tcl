# A clock tree in which the register behind est_tvalid gets four extra buffers
# on its clock pin, so it is clocked well after the mean arrival of clk. The
# clock check must reject it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Follow the port through its input buffers to the first flop.
set net [[$block findBTerm est_tvalid] getNet]
set flop ""
while {$flop eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
      break
    }
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq "" && $next eq ""} {
    puts "No flop behind est_tvalid"
    exit 1
  }
  if {$flop eq ""} {
    set net $next
  }
}

set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
lassign [$flop getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  set clock_net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $clock_net
}
$clock_pin connect $clock_net
puts "Clock of [$flop getName] delayed by four buffers"
write_db $::env(CASE_ODB)
