# Clock tree stage

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source $block_dir/clock.tcl
source $out_dir/regions.tcl
set input_stage [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "place"}]

# Views at every corner
# Sign-off times hold at TT too, so hold is repaired there from the tree on.
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/$input_stage.odb
set_parasitics
read_constraints
apply_dont_use

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split points {x y item} into count groups of near-equal size, cutting
# across the longer side of their bounding box each time.
proc split_by_location {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Largest half-perimeter among clusters of points
proc widest {clusters} {
  set widest 0
  foreach cluster $clusters {
    set xs [lmap point $cluster {lindex $point 0}]
    set ys [lmap point $cluster {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}

# Gate clones
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && [string match $gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail "no $gate_master instances match $gate_pattern"
}

set clone_count 0
set gated_nets {}
set clone_type [$db findMaster $clone_master]
foreach gate $gates {
  $gate swapMaster $clone_type
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend gated_nets $gated_net
  set points {}
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend points [concat [center_of $inst] [list $iterm]]
    }
  }
  set count [expr {max(1, int(ceil([llength $points] / double($gate_cluster_max))))}]
  set clusters [split_by_location $points $count]
  while {[widest $clusters] > [dbu $gate_cluster_diameter] && $count < [llength $points]} {
    incr count
    set clusters [split_by_location $points $count]
  }
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $clone_type "[$gate getName]_leaf$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      lappend gated_nets $net
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] stage gates, $clone_count clones added"

# SRAM clock pins off the tree
# The builder would put the macros on a tree of their own that arrives
# about 150 ps before the flops, so they are reconnected after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Trunk
lassign [dict get $regions $trunk_region] trunk_x0 trunk_y0 trunk_x1 trunk_y1
set core [$block getCoreArea]
set clock_term [$block findBTerm $core_clock]
set pin_box [$clock_term getBBox]
set start_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set south_y [expr {[um [$core yMin]] + $trunk_inset}]
set turn_x [expr {$trunk_x0 + $trunk_inset}]
set end_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set east_length [expr {$turn_x - $start_x}]
set trunk_length [expr {$east_length + $end_y - $south_y}]

set trunk_points {}
set stages [expr {int(ceil($trunk_length / $trunk_step))}]
for {set i 0} {$i <= $stages} {incr i} {
  set along [expr {$trunk_length * $i / $stages}]
  if {$along <= $east_length} {
    lappend trunk_points [list [expr {$start_x + $along}] $south_y]
  } else {
    lappend trunk_points [list $turn_x [expr {$south_y + $along - $east_length}]]
  }
}

set root_net [$clock_term getNet]
set root_loads [$root_net getITerms]
set previous $root_net
set trunk_nets {}
set index 0
foreach point $trunk_points {
  set buffer [odb::dbInst_create $block [$db findMaster $root_buffer] ${core_clock}_trunk_$index]
  $buffer setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  # A net named like an instance loses its RC in a SPEF reader, which takes
  # its nodes for that instance's pins.
  set net [odb::dbNet_create $block ${core_clock}_trunk_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  set previous $net
  incr index
}
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $previous
}
puts [format "cts: trunk of %d buffers over %.0f um" [llength $trunk_points] $trunk_length]
global_connect

# Tree
# The builder's own root NDR stops repair_timing with ODB-0445, so it is
# left off here and the trunk gets its NDR once repair is done. Gated nets
# are skipped because each clone is already their leaf driver.
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $gate_group_size \
  -macro_clustering_max_diameter $gate_group_diameter \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each macro goes on the ungated leaf net whose driver is nearest its pin.
proc ungated_leaf_nets {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_nets [ungated_leaf_nets [[$block findBTerm $core_clock] getNet]]
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [center_of $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf net of $core_clock for [[$iterm getInst] getName]"
  }
  set net [sibling_driver [[$best getFirstOutput] getInst] [[$iterm getInst] getName]_clock [list $pin_x $pin_y]]
  $iterm connect $net
  puts [format "cts: %s on its own driver beside %s, %.1f um from the pin" [[$iterm getInst] getName] \
    [[[$best getFirstOutput] getInst] getName] [um $best_distance]]
}

if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "built"} {
  write_db $out_dir/cts_built.odb
  exit 0
}

# Propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Latency measures
# Figures are plain slow-corner latencies at register clock pins, without
# derates.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return $arrivals
}

proc mean_latency {clock} {
  set arrivals [lmap item [sink_arrivals $clock] {lindex $item 1}]
  return [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
}

unset_timing_derate

# Leaf balancing
# The builder balances gated against free branches only roughly. A leaf
# driver whose sinks arrive more than skew_goal before the latest sink of
# its clock gets pad buffers ahead of its clock input, as long as its own
# latest sink stays below that latest sink. A tree buffer placed at the
# leaf driver adds about 20 ps at the slow corner.
foreach clock [dict keys $insertion_target] {
  set arrivals [sink_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  for {set round 0} {$round < 3} {incr round} {
    set spread [dict create]
    foreach item $arrivals {
      lassign $item pin arrival
      set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      if {[dict exists $spread $driver]} {
        lassign [dict get $spread $driver] low high
        dict set spread $driver [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set spread $driver [list $arrival $arrival]
      }
    }
    set padded 0
    dict for {driver range} $spread {
      lassign $range low high
      set room [expr {min($latest - $skew_goal - $low, $latest - $high)}]
      set count [expr {int($room / 20.0)}]
      if {$count <= 0} {
        continue
      }
      set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $input_pin]
      lassign [center_of $driver] x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $root_buffer -net [[$input getNet] getName] \
          -load_pins [get_pins [$driver getName]/$input_pin] \
          -location [list [um $x] [um $y]] -buffer_name [$driver getName]_skew_${round}_$i
      }
      incr padded
    }
    set arrivals [sink_arrivals $clock]
    set values [lmap item $arrivals {lindex $item 1}]
    puts [format "cts: %s balancing round %d, %d leaves padded, sinks from %.1f to %.1f ps" $clock $round $padded \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$padded == 0} {
      break
    }
  }
}

# Root padding
# Shared by every sink of its clock, so skew stays as balanced.
foreach clock [dict keys $insertion_target] {
  set target [dict get $insertion_target $clock]
  set clock_term [$block findBTerm $clock]
  set pin_box [$clock_term getBBox]
  set location [list [um [$pin_box xMin]] [expr {[um [$core yMin]] + 1.0}]]
  set latency [mean_latency $clock]
  set added 0
  set stage_delay 20.0
  while {$target - $latency > $stage_delay / 2 && $added < 60} {
    set before $latency
    set batch [expr {max(1, int(0.7 * ($target - $latency) / $stage_delay))}]
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $pad_buffer -net [[$clock_term getNet] getName] -location $location \
        -buffer_name ${clock}_pad_$added -net_name ${clock}_pad
      incr added
    }
    set latency [mean_latency $clock]
    set stage_delay [expr {max(5.0, ($latency - $before) / $batch)}]
  }
  puts [format "cts: %s mean latency %.1f ps after %d pad buffers (target %d)" $clock $latency $added $target]
}

# Scan chains by clock leaf
if {$scan_stitch} {
  stitch_scan_chains 1
}

if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
  write_db $out_dir/cts_tree.odb
  exit 0
}

# Post-tree constraints
# Sourced again so that the port budgets take the tree's final mean arrival.
read_sdc $::env(SDC)
estimate_parasitics -placement

proc report_slacks {label} {
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_slacks "cts: after tree"

# Electrical repair
# Each cloned gate's enable now fans out to every clone of that gate.
repair_design

# Setup and hold repair at every corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_slacks "cts: after repair"

# Legalization
detailed_placement
check_placement -verbose
global_connect

# Trunk NDR
# Double spacing only: the kit's deck forbids widths that are even multiples
# of a layer's minimum (M4.W.3 to M6.W.3), and a double-width trunk also drew
# rect-only notches where it met vias on M5.
create_ndr -name trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr trunk -net [$net getName]
}

write_db $out_dir/cts.odb
