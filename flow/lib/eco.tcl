# Timing ECO on the routed database, by threshold-voltage swaps
#
# ECO_STEP=setup reads route.odb with the slow corner alone, swaps cells on
# failing setup paths to a faster flavour of the same cell and writes
# eco_setup.odb; ECO_STEP=hold reads that at every corner, swaps a cell of
# each failing hold path to a slower flavour and writes eco.odb. The flavours
# of a cell share its outline and pins, so no wire changes and the routing
# stays as it is.
#
# A reroute of the changed nets did not work on this database. The
# incremental global router stops with GRT-0703 (no segment at a pin
# position) at the first change, and after a full global route the detailed
# router routed every net again over the old wires (889,497 violations).

source [file dirname [info script]]/common.tcl
set step $::env(ECO_STEP)
set report_dir $out_dir/reports/eco_$step
file mkdir $report_dir

# Margins and the setup guard of a slower cell come from the block's ECO
# settings; the environment can override the margins.
source $block_dir/eco.tcl
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Hold is repaired at every corner in one session, so that a slower cell is
# also judged for setup at SS.
switch -- $step {
  setup { set corners {ss}; set input route; set output eco_setup }
  hold  { set corners {ss tt ff}; set input eco_setup; set output eco }
  default { fail "ECO_STEP must be setup or hold, not '$step'" }
}
set corner [join $corners +]

source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [set libs_$name] $macro_libs] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [set libs_$corners] $macro_libs] {
    read_liberty $lib
  }
}
if {![file exists $out_dir/$input.odb]} {
  fail "$out_dir/$input.odb not found"
}

# Runs body on a copy of database in a session of its own and writes output
proc database_session {name database body output} {
  global tech_lef cell_lefs macro_lefs report_dir
  set channel [open $report_dir/$name.tcl w]
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $channel [list read_lef $lef]
  }
  puts $channel [list read_db $database]
  puts $channel {set block [ord::get_db_block]}
  puts $channel $body
  puts $channel [list write_db $output]
  close $channel
  exec openroad -exit -no_splash -threads 1 $report_dir/$name.tcl > $report_dir/$name.log 2>@1
}

# Global-route guides
# A database read with guides makes the resizer mark nets for the global
# router on every swap, which crashes without a router session (addDirtyNet,
# signal 11), even once the guides are cleared. So a session of its own
# writes a copy without them. Nothing after this stage reads guides.
set database $out_dir/$input.odb
if {$step eq "setup"} {
  set database $out_dir/eco_input.odb
  database_session strip_guides $out_dir/$input.odb {foreach net [$block getNets] { $net clearGuides }} $database
}
read_db $database
set_parasitics
apply_dont_use
set block [ord::get_db_block]

check_net_names

# Extraction
# The SDC is read after the SPEF, so that the port budgets count from the
# extracted tree's mean arrival.
proc extract {name} {
  global out_dir
  extract_to_spef $out_dir/$name.spef
  read_spef $out_dir/$name.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc slack_line {label} {
  return [format "eco %s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $::step $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

extract ${output}_before
set before [slack_line "before, $corner"]
puts $before
report_checks -path_delay [expr {$step eq "setup" ? "max" : "min"}] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/paths_before.rpt

proc box_of {mterm} {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Masters before the repair
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [$inst getMaster]
}

# Threshold-voltage flavours
# The next flavour of a master in the given order, or NULL. The resizer's own
# vt_swap move crashes on a routed database (addDirtyNet, signal 11), so the
# swaps below are made here.
proc flavour_master {master order} {
  global db dont_use
  set name [$master getName]
  foreach {from to} $order {
    if {[string match *75t$from $name]} {
      set other_name [regsub "75t$from\$" $name "75t$to"]
      set other [$db findMaster $other_name]
      foreach pattern $dont_use {
        if {[string match $pattern $other_name]} {
          set other NULL
        }
      }
      if {$other ne "NULL"} {
        return $other
      }
    }
  }
  return NULL
}

proc faster_master {master} {
  return [flavour_master $master {_R _L _L _SL}]
}

proc slower_master {master} {
  return [flavour_master $master {_SL _L _L _R}]
}

set db [ord::get_db]

# A hold miss moves one cell of its path to a slower flavour (SLVT to LVT
# to RVT): the cell whose output has the most setup slack, if that is more
# than the guard. The launching flop counts too, since many hold paths have
# no gate between the flops.
if {$step eq "hold"} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # The pins are read off every path before any slack query or swap,
    # because either invalidates the paths found (a crash in Path::prevArc).
    set path_pins [lmap path $paths {lmap point [get_property $path points] {get_property $point pin}}]
    set taken [dict create]
    foreach pins $path_pins {
      set best NULL
      set best_slack $eco_hold_setup_guard
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match ICG* [$master getName]] || [dict exists $taken [$inst getName]]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack > $best_slack && [slower_master $master] ne "NULL"} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne "NULL"} {
        dict set taken [$best getName] $best
      }
    }
    set moved 0
    dict for {name inst} $taken {
      $inst swapMaster [slower_master [$inst getMaster]]
      incr moved
    }
    puts [format "eco hold: pass %d, %d paths under %.1f ps, %d cells swapped, hold WNS %.1f ps, setup WNS %.1f ps" $pass \
      [llength $paths] $eco_hold_margin $moved [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$moved == 0} {
      break
    }
  }
}

# Cells on failing setup paths move to a faster flavour of the same cell
# (RVT to LVT to SLVT), until every endpoint has the margin or no cell on the
# failing paths can move.
if {$step eq "setup"} {
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set chosen [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        dict set chosen [$inst getName] $inst
      }
    }
    set moved 0
    dict for {name inst} $chosen {
      set faster [faster_master [$inst getMaster]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr moved
      }
    }
    puts [format "eco setup: pass %d, %d paths under %.1f ps, %d cells swapped, WNS %.1f ps" $pass [llength $paths] \
      $eco_setup_margin $moved [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$moved == 0} {
      break
    }
  }
}

# Nothing but masters may have changed, and each swap must keep the outline
# and the pins of the cell it replaces.
set swapped 0
set swaps {}
set broken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $known $name]} {
    lappend broken "$name is new"
    continue
  }
  set old [dict get $known $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  incr swapped
  lappend swaps $name [$new getName]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    lappend broken "$name: [$new getName] has another outline than [$old getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [box_of $other] ne [box_of $mterm]} {
      lappend broken "$name: pin [$mterm getName] differs between [$old getName] and [$new getName]"
    }
  }
}
if {[dict size $known] != [llength [$block getInsts]]} {
  lappend broken "[expr {[llength [$block getInsts]] - [dict size $known]}] instances added or removed"
}
if {[llength $broken] > 0} {
  foreach line [lrange $broken 0 19] {
    puts "ERROR: $line"
  }
  fail "the ECO changed more than threshold voltages"
}

# Timing after the swaps
# The wires are unchanged, so the extraction stands; the SDC is read again
# so that the port budgets follow any change in the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set after [slack_line "after, $corner"]
puts $after
report_checks -path_delay [expr {$step eq "setup" ? "max" : "min"}] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/paths_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set channel [open $report_dir/summary.txt w]
puts $channel $before
puts $channel $after
puts $channel "eco $step: $swapped cells swapped to another threshold voltage"
close $channel

# Database
# A session that has extracted must not write the database: the extractor
# reorders the wires in memory, and the first database written so lost
# segments of most nets (22,520 M2 min-area and 4,195 M3 corner-spacing
# violations at sign-off). A fresh session applies the same swaps to the
# database that this one read.
set apply_swaps {
  foreach {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}
database_session apply $database [join [list [list set swaps $swaps] $apply_swaps] \n] $out_dir/$output.odb
