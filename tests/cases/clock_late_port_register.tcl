# A clock tree in which the first input register reached from a data port
# through buffers alone gets four extra buffers on its clock pin, so it is
# clocked well after the mean arrival of clk. The clock check must name it.
# Its name goes to CASE_ODB.flop for the make target to look for.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Breadth-first from each data input, in name order, through buffers only.
proc flop_behind {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return [$iterm getInst]
        }
        if {[string match BUF* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set flop ""
set port ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
      || [regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$} $name]} {
    continue
  }
  set flop [flop_behind [$bterm getNet]]
  if {$flop ne ""} {
    set port $name
    break
  }
}
if {$flop eq ""} {
  puts "No input register behind a data port through buffers alone"
  exit 1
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
set flop_name [string map {\\ {}} [$flop getName]]
puts "Clock of $flop_name (port $port) delayed by four buffers"
set name_file [open $::env(CASE_ODB).flop w]
puts $name_file $flop_name
close $name_file
write_db $::env(CASE_ODB)
