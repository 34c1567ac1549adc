set part $::env(FIGURES_PART)
set out [open $::env(FIGURES_OUT) w]

proc figure {args} {
  puts $::out [join $args "\t"]
}

# DESIGN AT ONE CORNER
foreach library $::env(FIGURES_LIBS) {
  read_liberty $library
}
read_verilog $::env(FIGURES_NETLIST)
link_design bpa
read_spef $::env(FIGURES_SPEF)

# SINKS
# Flops only, as in scripts/clock_check.tcl: clock gates are nodes of the
# tree, and the SRAMs are listed apart. Without a database the SRAMs are
# found by their master's name.
set flops {}
set srams {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    lappend srams $pin
  } elseif {![string match ICG* $cell]} {
    lappend flops $pin
  }
}

# The worst path of every path group comes back, so the least slack is picked.
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $path]
    }
  }
  if {![llength $worst]} {
    return {}
  }
  set path [lindex $worst 1]
  return [list [format %.2f [lindex $worst 0]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$part eq "margins"} {
  # HAND-OFF CONSTRAINTS ALONE
  read_sdc $::env(FIGURES_MODE_SDC)

  set flop_cells [lmap pin $flops {$pin instance}]
  set sram_cells [lmap pin $srams {$pin instance}]
  foreach side {max min} {
    figure worst $side {*}[worst_path $side]
    figure register $side {*}[worst_path $side -from $flop_cells -to $flop_cells]
    figure sram_write $side {*}[worst_path $side -to $sram_cells]
    figure sram_read $side {*}[worst_path $side -from $sram_cells]
  }
  foreach port {rst_n ring_rst_n} {
    figure reset $port {*}[worst_path max -from [get_ports $port]]
  }
  close $out
  exit
}

# CONSTRAINTS WITHOUT PORT DRIVERS OR PORT DELAYS
# The views were written with the drivers held back, so the ideal-edge
# figures are taken first. The port delays of the SDC carry a reference pin,
# which OpenSTA cannot replace later, so they are held back for good.
set ::clock_tree_built 1
set port_drivers {}
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
}
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
source $::env(FIGURES_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

# ARRIVAL AT A CLOCK PIN
# As in scripts/clock_check.tcl.
source [file join [file dirname [file normalize [info script]]] clock_arrivals.tcl]

# PORT REGISTERS
# The registers behind each input and in front of each output, without the
# clocks, scan_en and the resets, as in scripts/clock_check.tcl.
set register_pins {}
foreach pin $flops {
  dict set register_pins [get_full_name [$pin instance]] [get_full_name $pin]
}
set input_registers {}
foreach port [get_ports -quiet [all_inputs]] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en rst_n ring_rst_n}} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set inst [get_full_name [$end instance]]
    if {[dict exists $register_pins $inst]} {
      dict set input_registers [dict get $register_pins $inst] $name
    }
  }
}
set output_registers {}
foreach port [get_ports -quiet [all_outputs]] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set inst [get_full_name [$start instance]]
    if {[dict exists $register_pins $inst]} {
      dict set output_registers [dict get $register_pins $inst] [get_full_name $port]
    }
  }
}

# CLOCK FIGURES WITH ONE KIND OF EDGE
# Writes the sinks, the spread and the mean of each clock, the port
# registers about the mean, the SRAM clock pins and the named reference
# registers, and returns each port register's offset from its mean.
proc clock_figures {edge} {
  global flops srams input_registers output_registers
  # The path iterators read stale arrivals unless the timing is brought up
  # to date first.
  sta::worst_slack_cmd max
  set clock_of {}
  set means {}
  foreach clock {clk ring_clk} {
    set times {}
    foreach pin $flops {
      set time [clock_arrival $pin $clock]
      if {$time ne ""} {
        lappend times $time
        dict set clock_of [get_full_name $pin] [list $clock $time]
      }
    }
    if {[llength $times] == 0} {
      figure fail "$clock reaches no flop with the $edge edge"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    figure tree $edge $clock [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
  }

  set offsets {}
  foreach {kind registers} [list input $input_registers output $output_registers] {
    dict for {pin port} $registers {
      if {![dict exists $clock_of $pin]} {
        figure fail "port register $pin ($port) gets no clock arrival"
        continue
      }
      lassign [dict get $clock_of $pin] clock time
      set offset [expr {$time - [dict get $means $clock]}]
      dict set offsets $pin [list $clock $offset $port]
      figure port_register $edge $kind $clock $pin $port $offset
    }
  }

  foreach pin $srams {
    set time [clock_arrival $pin clk]
    if {$time eq "" || ![dict exists $means clk]} {
      figure fail "SRAM clock pin [get_full_name $pin] gets no clk arrival"
      continue
    }
    figure sram $edge [get_full_name $pin] $time [expr {$time - [dict get $means clk]}]
  }

  foreach {clock pin} $::env(FIGURES_REFERENCE) {
    set found [get_pins -quiet $pin]
    set time [expr {[llength $found] ? [clock_arrival $found $clock] : ""}]
    if {$time eq "" || ![dict exists $means $clock]} {
      figure fail "reference pin $pin gets no $clock arrival"
      continue
    }
    figure reference $edge $clock $pin $time [expr {$time - [dict get $means $clock]}]
  }
  return $clock_of
}

# IDEAL EDGE AT THE CLOCK PINS
set ideal_clock_of [clock_figures ideal]

# SCAN CHAINS
# The chain file names each flop as the database does, so the names are
# compared without escapes.
set flop_clock {}
dict for {pin entry} $ideal_clock_of {
  dict set flop_clock [string map {\\ {}} [string range $pin 0 [string last / $pin]-1]] [lindex $entry 0]
}
set chain_file [open $::env(FIGURES_CHAINS)]
gets $chain_file
set chain_clocks {}
set chain_missing {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position instance
  set name [string map {\\ {}} $instance]
  if {[dict exists $flop_clock $name]} {
    dict set chain_clocks $chain [dict get $flop_clock $name] 1
  } else {
    dict incr chain_missing $chain
  }
}
close $chain_file
dict for {chain clocks} $chain_clocks {
  figure chain_clock $chain {*}[dict keys $clocks]
}
dict for {chain count} $chain_missing {
  figure fail "$count flops of chain $chain are not clocked flops of the netlist"
}
for {set chain 0} {[llength [get_ports -quiet scan_out\[$chain\]]]} {incr chain} {
  set drivers [get_fanin -to [get_ports scan_out\[$chain\]] -flat -only_cells -levels 1]
  set masters [lmap cell $drivers {get_property $cell ref_name}]
  figure chain_driver $chain {*}[lsearch -all -inline -not -exact $masters bpa]
}

# VIEWS AGAINST THE DERATED BLOCK
# Zero port delays at the pin and no uncertainty, so that each slack reads
# directly as a constraint or a clock-to-output delay from the clk edge.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports est_*]
set_output_delay 0 -clock clk [get_ports rpt_*]
figure period clk [sta::time_sta_ui [[sta::find_clock clk] period]]
foreach port [get_ports est_*] {
  set setup [worst_path max -from $port]
  set hold [worst_path min -from $port]
  if {[llength $setup] && [llength $hold]} {
    figure derated_input [get_full_name $port] [lindex $setup 0] [lindex $hold 0]
  }
}
foreach port [get_ports rpt_*] {
  set late [worst_path max -to $port]
  set early [worst_path min -to $port]
  if {[llength $late] && [llength $early]} {
    figure derated_output [get_full_name $port] [lindex $late 0] [lindex $early 0]
  }
}

# BUFx4 EDGE AT THE CLOCK PINS
foreach arguments $port_drivers {
  set_driving_cell {*}$arguments
}
set driven_clock_of [clock_figures driven]
close $out
