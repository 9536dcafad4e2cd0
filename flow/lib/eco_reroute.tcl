# Timing ECO with delay cells and a reroute of the changed nets, on the routed database

source [file dirname [info script]]/common.tcl
source $block_dir/eco.tcl
set step $::env(ECO_STEP)
set report_dir $out_dir/reports/eco
file mkdir $report_dir

source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

proc read_corners {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ::libs_$corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc slack_lines {label corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "eco %s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $lines
}

# Extraction
# This session extracts and writes SPEF, never the database.
# extract_parasitics rewrites every net's wire in memory as an ordered tree
# (on route.odb, 3,086,986 shapes before and 578,452 after), which drops the
# router's patches, and a database written after it failed sign-off's M2
# min-area and M3 spacing rules on most nets.
if {$step eq "extract"} {
  set name $::env(ECO_DB)
  read_db $out_dir/$name.odb
  check_net_names
  extract_to_spef $out_dir/$name.spef
  exit 0
}

# Timing of one corner and mode
# Sign-off times each corner alone, and with several corners loaded some
# clock latencies mix, so the figures of record come from here.
if {$step eq "check" && [info exists ::env(ECO_CORNER)]} {
  set name $::env(ECO_DB)
  set corner $::env(ECO_CORNER)
  set mode $::env(ECO_MODE)
  read_corners [list $corner]
  read_db $out_dir/$name.odb
  check_net_names
  set_parasitics
  if {[info exists ::env(ECO_SPEF)]} {
    estimate_parasitics -placement
    read_spef -corner $corner $out_dir/${name}_kept.spef
  } else {
    read_spef -corner $corner $out_dir/$name.spef
  }
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE 1
  read_sdc [dict get $eco_modes $mode]
  set scene [sta::find_scene $corner]
  puts [format "eco check: %s %s %s setup %.1f ps, hold %.1f ps, hold TNS %.1f ps" $name $mode $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/hold_${name}_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/setup_${name}_${mode}_$corner.rpt
  exit 0
}

# Timing at every corner and mode
# One session for each, all running at once. The stage fails on a negative
# slack, or when a session gives no figure.
if {$step eq "check"} {
  set name $::env(ECO_DB)

  # Timing before detailed route
  # With ECO_SPEF, the database is timed on that SPEF less the nets to
  # reroute, which get placement estimates, so a repair can be judged
  # without its detailed route.
  if {[info exists ::env(ECO_SPEF)]} {
    set dropped [dict create]
    set channel [open $report_dir/reroute.txt]
    foreach net [split [string trim [read $channel]] \n] {
      dict set dropped [string map {\\ {}} $net] 1
    }
    close $channel
    set input [open $out_dir/$::env(ECO_SPEF).spef]
    set output [open $out_dir/${name}_kept.spef w]
    set section header
    set keep 1
    set indices [dict create]
    while {[gets $input line] >= 0} {
      if {$line eq "*NAME_MAP"} {
        set section map
      } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
        set section nets
      }
      if {$section eq "map" && [regexp {^(\*[0-9]+) (\S+)$} $line all index net_name] && [dict exists $dropped [string map {\\ {}} $net_name]]} {
        dict set indices $index 1
      }
      if {$section eq "nets" && [regexp {^\*D_NET (\S+)} $line all index]} {
        set keep [expr {![dict exists $indices $index]}]
      }
      if {$keep} {
        puts $output $line
      }
      if {$section eq "nets" && $line eq "*END"} {
        set keep 1
      }
    }
    close $input
    close $output
    puts "eco check: [dict size $indices] of [dict size $dropped] nets to reroute dropped from $::env(ECO_SPEF).spef"
  }

  set sessions {}
  foreach mode [dict keys $eco_modes] {
    foreach corner {ss tt ff} {
      set ::env(ECO_MODE) $mode
      set ::env(ECO_CORNER) $corner
      lappend sessions $mode $corner [open "|openroad -exit -no_splash -threads 1 [info script] 2>@1" r]
    }
  }
  unset ::env(ECO_MODE) ::env(ECO_CORNER)
  set lines {}
  set failed {}
  foreach {mode corner channel} $sessions {
    set log [read $channel]
    if {[catch {close $channel} message]} {
      lappend failed "$mode $corner: session failed"
    }
    set channel [open $report_dir/check_${name}_${mode}_$corner.log w]
    puts -nonewline $channel $log
    close $channel
    if {![regexp -line {^eco check: .* setup (\S+) ps, hold (\S+) ps.*$} $log line setup hold]} {
      lappend failed "$mode $corner: no timing figure"
      continue
    }
    puts $line
    lappend lines $line
    if {$setup < 0 || $hold < 0} {
      lappend failed "$mode $corner: setup $setup ps, hold $hold ps"
    }
  }
  set channel [open $report_dir/check_$name.txt w]
  puts $channel [join $lines \n]
  close $channel
  if {[llength $failed] > 0} {
    fail "timing of $name: [join $failed {; }]"
  }
  exit 0
}

# Detailed route of the changed nets
# A session of its own, so that the timing data of the repair is freed. The
# router routes every net that has guides again, on top of its old wire, and
# the database keeps global route's guides on every net. So only the nets to
# reroute keep theirs.
if {$step eq "route"} {
  read_db $out_dir/eco_unrouted.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
  set reroute [dict create]
  foreach list {reroute reroute_access} {
    if {[file exists $report_dir/$list.txt]} {
      set channel [open $report_dir/$list.txt]
      foreach name [split [string trim [read $channel]] \n] {
        dict set reroute $name 1
      }
      close $channel
    }
  }

  # Nets added after a stop on DRT-1231, which keep global route's guides
  # and lose their wires
  set wire_shapes [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $reroute $name]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    } else {
      $net clearGuides
      if {$wire ne "NULL"} {
        dict set wire_shapes $name [list [$wire length] [$wire count]]
      }
    }
  }
  puts "eco route: [dict size $reroute] nets to route, [dict size $wire_shapes] wires kept"

  # GCell grid of the detailed route
  # The router's first iteration builds a worker of 7 by 7 gcells on every
  # part of the die, however few nets it routes, and holds a whole batch of
  # them in memory. On global route's grid that passed 18 GB on this die.
  # Coarser gcells make fewer, larger workers with less overlap. The database
  # gets global route's grid back before it is written.
  set grid [$block getGCellGrid]
  set patterns_x {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend patterns_x [$grid getGridPatternX $index]
  }
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend patterns_y [$grid getGridPatternY $index]
  }
  $grid resetGrid
  foreach pattern $patterns_x {
    lassign $pattern origin count step
    $grid addGridPatternX $origin [expr {($count + $eco_gcell_scale - 1) / $eco_gcell_scale}] [expr {$step * $eco_gcell_scale}]
  }
  foreach pattern $patterns_y {
    lassign $pattern origin count step
    $grid addGridPatternY $origin [expr {($count + $eco_gcell_scale - 1) / $eco_gcell_scale}] [expr {$step * $eco_gcell_scale}]
  }

  # The router can stop with DRT-1231 (a pin without access point) on nets
  # that were not edited, whose old wires cover the access. Their names are
  # kept for the next session, which routes them again as well.
  if {[catch {detailed_route -output_drc $report_dir/violations.rpt -droute_end_iter $eco_route_iterations -verbose 1} message]} {
    set names {}
    if {[regexp {DRT-1231} $message]} {
      foreach {all inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
          lappend names [[[$inst findITerm $pin_name] getNet] getName]
        }
      }
      set channel [open $report_dir/reroute_access.txt a]
      puts $channel [join $names \n]
      close $channel
    }
    fail "detailed route: $message (nets kept for the next session: [join $names])"
  }
  $grid resetGrid
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
  set violations 0
  if {[file exists $report_dir/violations.rpt]} {
    set channel [open $report_dir/violations.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }

  # Nothing else rerouted
  set broken {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wire_shapes $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne [dict get $wire_shapes $name]} {
      lappend broken $name
    }
  }
  set unrouted 0
  dict for {name value} $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set line "eco route: [dict size $reroute] nets rerouted, $unrouted left without wire, [llength $broken] other wires changed, $violations violations"
  puts $line
  set channel [open $report_dir/route.txt w]
  puts $channel $line
  close $channel
  foreach name [lrange $broken 0 19] {
    puts "ERROR: net $name changed its wire although it was not rerouted"
  }
  if {[llength $broken] > 0 || $violations > 0 || $unrouted > 0} {
    write_db $out_dir/eco_routed.failed.odb
    fail "the ECO's detailed route left $violations violations, $unrouted unrouted nets and [llength $broken] changed wires"
  }
  write_db $out_dir/eco_routed.odb
  exit 0
}

if {$step ne "repair"} {
  fail "ECO_STEP must be extract, repair, route or check, not '$step'"
}

# Repair session
set corners {ss tt ff}
read_corners $corners
read_db $out_dir/route.odb
set_parasitics
apply_dont_use
check_net_names
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
  read_spef -corner $corner $out_dir/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

set before [slack_lines before $corners]
puts [join $before \n]

# Placement and wires before the repair
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set wire_shapes [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wire_shapes [$net getName] [$wire length]
  }
}

# Incremental global route
# The router's session must be open before the first edit. Every edit
# marks its nets dirty for the router, and without a session the resizer's
# first swap crashed in addDirtyNet (signal 11).
remove_fillers
global_route -start_incremental

# Setup repair
# Only swaps and sizing: the resizer's buffering moves build each net's tree
# from the global route, and the guides of this database fail that on nets
# whose pins share the driver's gcell (RSZ-0074).
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves \
  -max_utilization $eco_max_utilization

# Hold repair
# The delay cells are freed for this repair only.
foreach cell $delay_cells {
  unset_dont_use [get_lib_cells */$cell]
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_guard \
  -max_buffer_percent $eco_max_buffer_percent -max_utilization $eco_max_utilization

# Endpoints left by repair_timing
# repair_timing -hold gives up on some endpoints (RSZ-0064) where the
# driver's other loads cannot take more delay. A delay cell in front of the
# endpoint pin alone mends them, if the pin keeps the setup guard.
set delay_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0]
set endpoint_fixes 0
set paths [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin * 1e-12}] \
  -group_path_count $eco_endpoint_fix_limit -endpoint_path_count 1]
set endpoints [lmap path $paths {get_property $path endpoint}]
foreach pin $endpoints {
  set setup_slack [get_property $pin slack_max]
  if {![string is double -strict $setup_slack] || $setup_slack < $eco_hold_setup_guard * 1e-12} {
    puts "eco: [get_full_name $pin] keeps its hold miss, setup slack [expr {1e12 * $setup_slack}] ps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
    -buffer_name eco_hold_$endpoint_fixes -net_name eco_hold_net_$endpoint_fixes
  incr endpoint_fixes
}
puts "eco: $endpoint_fixes delay cells at endpoint pins"

# Incremental placement
# Cells that kept their width are locked, so the legaliser moves only new
# and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name] && [[lindex [dict get $known $name] 0] getWidth] == [[$inst getMaster] getWidth] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes
set added {}
set swapped {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $known $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $known $name] master location orient
  if {$master ne [$inst getMaster]} {
    if {[$master getWidth] == [[$inst getMaster] getWidth] && [$master getName] ne [[$inst getMaster] getName]
        && [string map {_R "" _L "" _SL ""} [$master getName]] eq [string map {_R "" _L "" _SL ""} [[$inst getMaster] getName]]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $inst
  }
}
set removed [expr {[dict size $known] + [llength $added] - [llength [$block getInsts]]}]

# Nothing else moved
set broken {}
foreach inst $moved {
  if {[lsearch -exact $resized $inst] < 0} {
    lappend broken "[$inst getName] moved although its master did not change"
  }
}
foreach line [lrange $broken 0 19] {
  puts "ERROR: $line"
}
if {[llength $broken] > 0} {
  fail "[llength $broken] cells outside the ECO moved"
}

# Nets to reroute
# A threshold-voltage swap keeps the outline and the pins, so its wires
# stand. Every net on a new, resized or moved cell loses its wire and is
# routed again.
set reroute [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $wire_shapes [$net getName]] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0} {
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, $removed removed, [llength $swapped] swapped, [llength $resized] resized, [llength $moved] moved, [dict size $reroute] nets to reroute"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Database before detailed route
set channel [open $report_dir/reroute.txt w]
puts $channel [join [lsort [dict keys $reroute]] \n]
close $channel
file delete $report_dir/reroute_access.txt
write_db $out_dir/eco_unrouted.odb

set after [slack_lines "after, placement parasitics on changed nets" $corners]
puts [join $after \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set channel [open $report_dir/summary.txt w]
puts $channel [join $before \n]
puts $channel [join $after \n]
puts $channel "eco: [llength $added] cells added ($endpoint_fixes at endpoint pins), [llength $swapped] swapped, [llength $resized] resized, $removed removed, [dict size $reroute] nets to reroute"
close $channel
set channel [open $report_dir/changes.txt w]
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [concat $swapped $resized] {
  puts $channel "changed [$inst getName] [[lindex [dict get $known [$inst getName]] 0] getName] [[$inst getMaster] getName]"
}
close $channel
