# Timing ECO on the routed database
#
# ECO_STEP=clock reads route.odb with the slow corner alone and moves the
# driver of each clock pin over the ECO's clock slew limit to a faster
# flavour of the same cell, writing eco_clock.odb; ECO_STEP=setup reads that
# with the slow corner alone, swaps cells on failing setup paths to a faster
# flavour of the same cell and writes eco_setup.odb; ECO_STEP=leakage reads
# that at every corner, moves cells with ample setup slack to RVT and writes
# eco_leakage.odb; ECO_STEP=hold reads that, swaps a cell of each failing
# hold path to a slower flavour, and puts a permitted hold buffer ahead of
# each endpoint that the swaps leave under the hold margin, writing
# eco_hold.odb and the lists that the ECO's route (flow/lib/eco_route.py)
# reads; ECO_STEP=check reads the routed result at every corner, reports
# its slack, fails on an endpoint with hold buffers that still misses hold,
# and hands it on as eco.odb. The flavours of a cell share its outline and
# pins, so a swap changes no wire; only the hold buffers' nets are routed.
#
# The swaps leave the wires as they are, since a reroute of every changed
# net did not work on this database: the incremental global router stops
# with GRT-0703 (no segment at a pin position) at the first change, and
# after a full global route the detailed router routed every net again over
# the old wires (889,497 violations). The ECO's route keeps every wire but
# the hold buffers' nets and any that the router must rework.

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
if {[info exists ::env(ECO_LEAKAGE_MARGIN)]} {
  set eco_leakage_margin $::env(ECO_LEAKAGE_MARGIN)
}

# Hold is repaired at every corner in one session, so that a slower cell is
# also judged for setup at SS.
switch -- $step {
  clock   { set corners {ss}; set input route; set output eco_clock }
  setup   { set corners {ss}; set input eco_clock; set output eco_setup }
  leakage { set corners {ss tt ff}; set input eco_setup; set output eco_leakage }
  hold    { set corners {ss tt ff}; set input eco_leakage; set output eco_hold }
  check   { set corners {ss tt ff}; set input eco_routed; set output eco }
  default { fail "ECO_STEP must be clock, setup, leakage, hold or check, not '$step'" }
}
set corner [join $corners +]

# Leakage recovery runs only where the block's ECO settings ask for it; else
# the step hands its input on unchanged and says so.
if {$step eq "leakage" && !$eco_leakage_step} {
  if {![file exists $out_dir/$input.odb]} {
    fail "$out_dir/$input.odb not found"
  }
  file copy -force $out_dir/$input.odb $out_dir/$output.odb
  set channel [open $report_dir/summary.txt w]
  puts $channel "eco leakage: not run (eco_leakage_step is 0 in the block's ECO settings); $output.odb is $input.odb"
  close $channel
  puts "eco leakage: not run (eco_leakage_step 0)"
  exit 0
}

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
proc database_session {name database body output {libs {}}} {
  global tech_lef cell_lefs macro_lefs report_dir
  set channel [open $report_dir/$name.tcl w]
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $channel [list read_lef $lef]
  }
  foreach lib $libs {
    puts $channel [list read_liberty $lib]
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
if {$step eq "clock"} {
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
report_checks -path_delay [expr {$step eq "hold" ? "min" : "max"}] -group_path_count 10 \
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
# Don't-use patterns named in exempt do not bar the flavour.
proc flavour_master {master order {exempt {}}} {
  global db dont_use
  set name [$master getName]
  foreach {from to} $order {
    if {[string match *75t$from $name]} {
      set other_name [regsub "75t$from\$" $name "75t$to"]
      set other [$db findMaster $other_name]
      foreach pattern $dont_use {
        if {$pattern ni $exempt && [string match $pattern $other_name]} {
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

# Clock-pin slew
# Our clock report holds every pin of the clock network to 60 ps at every
# corner, and SS gives the slowest slews. Where a pin is over the ECO's clock
# slew limit, the cell that drives its net moves to a faster flavour of the
# same cell (RVT to LVT to SLVT), pass by pass, until no pin is over or no
# driver of one can move. A gate clone counts as the RTL wrapper's clock gate
# that it copies, so the bar on new clock gates (ICG* in the don't-use list)
# does not keep it from changing flavour; every other master must be
# permitted.
proc clock_faster_master {master} {
  return [flavour_master $master {_R _L _L _SL} {ICG*}]
}

# Pins of the clock network over the limit, as a list of {slew pin}, the
# worst first
proc clock_pins_over {limit} {
  global insertion_target
  set over {}
  foreach clock [dict keys $insertion_target] {
    foreach pin [clock_network_pins $clock] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc clock_over_line {label over} {
  global eco_clock_slew_limit
  return [format "eco clock: %s, %d clock pins over %.1f ps at SS%s" $label [llength $over] $eco_clock_slew_limit \
    [expr {[llength $over] ? [format ", worst %.1f ps at %s" {*}[lindex $over 0]] : ""}]]
}

set clock_lines {}
if {$step eq "clock"} {
  source $block_dir/clock.tcl
  source [file dirname [info script]]/clock_pins.tcl
  set over [clock_pins_over $eco_clock_slew_limit]
  lappend clock_lines [clock_over_line before $over]
  for {set pass 1} {$pass <= 5 && [llength $over] > 0} {incr pass} {
    set drivers [dict create]
    foreach item $over {
      set pin [get_pins [lindex $item 1]]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        dict set drivers [$inst getName] $inst
      }
    }
    set moved 0
    dict for {name inst} $drivers {
      set faster [clock_faster_master [$inst getMaster]]
      if {$faster ne "NULL"} {
        lappend clock_lines "eco clock: pass $pass, $name from [[$inst getMaster] getName] to [$faster getName]"
        $inst swapMaster $faster
        incr moved
      }
    }
    set over [clock_pins_over $eco_clock_slew_limit]
    if {$moved == 0} {
      break
    }
  }
  lappend clock_lines [clock_over_line after $over]
  foreach line $clock_lines {
    puts $line
  }
}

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

# Hold buffers
# An endpoint that the swaps leave under the hold margin, at any corner,
# gets a chain of the ECO's hold buffer ahead of its pin, as many as the
# margin needs at the buffer's gain at FF, if the setup slack at the pin
# keeps the guard after the buffers' cost at SS. A port and its port buffer,
# the usual case, have no cell that a swap can slow. The buffers go in in
# the session that writes the database, after the swaps; the ECO's route
# draws their nets and ECO_STEP=check judges them on extracted wires. An
# endpoint without setup room for the buffers, or on a port, is listed and
# left as it is.
set inserts {}
set insert_lines {}
if {$step eq "hold"} {
  set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 2000 -endpoint_path_count 1]
  set endpoints [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend insert_lines "eco hold: left $name, a port"
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      fail "eco hold: $name has no timed hold or setup slack"
    }
    set count [expr {int(ceil(($eco_hold_margin - $hold) / $eco_hold_buffer_gain))}]
    if {$setup - $count * $eco_hold_buffer_cost < $eco_hold_setup_guard} {
      lappend insert_lines [format "eco hold: left %s, hold %.1f ps, setup %.1f ps, no setup room for %d buffers" $name $hold $setup $count]
      continue
    }
    lappend inserts $name $count
    lappend insert_lines [format "eco hold: %d x %s ahead of %s, hold %.1f ps, setup %.1f ps before" $count $eco_hold_buffer $name $hold $setup]
  }
  foreach line $insert_lines {
    puts $line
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

# Leakage recovery
# The worst slack comes from a path search. sta::worst_slack_scene read
# between swaps gave -1236.5 ps on a design whose worst path had +5.9 ps.
proc scene_wns {corner path_delay} {
  set path [lindex [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no timed path at $corner"
  }
  return [get_property $path slack]
}

proc endpoints_under {path_delay corner margin} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
      dict set found $endpoint $slack
    }
  }
  return $found
}

# Losses under 0.001 ps are taken as noise of the incremental update.
proc breaches {corner before now} {
  set found {}
  dict for {endpoint slack} $now {
    if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 0.001} {
      lappend found [format "%s %s %.3f ps" $corner $endpoint $slack]
    }
  }
  return $found
}

# No endpoint may fall under the ECO setup margin at SS or the ECO hold
# margin at TT and FF, and one already under it may not lose slack. No pin
# may newly exceed its max slew or capacitance.
proc check_leakage_guard {label} {
  global setup_under hold_under eco_setup_margin eco_hold_margin electrical_before
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach kind {slew capacitance} old $electrical_before new $electrical {
    if {$new > $old} {
      fail "eco leakage, $label: $new pins over their max $kind, $old before the swaps"
    }
  }
  set setup_broken [breaches ss $setup_under [endpoints_under max ss $eco_setup_margin]]
  set hold_broken {}
  foreach corner {tt ff} {
    lappend hold_broken {*}[breaches $corner [dict get $hold_under $corner] [endpoints_under min $corner $eco_hold_margin]]
  }
  foreach line [lrange [concat $setup_broken $hold_broken] 0 19] {
    puts "ERROR: $line"
  }
  if {[llength $setup_broken] > 0} {
    fail "eco leakage, $label: [llength $setup_broken] endpoints under the setup margin of $eco_setup_margin ps at SS that were not, or lost slack there"
  }
  if {[llength $hold_broken] > 0} {
    fail "eco leakage, $label: [llength $hold_broken] endpoints under the hold margin of $eco_hold_margin ps at TT or FF that were not, or lost slack there"
  }
}

proc worst_through {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_slacks {pins} {
  return [lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}]
}

# True if a pin under the leakage margin lost setup slack, or a pin under
# the ECO hold margin lost hold slack
proc took_slack {before after} {
  global eco_leakage_margin eco_hold_margin
  foreach old $before new $after {
    foreach value_old $old value_new $new limit [list $eco_leakage_margin $eco_hold_margin] {
      if {[string is double -strict $value_new] && [string is double -strict $value_old]
          && $value_new < $limit && $value_new < $value_old - 0.001} {
        return 1
      }
    }
  }
  return 0
}

# True if a net has a pin over its max slew. An empty report means none.
proc slew_violated {nets} {
  global report_dir
  foreach net $nets {
    report_check_types -max_slew -violators -net $net > $report_dir/net_slew.rpt
    set channel [open $report_dir/net_slew.rpt]
    set text [read $channel]
    close $channel
    if {[string match *VIOLATED* $text]} {
      return 1
    }
    if {[string trim $text] ne ""} {
      fail "unexpected slew report for [get_full_name $net]: $text"
    }
  }
  return 0
}

proc timing_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no timing pin for $name"
  }
  return $pin
}

# Leakage at TT in mW, in all and in the macros, with OpenSTA's default
# activity since the flow sets none. Sign-off judges leakage on its
# workload, so these figures only compare before with after.
proc tt_leakage_mw {file} {
  report_power -scene tt -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set figures {}
  foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
        || ![string is double -strict $leakage]} {
      fail "$file has no $group line with a leakage figure"
    }
    lappend figures [expr {1e3 * $leakage}]
  }
  return $figures
}

# A cell moves straight to RVT, the most slack first, if the worst setup
# slack through it stays above the leakage margin after the swap. Slacks are
# read again at every swap, so the swaps ahead of it on its paths count. Pin
# slacks are the worst over the three corners, which for setup is SS.
#
# A slower cell also reaches paths that do not pass through it. Its output
# slew is merged into the slew of each cell it drives, and its lower input
# capacitance speeds up its drivers. So the drivers of its inputs and the
# cells on its outputs are read before and after the swap, and the swap is
# undone if one of them under the leakage margin lost setup slack or one
# under the hold margin lost hold slack. The slower output also raises the
# slew on its nets and on its loads' nets. A swap that left one pin there
# over its max slew (320 ps on a cell pin, 227 ps on an SRAM pin) is
# undone. The first run without this check left _75164_/A1 at 323.4 ps.
#
# Cells with a pin on a clock net stay as they are, the tree's dummy loads
# (clkload*) among them, because their pin capacitance is part of the
# tree's load.
if {$step eq "leakage"} {
  set leakage_before [tt_leakage_mw $report_dir/power_before.rpt]
  set wns_before [lmap {scene delay} {ss max tt min ff min} {scene_wns $scene $delay}]
  set setup_under [endpoints_under max ss $eco_setup_margin]
  set hold_under [dict create tt [endpoints_under min tt $eco_hold_margin] ff [endpoints_under min ff $eco_hold_margin]]
  set near_before [dict size [endpoints_under max ss $eco_leakage_margin]]
  set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  set candidates {}
  set left_out [dict create clock 0 hold 0 spare 0 slack 0]
  set untimed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set target [flavour_master $master {_SL _R _L _R}]
    if {$target eq "NULL"} {
      continue
    }
    if {[string match spare_* $name]} {
      dict incr left_out spare
      continue
    }
    if {[regexp {^(hold|eco_hold_)\d+$} $name]} {
      dict incr left_out hold
      continue
    }
    set pins {}
    set neighbours {}
    set slew_nets {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [timing_pin $iterm]
      lappend pins $pin
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        lappend slew_nets [get_nets -of_objects $pin]
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {![$iterm isOutputSignal] && [$other isOutputSignal]} {
          lappend neighbours [timing_pin $other]
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          foreach sink_output [[$other getInst] getITerms] {
            if {[$sink_output isOutputSignal]} {
              set sink_pin [timing_pin $sink_output]
              lappend neighbours $sink_pin
              if {[$sink_output getNet] ne "NULL"} {
                lappend slew_nets [get_nets -of_objects $sink_pin]
              }
            }
          }
        }
      }
    }
    if {$clock} {
      dict incr left_out clock
      continue
    }
    set slack [worst_through $pins]
    if {$slack <= $eco_leakage_margin} {
      dict incr left_out slack
      continue
    }
    if {$slack >= 1e30} {
      incr untimed
    }
    lappend candidates [list $slack $inst $pins [lsort -unique $neighbours] [lsort -unique $slew_nets] $target]
  }
  puts [format "eco leakage: %d candidates over %.1f ps (%d with no timed path); left out: %s" \
    [llength $candidates] $eco_leakage_margin $untimed $left_out]

  set swaps_by_pair [dict create]
  set moved {}
  set kept_back [dict create slack 0 own 0 neighbour 0 slew 0]
  set since_check 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign [lrange $candidate 1 end] inst pins neighbours slew_nets target
    if {[worst_through $pins] <= $eco_leakage_margin} {
      dict incr kept_back slack
      continue
    }
    set near [pin_slacks $neighbours]
    set master [$inst getMaster]
    $inst swapMaster $target
    if {[worst_through $pins] <= $eco_leakage_margin} {
      $inst swapMaster $master
      dict incr kept_back own
      continue
    }
    if {[took_slack $near [pin_slacks $neighbours]]} {
      $inst swapMaster $master
      dict incr kept_back neighbour
      continue
    }
    if {[slew_violated $slew_nets]} {
      $inst swapMaster $master
      dict incr kept_back slew
      continue
    }
    regexp {75t_(SL|L)$} [$master getName] -> flavour
    dict incr swaps_by_pair "${flavour}VT to RVT"
    lappend moved $pins
    if {[incr since_check] == 500} {
      check_leakage_guard "after [llength $moved] swaps"
      puts [format "eco leakage: %d swapped, kept back %s, setup WNS at SS %.1f ps" [llength $moved] $kept_back [scene_wns ss max]]
      set since_check 0
    }
  }
  check_leakage_guard "after [llength $moved] swaps"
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
report_checks -path_delay [expr {$step eq "hold" ? "min" : "max"}] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/paths_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Leakage figures
# The guard runs once more on the SDC read again, before anything is written.
set leakage_lines {}
if {$step eq "leakage"} {
  check_leakage_guard "with the SDC read again"
  set leakage_after [tt_leakage_mw $report_dir/power_after.rpt]
  set wns_after [lmap {scene delay} {ss max tt min ff min} {scene_wns $scene $delay}]
  set pairs [join [lmap {pair count} $swaps_by_pair {string cat "$count $pair"}] ", "]
  lappend leakage_lines \
    [format "eco leakage: %d cells swapped (%s); kept back at the margin of %.1f ps: %d by their slack before the swap, %d by their own slack after it, %d by a neighbour's, %d by a slew" \
      [llength $moved] [expr {$pairs eq "" ? "none" : $pairs}] $eco_leakage_margin \
      [dict get $kept_back slack] [dict get $kept_back own] [dict get $kept_back neighbour] [dict get $kept_back slew]] \
    [format "eco leakage: leakage at TT %.4f mW before, %.4f mW after, of which macros %.4f and %.4f (OpenSTA default activity, not the sign-off workload)" \
      [lindex $leakage_before 0] [lindex $leakage_after 0] [lindex $leakage_before 1] [lindex $leakage_after 1]] \
    [format "eco leakage: setup WNS at SS %.2f ps before, %.2f ps after; hold WNS at TT %.2f and %.2f ps, at FF %.2f and %.2f ps" \
      [lindex $wns_before 0] [lindex $wns_after 0] [lindex $wns_before 1] [lindex $wns_after 1] [lindex $wns_before 2] [lindex $wns_after 2]] \
    [format "eco leakage: endpoints under %.1f ps at SS, %d before and %d after" \
      $eco_leakage_margin $near_before [dict size [endpoints_under max ss $eco_leakage_margin]]]
  if {[llength $moved] > 0} {
    set lowest [tcl::mathfunc::min {*}[lmap pins $moved {worst_through $pins}]]
    lappend leakage_lines [format "eco leakage: lowest setup slack through a swapped cell %.1f ps" $lowest]
  }
  foreach line $leakage_lines {
    puts $line
  }
}

# The check: every endpoint that got hold buffers must meet hold on the
# extracted wires of the ECO's route.
set check_lines {}
set missed 0
if {$step eq "check"} {
  set listing [open $out_dir/eco_hold_endpoints.txt]
  set checked [lsearch -all -inline -not -exact [split [read $listing] \n] ""]
  close $listing
  foreach name $checked {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$name, an endpoint that got hold buffers, is not in the routed database"
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      fail "$name has no timed hold or setup slack after the ECO's route"
    }
    lappend check_lines [format "eco check: %s hold %.1f ps, setup %.1f ps after the route" $name $hold $setup]
    if {$hold < 0} {
      incr missed
    }
  }
  lappend check_lines "eco check: [llength $checked] endpoints with hold buffers, $missed still missing hold"
  foreach line $check_lines {
    puts $line
  }
}

set channel [open $report_dir/summary.txt w]
puts $channel $before
puts $channel $after
foreach line [concat $clock_lines $leakage_lines $insert_lines $check_lines] {
  puts $channel $line
}
puts $channel "eco $step: $swapped cells swapped to another threshold voltage"
close $channel
if {$missed > 0} {
  fail "eco check: $missed endpoints with hold buffers still miss hold"
}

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

# Hold buffers go in after the swaps, in that session, each at the place of
# the pin that it drives; detailed placement then finds it a free site while
# every other cell is locked, and the session fails if another cell moved.
# The nets whose pins changed (by their database names, which escape the
# brackets that timing names show plainly), the new cells and their
# endpoints are listed for the ECO's route and the check; the ECO's route
# fails on a listed net that the database does not hold. The session reads
# the SS views, which insert_buffer needs.
set apply_inserts {
  proc db_net_name {pin} {
    return [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  set new_cells {}
  set reroute {}
  set endpoints {}
  foreach {name count} $inserts {
    lappend endpoints $name
    set load [get_pins $name]
    lappend reroute [db_net_name $load]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {!$found} {
      error "no place for $name"
    }
    # insert_buffer appends a number of its own to the names that it is given.
    for {set i 0} {$i < $count} {incr i} {
      set made [insert_buffer -buffer_cell $hold_buffer -load_pins $load -buffer_name eco_hold_ \
        -net_name eco_hold_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
      set made [get_full_name $made]
      if {![regexp {^eco_hold_\d+$} $made] || [$block findInst $made] eq "NULL"} {
        error "insert_buffer made no hold buffer ahead of [get_full_name $load], but '$made'"
      }
      lappend new_cells $made
      lappend reroute [db_net_name $load]
      set load [get_pins $made/A]
    }
  }
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $new_cells} {
      continue
    }
    set status [$inst getPlacementStatus]
    dict set kept [$inst getName] [list $status [$inst getLocation] [$inst getOrient]]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $new_cells] > 0} {
    detailed_placement
  }
  set moved {}
  dict for {name place} $kept {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $place 0]
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 1 2]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "legalising the hold buffers moved [llength $moved] other cells: [lrange $moved 0 9]"
  }
  foreach {file names} [list eco_hold_cells.txt $new_cells eco_hold_reroute.txt [lsort -unique $reroute] \
      eco_hold_endpoints.txt $endpoints] {
    set listing [open $out_dir/$file w]
    foreach name $names {
      puts $listing $name
    }
    close $listing
  }
  foreach name $new_cells {
    set inst [$block findInst $name]
    puts "eco hold: $name [[$inst getMaster] getName] at [$inst getLocation] on [get_full_name [get_nets -of_objects [get_pins $name/Y]]]"
  }
}
if {$step eq "hold"} {
  set body [join [list [list set swaps $swaps] $apply_swaps [list set inserts $inserts] [list set hold_buffer $eco_hold_buffer] \
    [list set out_dir $out_dir] $apply_inserts] \n]
  database_session apply $database $body $out_dir/$output.odb [concat $libs_ss $macro_libs]
} elseif {$step eq "check"} {
  # The check changes nothing, so it hands its input on as it is.
  file copy -force $database $out_dir/$output.odb
} else {
  database_session apply $database [join [list [list set swaps $swaps] $apply_swaps] \n] $out_dir/$output.odb
}
