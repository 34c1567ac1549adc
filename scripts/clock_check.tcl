set platform $::env(FLOW_HOME)/platforms/asap7
set port_limit 30.0 ;# ps between a port register and the mean arrival of its clock
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {CHECK_ODB CHECK_SDC CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Clock check: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "Clock check: FAIL, no corner $corner (slow or fast)"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_SDC) $spef] {
  if {![file exists $file]} {
    puts "Clock check: FAIL, $file is missing"
    exit 1
  }
}

# LIBRARIES OF ONE CORNER
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# PARASITICS
# Without a SPEF the wires are estimated from placement, with the clock wires
# on M5 as the tree stage estimates them.
set ::env(PLATFORM_DIR) $platform
source [file dirname [file dirname [file normalize [info script]]]]/flow/layer_rc.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
sta::worst_slack_cmd max

source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]

# SINKS BY CLOCK
# Flops only. Clock gates are nodes of the tree, and the SRAMs are listed apart.
set clock_ports {clk clk ring_clk ring_clk}
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set flops {}
set srams {}
set sink_names {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $macros} {
    lappend srams $pin
  } elseif {![string match ICG* $cell]} {
    lappend flops $pin
  } else {
    continue
  }
  dict set sink_names [get_full_name $pin] 1
}

set report_lines [list "Clock tree at the $corner corner, [file tail $::env(CHECK_ODB)]" "" \
  [format "  %-9s %6s %9s %9s %9s %9s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]]
set means {}
set clock_of {}
dict for {clock port} $clock_ports {
  set times {}
  foreach pin $flops {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
      dict set clock_of [get_full_name $pin] [list $clock $time]
    }
  }
  if {[llength $times] == 0} {
    fail "$clock reaches no flop"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  lappend report_lines [format "  %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] \
    $low $mean $high [expr {$high - $low}]]

  # No register may hang on the port's own net once the tree is built.
  set direct 0
  set root [[$block findBTerm $port] getNet]
  foreach load [get_pins -quiet -of_objects [get_nets [$root getName]]] {
    if {[dict exists $sink_names [get_full_name $load]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "$direct registers of $clock hang directly on port $port, so no tree is built"
  }
}

# SRAM CLOCK PINS
lappend report_lines "" [format "  %-44s %9s %9s" "SRAM clock pin" "ps" "from mean"]
foreach pin $srams {
  set time [clock_arrival $pin clk]
  if {$time eq "" || ![dict exists $means clk]} {
    fail "SRAM clock pin [get_full_name $pin] gets no clk arrival"
    continue
  }
  lappend report_lines [format "  %-44s %9.1f %+9.1f" [get_full_name $pin] $time \
    [expr {$time - [dict get $means clk]}]]
}

# PORT REGISTERS
# Against the mean arrival that the port budgets count from.
set port_registers [port_register_pins $flops]

set ranked {}
dict for {pin port} $port_registers {
  if {![dict exists $clock_of $pin]} {
    fail "port register $pin ($port) gets no clock arrival"
    continue
  }
  lassign [dict get $clock_of $pin] clock time
  lappend ranked [list [expr {$time - [dict get $means $clock]}] $clock $pin $port]
}
set ranked [lsort -real -decreasing -index 0 [lmap entry $ranked {
  linsert $entry 0 [expr {abs([lindex $entry 0])}]
}]]
lappend report_lines "" "  [llength $ranked] port registers, limit $port_limit ps from the mean" \
  [format "  %9s  %-9s %-56s %s" "from mean" clock register port]
foreach entry [lrange $ranked 0 9] {
  lassign $entry size offset clock pin port
  lappend report_lines [format "  %+9.1f  %-9s %-56s %s" $offset $clock $pin $port]
}
foreach entry $ranked {
  lassign $entry size offset clock pin port
  if {$size > $port_limit} {
    fail [format "port register %s (%s) is %+.1f ps from the mean arrival of %s" $pin $port $offset $clock]
  }
}

foreach line $report_lines {
  puts $line
}
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $report_lines "\n"]
  foreach message $failures {
    puts $report "FAIL: $message"
  }
  close $report
}

if {[llength $failures]} {
  puts "Clock check: FAIL ([llength $failures])"
  exit 1
}
puts "Clock check: PASS"
