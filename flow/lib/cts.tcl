# Clock tree stage

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock_drivers.tcl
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
# Clock wires are estimated with the fitted M5 values, as our clock report
# times them: with the kit's, the tree stage read 20 ps less than the report
# on the same database (cts-04).
source $block_dir/layer_rc.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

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

# The tree builder drops one of two sinks at the same place and leaves its
# clock pin unconnected, and a clone at its cluster's centroid can land on
# another clone or a register. Each clone therefore takes a place of its own,
# a site to the right of any place already taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set taken [join [$inst getLocation] ,] 1
  }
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
    while {[dict exists $taken $x,$y]} {
      incr x $site_width
    }
    dict set taken $x,$y 1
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
# The core clock's own tree down to its taps. Each tap drives a group of
# sinks of equal count, and the builder only works below the taps. Branch
# points sit at the centroid of their children, a feed runs from the clock
# pin to the top one, and every branch of a level gets the same count of
# repeaters, so every tap sits behind the same count of trunk cells.
set forbidden {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend forbidden [list [expr {[um [$box xMin]] - $trunk_keepout}] [expr {[um [$box yMin]] - $trunk_keepout}] \
      [expr {[um [$box xMax]] + $trunk_keepout}] [expr {[um [$box yMax]] + $trunk_keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    set box [$blockage getBBox]
    lappend forbidden [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr {[um [$core xMin]] + 1.0}] [expr {[um [$core yMin]] + 1.0}] \
  [expr {[um [$core xMax]] - 1.0}] [expr {[um [$core yMax]] - 1.0}]]

proc legal_point {x y} {
  global forbidden core_box
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $forbidden {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The legal point nearest the children's centroid, with the wires to the
# children as near equal as the macros allow
proc branch_point {children} {
  set count [llength $children]
  set mid [list [expr {[tcl::mathop::+ 0.0 {*}[lmap child $children {lindex $child 0}]] / $count}] \
    [expr {[tcl::mathop::+ 0.0 {*}[lmap child $children {lindex $child 1}]] / $count}]]
  if {[legal_point {*}$mid]} {
    return $mid
  }
  set best ""
  set best_cost inf
  for {set radius 1} {$radius <= 60 && $best eq ""} {incr radius 4} {
    for {set i -$radius} {$i <= $radius} {incr i} {
      for {set j -$radius} {$j <= $radius} {incr j} {
        set point [list [expr {[lindex $mid 0] + $i}] [expr {[lindex $mid 1] + $j}]]
        if {![legal_point {*}$point]} {
          continue
        }
        set wires [lmap child $children {distance $point $child}]
        set cost [expr {[tcl::mathfunc::max {*}$wires] - [tcl::mathfunc::min {*}$wires] + 0.1 * (abs($i) + abs($j))}]
        if {$cost < $best_cost} {
          set best $point
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Repeater places on a wire from one point to another
# Repeaters on a branch of a fork: the first hop is kept to a fanout-th of
# the fork's wire, the later hops to hop_wire each.
proc repeater_count {from to fork_wire hop_wire fanout} {
  set length [distance $from $to]
  set first [expr {double($fork_wire) / $fanout}]
  if {$length <= $first} {
    return 0
  }
  return [expr {int(ceil(($length - $first) / $hop_wire))}]
}

proc repeater_points {from to count first_hop} {
  set length [distance $from $to]
  set first [expr {min($first_hop, $length / ($count + 1.0))}]
  set best {}
  set best_moved inf
  foreach order {xy yx} {
    set points {}
    set moved 0.0
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {$first + ($length - $first) * $k / double($count)}]
      set point [point_along $from $to $order $along]
      set shift 0.0
      while {![legal_point {*}$point] && $shift < $length} {
        set shift [expr {$shift + 0.5}]
        foreach offset [list $shift -$shift] {
          set candidate [point_along $from $to $order [expr {max(0.0, min($length, $along + $offset))}]]
          if {[legal_point {*}$candidate]} {
            set point $candidate
            break
          }
        }
      }
      set moved [expr {$moved + $shift}]
      lappend points $point
    }
    if {$moved < $best_moved} {
      set best $points
      set best_moved $moved
    }
  }
  return $best
}

proc point_along {from to order along} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set first [expr {$order eq "xy" ? abs($dx) : abs($dy)}]
  if {$order eq "xy"} {
    if {$along <= $first} {
      return [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
    }
    set rest [expr {$along - $first}]
    return [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
  }
  if {$along <= $first} {
    return [list $x0 [expr {$y0 + ($dy < 0 ? -$along : $along)}]]
  }
  set rest [expr {$along - $first}]
  return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
}

set trunk_index 0
set trunk_nets {}
proc trunk_buffer {point input_net} {
  global block db trunk_master core_clock trunk_index trunk_nets
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_master] ${core_clock}_trunk_$trunk_index]
  $buffer setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  # A net named like an instance loses its RC in a SPEF reader, which takes
  # its nodes for that instance's pins.
  set net [odb::dbNet_create $block ${core_clock}_trunk_${trunk_index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  incr trunk_index
  return $net
}

set clock_term [$block findBTerm $core_clock]
set root_net [$clock_term getNet]
set pin_box [$clock_term getBBox]
set pin_point [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[um [$core yMin]] + 1.5}]]
# Taps
# Clones and plain registers are grouped apart, each into groups of equal
# count, so that the builder gives every tap of a kind the same depth.
set gate_points {}
set register_points {}
foreach iterm [$root_net getITerms] {
  set point [concat [center_of [$iterm getInst]] [list $iterm]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_points $point
  } else {
    lappend register_points $point
  }
}
set groups [concat [split_by_location $gate_points $trunk_gate_taps] [split_by_location $register_points $trunk_register_taps]]
set tap_count [llength $groups]
# trunk_fanout gives each level's fanout from the top branch point down.
# Taps are paired by halving their places, so every fanout is a power of two.
set trunk_levels [llength $trunk_fanout]
foreach fanout $trunk_fanout {
  if {$fanout ni {2 4 8 16}} {
    fail "trunk fanout $fanout is not a power of two up to 16"
  }
}
if {[tcl::mathop::* {*}$trunk_fanout] != $tap_count} {
  fail "$tap_count trunk taps do not match the trunk fanouts $trunk_fanout"
}

# Branch points, bottom-up
proc centroid {points} {
  set count [llength $points]
  return [list [um [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}]] \
    [um [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]]]
}
# The taps are paired by location, so the order of the groups follows a
# split of the taps' own places.
set tap_places {}
foreach group $groups {
  set point [centroid $group]
  if {![legal_point {*}$point]} {
    set point [branch_point [list $point]]
  }
  lappend tap_places [list [dbu [lindex $point 0]] [dbu [lindex $point 1]] [list $point $group]]
}
set level_points($trunk_levels) {}
set groups {}
foreach single [split_by_location $tap_places $tap_count] {
  lassign [lindex $single 0 2] point group
  lappend level_points($trunk_levels) $point
  lappend groups $group
}
for {set level [expr {$trunk_levels - 1}]} {$level >= 0} {incr level -1} {
  set children $level_points([expr {$level + 1}])
  set level_points($level) {}
  set wires {}
  set fanout [lindex $trunk_fanout $level]
  for {set i 0} {$i < [llength $children]} {incr i $fanout} {
    set siblings [lrange $children $i [expr {$i + $fanout - 1}]]
    set point [branch_point $siblings]
    if {$point eq ""} {
      fail "no legal branch point for trunk level $level branch [expr {$i / $fanout}]"
    }
    lappend level_points($level) $point
    lappend wires {*}[lmap child $siblings {distance $point $child}]
  }
  puts [format "cts: trunk level %d, %d branch points, branch wires %.1f to %.1f um" $level \
    [llength $level_points($level)] [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires]]
}

# Repeaters
# Every branch of a level gets as many repeaters as its longest branch
# needs, so every tap sits behind the same count of trunk cells. With an
# inverting trunk cell the feed takes one more if that count is odd.
set stages 2
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set repeaters($level) 0
  for {set i 0} {$i < [llength $level_points($level)]} {incr i} {
    set fanout [lindex $trunk_fanout [expr {$level - 1}]]
    set from [lindex $level_points([expr {$level - 1}]) [expr {$i / $fanout}]]
    set repeaters($level) [expr {max($repeaters($level), [repeater_count $from [lindex $level_points($level) $i] $trunk_fork_wire $trunk_hop_wire $fanout])}]
  }
  incr stages [expr {$repeaters($level) + 1}]
}
set feed_repeaters [expr {max(0, int(ceil([distance $pin_point [lindex $level_points(0) 0]] / $trunk_hop_wire)) - 1)}]
incr stages $feed_repeaters
set inverting [string match *INV* $trunk_master]
if {$inverting && $stages % 2 == 1} {
  incr feed_repeaters
  incr stages
}
puts "cts: $stages trunk cells from the clock pin to every tap, repeaters by level [lmap level [lsort -integer [array names repeaters]] {set repeaters($level)}], feed $feed_repeaters"

# Trunk cells, top-down
set feed_net [trunk_buffer $pin_point $root_net]
foreach point [repeater_points $pin_point [lindex $level_points(0) 0] $feed_repeaters $trunk_hop_wire] {
  set feed_net [trunk_buffer $point $feed_net]
}
set level_nets(0) [list [trunk_buffer [lindex $level_points(0) 0] $feed_net]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set level_nets($level) {}
  for {set i 0} {$i < [llength $level_points($level)]} {incr i} {
    set fanout [lindex $trunk_fanout [expr {$level - 1}]]
    set parent [expr {$i / $fanout}]
    set net [lindex $level_nets([expr {$level - 1}]) $parent]
    set from [lindex $level_points([expr {$level - 1}]) $parent]
    set to [lindex $level_points($level) $i]
    foreach point [repeater_points $from $to $repeaters($level) [expr {$trunk_fork_wire / $fanout}]] {
      set net [trunk_buffer $point $net]
    }
    lappend level_nets($level) [trunk_buffer $to $net]
  }
}

# Sinks onto the taps
set tap_nets {}
foreach group $groups net $level_nets($trunk_levels) {
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}
puts [format "cts: trunk of %d buffers to %d taps of %d to %d sinks" $trunk_index [llength $tap_nets] \
  [tcl::mathfunc::min {*}[lmap group $groups {llength $group}]] [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]]
global_connect

# Tree
# The builder's own root NDR stops repair_timing with ODB-0445, so it is
# left off here and the trunk gets its NDR once repair is done. Gated nets
# are skipped because each clone is already their leaf driver.
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}
set tap_sinks {}
foreach net [concat $tap_nets [list [[$block findBTerm $ctrl_clock] getNet]]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tap_sinks $iterm
    }
  }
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
  -repair_clock_nets \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] [[[$block findBTerm $ctrl_clock] getNet] getName]]
set dropped {}
foreach iterm $tap_sinks {
  if {[$iterm getNet] eq "NULL"} {
    lappend dropped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $dropped] > 0} {
  fail "the tree builder left [llength $dropped] clock pins unconnected: [lrange $dropped 0 9]"
}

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

# Driver sizes
# A tree buffer whose loads see more than clock_slew_goal at SS on the
# placement estimate takes the next larger size (clock_drivers.tcl). The
# global-route stage does the same on its own wires.
size_clock_drivers $clock_slew_goal cts {estimate_parasitics -placement}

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

# Tap balancing
# Each tap of the core clock whose sinks arrive on average more than
# skew_goal before the latest tap's gets a pad ahead of its input, by the
# smallest pad cell, so one cell evens out a whole region.
proc tap_means {} {
  global tap_nets core_clock
  set sums [dict create]
  foreach item [sink_arrivals $core_clock] {
    lassign $item pin arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 4 && [lsearch -exact $tap_nets $net] < 0} {incr depth} {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
    }
    if {[lsearch -exact $tap_nets $net] >= 0} {
      dict lappend sums [$net getName] $arrival
    }
  }
  if {[dict size $sums] == 0} {
    fail "no sink of $core_clock is timed below a trunk tap"
  }
  return [dict map {name values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

for {set round 0} {$round < 3} {incr round} {
  set means [tap_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {name mean} $means {
    if {$latest - $mean <= $skew_goal} {
      continue
    }
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    lassign [center_of $driver] x y
    insert_buffer -buffer_cell $pad_buffer -net [[[$driver findITerm A] getNet] getName] \
      -load_pins [get_pins [$driver getName]/A] -location [list [um $x] [um $y]] \
      -buffer_name [$driver getName]_pad_$round
    incr padded
  }
  set means [tap_means]
  puts [format "cts: tap balancing round %d, %d taps padded, tap means from %.1f to %.1f ps" $round $padded \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  if {$padded == 0} {
    break
  }
}

# Leaf balancing
# A leaf driver whose sinks arrive more than skew_goal before the latest sink
# of its clock gets pads ahead of its input, as long as its own latest sink
# stays below that latest sink.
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
      if {$room < $pad_delay} {
        continue
      }
      set input_pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input [$driver findITerm $input_pin]
      lassign [center_of $driver] x y
      insert_buffer -buffer_cell $pad_buffer -net [[$input getNet] getName] \
        -load_pins [get_pins [$driver getName]/$input_pin] \
        -location [list [um $x] [um $y]] -buffer_name [$driver getName]_skew_${round}_0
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
  set target [expr {[dict get $insertion_target $clock] - [dict get $insertion_drift $clock]}]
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
      insert_buffer -buffer_cell $root_pad_buffer -net [[$clock_term getNet] getName] -location $location \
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
  set flop_arrivals [dict create]
  foreach clock [dict keys $insertion_target] {
    foreach item [sink_arrivals $clock] {
      lassign $item pin arrival
      dict set flop_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
    }
  }
  stitch_scan_chains 1 $flop_arrivals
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
repair_hold_by_class $hold_margin $si_hold_margin $crossing_hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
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
