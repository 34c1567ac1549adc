# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and above. The M5 values (19 ohm/um) give the tree builder and the repair
# after it a closer insertion delay.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own and
# clock them well ahead of their bank registers. Their clock pins come off the
# clock net here and go onto a leaf of the register tree in cts_post.tcl. The
# hook runs inside a procedure, so the list is kept in a global.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
