# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# SDFH has QN only, like DFFHQN, so the function is unchanged and the chains
# will invert. SE goes to scan_en, and SI gets a tie cell of its own named
# scan_tie_N, which the stitch removes when it connects the chain.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "Port scan_en has no net."
}
set tie_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_name]

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan twin for $master_name."
  }

  # Rebuild the instance on the scan master with the same name and nets.
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_$swapped]
  [$tie findITerm $tie_pin] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH, SE on [$scan_enable getName], SI tied low"
if {[llength $others]} {
  utl::warn FLW 922 "[llength $others] sequential cells have no scan twin: [lrange $others 0 9]"
}
