# Functional ECO: a synthesized patch added to a routed and filled database
#
# The patch is a netlist of kit cells (Yosys JSON) whose ports the block's ECO
# settings bind to pins of the start database. New cells go on sites freed
# from fillers next to what they connect to, with every start cell locked.
# Their flops get their own leaf driver and join the nearest scan chains, and
# the patch's own endpoints get hold delay. The nets to route are written
# beside the database for the ECO's route step.

source [file dirname [info script]]/common.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
package require json
set report_dir $out_dir/reports/eco_patch
file mkdir $report_dir

# Views at every corner
set corners {ss tt ff}
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set libs_$corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set_parasitics
apply_dont_use
check_net_names
set block [ord::get_db_block]
set db [ord::get_db]

# Start state
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap term [$net getITerms] {
    string cat [[$term getInst] getName]/[[$term getMTerm] getName]}]]
}

# Registers by their RTL name, the part of the instance name ahead of the
# flop type that synthesis appends
proc rtl_name {name} {
  return [regsub {\$.*$} [string map {\\ {}} $name] {}]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}
proc tap_pin {tap} {
  global registers
  lassign $tap register pin
  if {![dict exists $registers $register]} {
    fail "no register $register in the start database"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "register $register has no pin $pin"
  }
  return $iterm
}

# Reference register names
# A new flop takes the name that the synthesis of the changed RTL gives it,
# found by its RTL name's last part.
set reference [dict create]
set channel [open $::env(ECO_REFERENCE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+DFF\S+\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set reference [rtl_name $name] $name
  }
}
close $channel
proc reference_name {patch_name} {
  global reference
  set base .[rtl_name $patch_name]
  set found {}
  foreach name [dict keys $reference] {
    if {[string range $name end-[expr {[string length $base] - 1}] end] eq $base} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "patch flop $patch_name matches [llength $found] registers of the reference netlist"
  }
  # Bus brackets inside an escaped name are escaped in the database too
  return [string map {[ \\[ ] \\]} [dict get $reference [lindex $found 0]]]
}

# Patch netlist
set channel [open $::env(ECO_PATCH_JSON)]
set netlist [json::json2dict [read $channel]]
close $channel
set module [dict get $netlist modules $eco_patch_top]

# Port bits
# An input bit takes the net at its tap; an output bit gets a net of its own,
# which later replaces the connection of the pin it takes over.
set bit_nets [dict create]
set taken_over {}
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  set direction [dict get $info direction]
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set bit [lindex $bits $index]
    set key [expr {[llength $bits] > 1 ? "$port\[$index\]" : $port}]
    if {$direction eq "input"} {
      if {[dict exists $eco_clocks $key]} {
        continue
      }
      if {![dict exists $eco_inputs $key]} {
        fail "patch input $key has no tap"
      }
      set net [[tap_pin [dict get $eco_inputs $key]] getNet]
      if {$net eq "NULL"} {
        fail "the tap of $key is unconnected"
      }
      dict set bit_nets $bit $net
    } else {
      if {![dict exists $eco_outputs $key]} {
        fail "patch output $key takes over no pin"
      }
      set net [odb::dbNet_create $block eco_[string map {[ _ ] {}} $key]]
      dict set bit_nets $bit $net
      lappend taken_over [tap_pin [dict get $eco_outputs $key]] $net
    }
  }
}

# Clock leaf
# A copy of the leaf driver of a named register, on the same input net, so
# that the new flops leave the existing leaves as they are.
set leaf_nets [dict create]
dict for {port register} $eco_clocks {
  set net [[tap_pin [list $register CLK]] getNet]
  set driver [[$net getFirstOutput] getInst]
  set leaf [sibling_driver $driver eco_clkbuf_$port [$driver getLocation]]
  set sibling [[$leaf getFirstOutput] getInst]
  dict set leaf_nets $port [list $leaf $sibling $driver]
  foreach bit [dict get $module ports $port bits] {
    dict set bit_nets $bit $leaf
  }
  puts "eco: leaf driver [$sibling getName] beside [$driver getName]"
}

# Cells
# Flops become the scan twin of their drive and take the reference's name.
# Every other cell is named eco_N and every internal net eco_net_N.
set new_cells {}
set new_flops {}
set cell_index 0
dict for {cell_name cell} [dict get $module cells] {
  set type [dict get $cell type]
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} $type -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
    set name [reference_name $cell_name]
  } else {
    set master [$db findMaster $type]
    set name eco_$cell_index
    incr cell_index
  }
  if {$master eq "NULL"} {
    fail "no master for patch cell $cell_name ($type)"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "patch cell $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {[$master isSequential]} {
    lappend new_flops $inst
  }
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {![string is integer -strict $bit]} {
      fail "patch cell $cell_name pin $pin is tied to $bit"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block eco_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}

# Pins taken over
foreach {iterm net} $taken_over {
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $new_cells] patch cells, [llength $new_flops] flops, [expr {[llength $taken_over] / 2}] pins taken over"

# Placement targets
# Each new cell starts at the mean of what it connects to, with the start
# cells fixed, over a few rounds, and is then legalised onto free sites.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean of a flat list of x y pairs in database units
proc mean_point {coordinates} {
  set sum_x 0
  set sum_y 0
  foreach {x y} $coordinates {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $coordinates] / 2}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors [list]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $is_new [[$other getInst] getName]] && [[$other getInst] isPlaced]} {
        lappend anchors {*}[pin_point $other]
      }
    }
  }
}
if {[llength $anchors] == 0} {
  fail "the patch touches no placed cell"
}
set center [mean_point $anchors]
set anchor_points {}
dict for {name inst} $registers {
  if {[string match $eco_flop_anchor $name] && [$inst isPlaced]} {
    lappend anchor_points [pin_point [$inst findITerm CLK]]
  }
}
if {[llength $anchor_points] == 0} {
  fail "no placed register matches $eco_flop_anchor"
}
set flop_anchor [mean_point [concat {*}$anchor_points]]
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [expr {[[$inst getMaster] isSequential] ? $flop_anchor : $center}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName]} {
          continue
        }
        if {[dict exists $places $name]} {
          lappend points {*}[dict get $places $name]
        } elseif {[[$other getInst] isPlaced]} {
          lappend points {*}[pin_point $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    dict set places [$inst getName] [mean_point $points]
  }
}

# Fillers
# Fillers within eco_window of a target are taken out for the legaliser, and
# those that no new cell overlaps are put back under their own names.
proc filler_master {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}
set core [$block getCoreArea]
set window [dbu $eco_window]
set boxes {}
dict for {name point} $places {
  lassign $point x y
  lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
proc in_boxes {inst boxes} {
  set box [$inst getBBox]
  foreach window $boxes {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
# A filler under clock metal on M1 or M2 stays: the clock nets keep their
# wires through the ECO's route, and a new cell there would have its pins
# under a clock wire (a rehearsal shorted a new net to a clock leaf net
# over such a cell, and the router could not move either).
set clock_boxes {}
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M1" in $layers || "M2" in $layers} {
        lappend clock_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set clock_tiles [dict create]
set tile [dbu 2.0]
foreach box $clock_boxes {
  lassign $box x0 y0 x1 y1
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend clock_tiles "$tx $ty" $box
    }
  }
}
proc under_clock {inst} {
  global clock_tiles tile
  set box [$inst getBBox]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
    for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
      if {![dict exists $clock_tiles "$tx $ty"]} {
        continue
      }
      foreach other [dict get $clock_tiles "$tx $ty"] {
        lassign $other x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}
set lifted {}
set under_clock 0
foreach inst [$block getInsts] {
  if {[filler_master [$inst getMaster]] && [in_boxes $inst $boxes]} {
    if {[under_clock $inst]} {
      incr under_clock
      continue
    }
    set box [$inst getBBox]
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $lifted] fillers lifted around the targets, $under_clock left under clock metal"

# Legalisation with the start cells locked
proc legalise {cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set placed_cells $new_cells
dict for {port entry} $leaf_nets {
  lassign $entry leaf sibling driver
  set points {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $sibling} {
        lappend points [pin_point $iterm]
      }
    }
  }
  lassign [mean_point [concat {*}$points]] x y
  $sibling setLocation [expr {round($x)}] [expr {round($y)}]
  $sibling setPlacementStatus PLACED
  lappend placed_cells $sibling
  lappend new_cells $sibling
  dict set is_new [$sibling getName] 1
}
global_connect
legalise $placed_cells

# Scan chains
# Chains are traced back from their scan_out ports. The new flops go after
# the chain flop nearest to them, on the nearest chains of their clock, split
# so that those chains stay within one flop of each other where they can.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc trace_chain {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set flops {}
  set entry NULL
  set entries {}
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "scan chain $index is broken at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set flops [linsert $flops 0 $inst]
      set entries [linsert $entries 0 $entry]
      set entry [$inst findITerm SI]
      set net [$entry getNet]
    } else {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      set entry $input
      set net [$input getNet]
    }
  }
  # entries holds, for each flop, the first pin on its QN net that leads to
  # the next flop's SI (NULL for the last flop)
  return [list $flops $entries]
}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend chains [trace_chain $index]
}
proc distance {inst point} {
  lassign [pin_point [$inst findITerm CLK]] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
set flop_center [mean_point [concat {*}[lmap inst $new_flops {pin_point [$inst findITerm CLK]}]]]
set candidates {}
for {set index 0} {$index < $scan_chains - $scan_chains_ctrl} {incr index} {
  lassign [lindex $chains $index] flops entries
  set best 0
  set best_distance inf
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set here [distance [lindex $flops $position] $flop_center]
    if {$here < $best_distance} {
      set best $position
      set best_distance $here
    }
  }
  lappend candidates [list $index $best_distance $best [llength $flops]]
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$eco_scan_chains - 1}]]

# Shares: fill the shortest chain first
set lengths [dict create]
set shares [dict create]
foreach candidate $candidates {
  lassign $candidate index distance position length
  dict set lengths $index $length
  dict set shares $index 0
}
for {set flop 0} {$flop < [llength $new_flops]} {incr flop} {
  set shortest [lindex [lsort -integer -stride 2 -index 1 $lengths] 0]
  dict incr lengths $shortest
  dict incr shares $shortest
}

# Order the new flops along a line through their centre, and give each
# chain a run of them
set ordered [lsort -real -index 0 [lmap inst $new_flops {list [lindex [pin_point [$inst findITerm CLK]] 1] $inst}]]
set ordered [lmap item $ordered {lindex $item 1}]
set chain_successors {}
set start 0
foreach candidate $candidates {
  lassign $candidate index distance position length
  set share [dict get $shares $index]
  if {$share == 0} {
    continue
  }
  lassign [lindex $chains $index] flops entries
  set after [lindex $flops $position]
  set entry [lindex $entries $position]
  set run [lrange $ordered $start [expr {$start + $share - 1}]]
  set start [expr {$start + $share}]
  set previous [[$after findITerm QN] getNet]
  set enable [[$after findITerm SE] getNet]
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [[$inst findITerm QN] getNet]
  }
  $entry disconnect
  $entry connect $previous
  lappend chain_successors [[lindex $flops [expr {$position + 1}]] findITerm SI]
  puts [format "eco: scan chain %d takes %d flops after %s (%.1f um away), %d to %d flops" $index $share \
    [$after getName] [um $distance] $length [expr {$length + $share}]]
}
foreach inst $new_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    fail "new flop [$inst getName] is on no scan chain"
  }
}

# Timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Leaf padding
# The new leaf driver shares its model's input net, so its sinks should
# arrive as the model's do. Pad buffers go ahead of it, as the tree's own
# leaves were padded, while its sinks arrive a pad's delay or more early.
proc leaf_arrivals {leaf} {
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no clock arrival on [$leaf getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
unset_timing_derate
dict for {port entry} $leaf_nets {
  lassign $entry leaf sibling driver
  set model [leaf_arrivals [[$driver getFirstOutput] getNet]]
  for {set pad 0} {$pad < 10} {incr pad} {
    set own [leaf_arrivals $leaf]
    puts [format "eco: leaf %s sinks at %.1f ps, its model %s at %.1f ps" [$sibling getName] $own [$driver getName] $model]
    if {$model - $own < $eco_pad_delay} {
      break
    }
    set input [[$sibling findITerm A] getNet]
    lassign [pin_point [$sibling findITerm A]] x y
    insert_buffer -buffer_cell $root_buffer -net [$input getName] \
      -load_pins [get_pins [$sibling getName]/A] -location [list [um $x] [um $y]] \
      -buffer_name [$sibling getName]_skew_$pad -net_name [$sibling getName]_skew_net
    set pad_inst [[[[$sibling findITerm A] getNet] getFirstOutput] getInst]
    lappend new_cells $pad_inst
    dict set is_new [$pad_inst getName] 1
    estimate_parasitics -placement
  }
}

# Hold at the patch's endpoints
# Each endpoint of a new or rewired path gets delay cells in front of its
# pin until it has the hold margin at every corner, while its setup slack
# keeps the guard.
set endpoints {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints [$inst findITerm D] [$inst findITerm SI]
  }
}
foreach {iterm net} $taken_over {
  lappend endpoints $iterm
}
lappend endpoints {*}$chain_successors
set delay_masters [get_lib_cells -quiet [lmap cell $delay_cells {string cat */ $cell}]]
unset_dont_use $delay_masters
set added_delay 0
set hold_lines {}
foreach iterm $endpoints {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set round 0} {$round < $eco_hold_cells_max} {incr round} {
    set pin [get_pins $pin_name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $eco_patch_hold_margin} {
      break
    }
    set cell [lindex $delay_cells [expr {$eco_patch_hold_margin - $hold > 40 ? 3 : 1}]]
    if {[string is double -strict $setup] && $setup < $eco_hold_setup_guard + 60} {
      puts [format "eco: %s keeps hold %.1f ps, setup %.1f ps leaves no room" $pin_name $hold $setup]
      break
    }
    lassign [pin_point $iterm] x y
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name eco_hold_$added_delay -net_name eco_hold_net_$added_delay
    set hold_cell [[[$iterm getNet] getFirstOutput] getInst]
    lappend new_cells $hold_cell
    dict set is_new [$hold_cell getName] 1
    incr added_delay
    estimate_parasitics -placement
  }
  set pin [get_pins $pin_name]
  lappend hold_lines [format "%s hold %.1f setup %.1f ps" $pin_name \
    [expr {[get_property $pin slack_min]}] [expr {[get_property $pin slack_max]}]]
}
set_dont_use $delay_masters
puts "eco: $added_delay delay cells at the patch's endpoints"
set channel [open $report_dir/endpoints.txt w]
puts $channel [join $hold_lines \n]
close $channel

# Legalise what the pads and delay cells added
set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend unplaced $inst
  }
}
global_connect
legalise $unplaced
check_placement -verbose

# Fillers back
# A lifted filler returns under its own name unless a new cell overlaps it.
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
set restored 0
foreach filler $lifted {
  lassign $filler name master location orient box
  lassign $box x0 y0 x1 y1
  set overlap 0
  foreach other $new_boxes {
    lassign $other a0 b0 a1 b1
    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect
puts "eco: $restored fillers put back, [llength $removed_fillers] removed under new cells"
set channel [open $report_dir/removed_fillers.txt w]
puts $channel [join [lsort $removed_fillers] \n]
close $channel

# New cells, whose sites the route step clears of held wires
set channel [open $report_dir/new_cells.txt w]
puts $channel [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $channel

# Nothing else moved or changed master
set broken {}
dict for {name entry} $known {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $removed_fillers $name] < 0} {
      lappend broken "$name was removed"
    }
    continue
  }
  lassign $entry master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend broken "$name changed"
  }
}
foreach line [lrange $broken 0 19] {
  puts "ERROR: $line"
}
if {[llength $broken] > 0} {
  fail "[llength $broken] start cells moved, changed or removed"
}

# Nets to route: every net whose pins changed, and every new net
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName]/[[$term getMTerm] getName]}]]
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set channel [open $out_dir/eco_reroute.txt w]
puts $channel [join [lsort $reroute] \n]
close $channel

set added [expr {[llength [$block getInsts]] - [dict size $known] + [llength $removed_fillers]}]
set line "eco patch: $added cells added ([llength $new_flops] flops, $added_delay delay cells), [llength $removed_fillers] fillers removed, [llength $reroute] nets to route"
puts $line
set channel [open $report_dir/summary.txt w]
puts $channel $line
close $channel
write_db $out_dir/eco_placed.odb
