set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {CHECK_ODB CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "Leakage: FAIL, $name is not set or missing"
    exit 1
  }
}

# TYPICAL LIBRARIES
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "Leakage: FAIL, no single $group $vt TT library"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# LEAKAGE OF THE STANDARD CELLS AND MACROS
# Eight digits: with the default three, the total read 1070.0 uW before and
# after the recovery.
with_output_to_variable report {report_power -digits 8}
set leakage [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)\s} $line -> group value]
      && [string is double -strict $value]} {
    dict set leakage $group [expr {$value * 1e6}]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $leakage $group]} {
    puts "Leakage: FAIL, no $group line in the power report"
    exit 1
  }
}
set cells [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock]}]
puts [format "Leakage at TT: standard cells %.1f uW, SRAMs %.1f uW, total %.1f uW  %s" \
  $cells [dict get $leakage Macro] [dict get $leakage Total] $::env(CHECK_ODB)]
