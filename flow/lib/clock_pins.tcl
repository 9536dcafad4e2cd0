# Clock network pins, shared by our clock report and the timing ECO

# Every input pin on the clock network of a clock port, from the port through
# buffers, inverters and gates' clock pins to the sinks. A tree pin is the
# input that the walk follows through a buffer, inverter or gate; every other
# pin is a sink.
proc clock_network_pins {clock} {
  set pins {}
  set queue [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      if {[clock_pin_kind $pin] eq "tree"} {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] {
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
  return $pins
}

proc clock_pin_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [get_property $pin lib_pin_name] in {A CLK} ? "tree" : "sink"}]
}
