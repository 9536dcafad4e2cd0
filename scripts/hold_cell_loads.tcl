# Input slew, load and delay of every hold cell of a routed database, at one corner

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set corner [string tolower $::env(LOADS_CORNER)]
set database $::env(LOADS_DB)
set spef $::env(LOADS_SPEF)
if {$corner ni {ss tt ff}} {
  fail "LOADS_CORNER must be ss, tt or ff, not '$corner'"
}
foreach path [list $database $spef] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

read_corner_views $corner
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Hold cells are the repair's own instances, named hold<N>
set scene [sta::cmd_scene]
set channel [open $out_dir/hold_cells_$corner.csv w]
puts $channel "instance,master,slew_ps,load_ff,delay_ps,rise_ps,fall_ps,sink"
set count 0
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {[llength $input] != 1 || [llength $output] != 1} {
    fail "$name ($master) has no A and Y pins"
  }

  set vertex [lindex [$input vertices] 0]
  set slew [expr {1e12 * ([$vertex slew rise max] + [$vertex slew fall max]) / 2}]
  set net [get_nets -of_objects $output]
  set load [expr {1e15 * [$net capacitance $scene max]}]

  # Arc delays, late side, one per output edge
  set delays {}
  foreach edge [get_timing_edges -from $input -to $output] {
    foreach arc [$edge timing_arcs] {
      dict set delays [$arc to_edge_name] [expr {1e12 * [tcl::mathfunc::max {*}[$edge arc_delays $arc]]}]
    }
  }
  if {[dict size $delays] != 2} {
    fail "$name: [dict size $delays] arc delays from A to Y"
  }
  set rise [dict get $delays rise]
  set fall [dict get $delays fall]

  # The pin at the end of the chain of hold cells that this one sits in
  set sink $output
  while {1} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == input"]
    if {[llength $loads] != 1} {
      set sink "fanout [llength $loads]"
      break
    }
    set next [get_full_name [lindex $loads 0]]
    if {![string match hold*/A $next]} {
      set sink $next
      break
    }
    set sink [get_pins [file dirname $next]/Y]
  }

  puts $channel [join [list $name $master [format %.2f $slew] [format %.3f $load] \
    [format %.2f [expr {($rise + $fall) / 2}]] [format %.2f $rise] [format %.2f $fall] $sink] ,]
  incr count
}
close $channel
if {$count == 0} {
  fail "no hold cell in $database"
}
puts "hold_cell_loads: $corner, $count hold cells"
