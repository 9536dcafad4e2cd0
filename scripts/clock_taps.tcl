# Clock arrivals by trunk tap and sink class, and the worst clock-net slews, at SS

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl
source $block_dir/clock.tcl

if {![info exists ::env(TAPS_DB)] || ![file exists $::env(TAPS_DB)]} {
  fail "TAPS_DB must name a database with the trunk built"
}
read_corner_views ss
read_db $::env(TAPS_DB)
source $rc_file
if {[file exists $block_dir/layer_rc.tcl]} {
  source $block_dir/layer_rc.tcl
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate

# Global-route parasitics where the database holds guides
if {[info exists ::env(TAPS_PARASITICS)] && $::env(TAPS_PARASITICS) eq "global"} {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
  if {![grt::have_routes]} {
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
    pin_access
    global_route -congestion_iterations 30
  }
  estimate_parasitics -global_routing
  puts "clock taps: timed on global-route parasitics"
} else {
  estimate_parasitics -placement
  puts "clock taps: timed on the placement estimate"
}
set block [ord::get_db_block]

# The trunk net above a clock net
proc tap_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[regexp {^clk_core_trunk_[0-9]+_net$} [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Sinks by tap and class
set by_tap [dict create]
set by_class [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -clock $core_clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set class [expr {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]] ? "gated" : "ungated"}]
  dict lappend by_class $class $arrival
  dict lappend by_tap "[tap_of $net] $class" $arrival
}
if {[dict size $by_class] == 0} {
  fail "no timed sinks of $core_clock"
}
proc summary {values} {
  return [format "%5d %7.1f %7.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-28s %-8s %5s %7s %7s %7s" tap class sinks min_ps mean_ps max_ps]
dict for {class values} $by_class {
  puts [format "%-28s %-8s %s" all $class [summary $values]]
}
foreach key [lsort [dict keys $by_tap]] {
  puts [format "%-28s %-8s %s" {*}$key [summary [dict get $by_tap $key]]]
}

# Trunk cells
puts [format "\n%-24s %9s %9s %9s %8s %6s" trunk_net x_um y_um arrival in_slew fanout]
foreach net [$block getNets] {
  if {![regexp {^clk_core_trunk_[0-9]+_net$} [$net getName]]} {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  puts [format "%-24s %9.1f %9.1f %9.1f %8.1f %6d" [$net getName] [um $x] [um $y] \
    [get_property [get_pins [$inst getName]/Y] arrival_max_rise] [get_property [get_pins [$inst getName]/A] slew_max] \
    [expr {[$net getITermCount] - 1}]]
}

# Worst slews on clock nets
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[catch {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} pin] || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend rows [list $slew [$net getName] [get_full_name $pin]]
    }
  }
}
puts [format "\n%8s  %-40s %s" slew_ps net pin]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  puts [format "%8.1f  %-40s %s" {*}$row]
}
