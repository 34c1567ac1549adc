# Clock arrivals at the registers and the registers on port paths, as the
# clock check (scripts/clock_check.tcl) and the port-register round of the
# closure ECO (flow/eco_port_clock.tcl) measure them. Both load one corner.

# ARRIVAL AT A CLOCK PIN
# The rising edge's latency from the clock source, midway between early and
# late, in ps. Empty where the clock does not arrive.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\m$clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output: a dict from
# the clock pin of each, among the clock pins given, to its port. scan_en is
# held in the functional mode, and the resets are bounded without clock
# latency.
proc port_register_pins {flops} {
  set register_pins {}
  foreach pin $flops {
    dict set register_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set port_registers {}
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk scan_en rst_n ring_rst_n}} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set inst [get_full_name [$end instance]]
      if {[dict exists $register_pins $inst]} {
        dict set port_registers [dict get $register_pins $inst] $name
      }
    }
  }
  foreach port [get_ports -quiet [all_outputs]] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      set inst [get_full_name [$start instance]]
      if {[dict exists $register_pins $inst]} {
        dict set port_registers [dict get $register_pins $inst] [get_full_name $port]
      }
    }
  }
  return $port_registers
}
