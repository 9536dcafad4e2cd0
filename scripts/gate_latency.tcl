# Clock latency of the stage gates after the tree, as an SDC fragment for placement

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set tree_db $::env(GATE_TREE_DB)
set sdc_out $::env(GATE_SDC)
if {![file exists $tree_db]} {
  fail "tree database $tree_db not found"
}

read_views
read_db $tree_db
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Gates and their clones
# The tree stage names each clone after its gate (u_cell_leafN) and ties
# every clone's enable to the gate's own enable net.
set gates [dict create]
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[regexp {^(.*\.u_cell)(_leaf[0-9]+)?$} $name -> gate]} {
    dict lappend gates $gate $name
  }
}
if {[dict size $gates] == 0} {
  fail "no stage gates (*.u_cell) in $tree_db"
}
if {[llength [get_cells -quiet -hierarchical *.u_cell_leaf*]] == 0} {
  fail "no gate clones in $tree_db, which is not a tree database"
}

proc worst_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}

# The enable's driver as placement sees it: buffers that the resizer added
# after cloning are walked back.
proc net_driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc enable_source {pin} {
  set driver [net_driver $pin]
  while {$driver ne ""} {
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(wire|load_slew|max_length|split|rebuffer|fanout)[0-9]+$} [get_full_name $inst]]
        || ![string match BUF* [get_property $inst ref_name]]} {
      break
    }
    set driver [net_driver [get_pins [get_full_name $inst]/A]]
  }
  return $driver
}

set clock_means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set clock_means $name [mean_clock_arrival $name]
}

set lines {}
set report {}
dict for {gate members} $gates {
  set latencies {}
  set tree 0.0
  set clock ""
  set driver_pin [enable_source [get_pins $gate/ENA]]
  set driver_arrival [expr {$driver_pin eq "" ? "" : [worst_arrival $driver_pin]}]
  foreach member $members {
    set ends [find_timing_paths -to [get_pins $member/ENA] -path_delay max]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    lappend latencies [expr {1e12 * [$end target_clk_delay]}]
    set clock [get_name [$end target_clk]]
    # Delay from the enable's driver at placement to this clone's ENA, which
    # the repair after cloning fills with a buffer tree.
    set arrival [worst_arrival [get_pins $member/ENA]]
    if {$driver_arrival ne "" && $arrival ne ""} {
      set tree [expr {max($tree, $arrival - $driver_arrival)}]
    }
  }
  if {[llength $latencies] == 0} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  lappend lines [list $gate $clock $earliest $tree [llength $members]]
}

# SDC for placement
# Latencies are set relative to the clock's mean register insertion, which
# placement takes as zero, so only the gate checks move. Ideal latency on a
# pin carries on to the sinks behind it, so GCLK puts the gated registers
# back at zero. With GATE_ENABLE_TREE=1 the early latency, which the setup
# check takes at the capture pin, also carries the enable's buffer tree to
# the clones.
set with_tree [expr {[info exists ::env(GATE_ENABLE_TREE)] && $::env(GATE_ENABLE_TREE)}]
set channel [open $sdc_out w]
puts $channel "# Written by scripts/gate_latency.tcl from $tree_db"
dict for {name mean} $clock_means {
  puts $channel [format "# %s mean register insertion %.1f ps" $name $mean]
}
foreach line $lines {
  lassign $line gate clock earliest tree count
  set early [expr {$earliest - [dict get $clock_means $clock]}]
  puts $channel [format "# %s: %d clones, earliest clock %.1f ps, enable tree %.1f ps" $gate $count $earliest $tree]
  puts $channel [format "set_clock_latency 0 \[get_pins {%s/GCLK}\]" $gate]
  if {$with_tree} {
    puts $channel [format "set_clock_latency -max %.1f \[get_pins {%s/CLK}\]" $early $gate]
    puts $channel [format "set_clock_latency -min %.1f \[get_pins {%s/CLK}\]" [expr {$early - $tree}] $gate]
  } else {
    puts $channel [format "set_clock_latency %.1f \[get_pins {%s/CLK}\]" $early $gate]
  }
}
close $channel
puts "gate_latency: [llength $lines] gates written to $sdc_out"
