# Writes the die, core, placed instances and signal pins of PICTURE_ODB as boxes for layout_picture.py.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PICTURE_ODB)
set block [[$db getChip] getBlock]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES BY KIND
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
    set kind flop
  } elseif {[regexp {^(TAPCELL|TIE)} $master]} {
    set kind tap
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
