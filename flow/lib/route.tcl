# Global and detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_drivers.tcl
source $block_dir/clock.tcl
set stage $::env(ROUTE_STAGE)
set report_dir $out_dir/reports/$stage
file mkdir $report_dir

# Views at every corner
# Sign-off times hold at TT as well, where the first whole run missed by 1 ps
# on an event input that neither SS nor FF showed.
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

proc report_slacks {label} {
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

if {$stage eq "groute"} {
  read_db $out_dir/cts.odb
  set_parasitics

  # Layer capacitance fitted to this block's extraction. It holds layer
  # values only, which no estimate before global route reads.
  source $block_dir/layer_rc.tcl
  apply_dont_use
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # Global route
  # Without -allow_congestion any overflow stops the stage, so detailed
  # routing never starts on a congested database. The map is written only
  # when congestion remains, for the GUI.
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

  # Clock wires off the spares (trial, off unless spare_m2_cut is 1)
  # The global router keeps clock nets to the clock layers only above the
  # leaves, so gate clones' output nets ran M2 along the rows of spare
  # clusters (63 shapes over 57 spares in the release 1.2 run). M2's
  # global-route capacity is cut to nothing over each cluster's outline,
  # widened by spare_m2_margin so that whole gcells fall inside. On the
  # release run's tree this left 13 shapes over 6 spares (spares-02); cut
  # over the outline alone it kept no guide off the clusters (groute-01).
  source [file dirname [info script]]/spares.tcl
  if {$spare_m2_cut} {
    foreach {cluster outline} [spare_cluster_outlines [ord::get_db_block]] {
      lassign [lmap value $outline {um $value}] x0 y0 x1 y1
      set_global_routing_region_adjustment [list [expr {$x0 - $spare_m2_margin}] [expr {$y0 - $spare_m2_margin}] \
        [expr {$x1 + $spare_m2_margin}] [expr {$y1 + $spare_m2_margin}]] -layer M2 -adjustment 1.0
    }
    puts "groute: M2 capacity cut over the spare clusters, widened by $spare_m2_margin um"
  }
  pin_access
  if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
    write_db $out_dir/groute.failed.odb
    fail "global route: $message"
  }

  # Tree drivers on global-route wires
  # The tree stage sized drivers to clock_slew_goal on the placement
  # estimate, which left 12 tree pins at up to 67.5 ps at SS once routed
  # (trial-01's second run). Each round here changes drivers inside an
  # incremental global route and legalizes them before the next estimate.
  estimate_parasitics -global_routing
  set block [ord::get_db_block]
  size_clock_drivers $groute_clock_slew_goal groute {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    global_connect
    # The swaps leave nets marked invalid that a global-route estimate does
    # not clear, and the next repair then stops with EST-0104; a placement
    # estimate clears them before the global-route one.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }

  # Repair at global route
  # Global-route parasitics cost about 80 ps of setup and 20 ps of hold
  # against the tree stage's placement estimate on this block.
  estimate_parasitics -global_routing
  report_slacks "groute: before repair"

  # Global-route wires left 89 slew misses on the lanes' scan-enable nets,
  # which the tree stage's placement estimate did not show, and routed wires
  # add more, so slew and capacitance keep the block's margin here.
  repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin

  # Two rounds, because the incremental reroute after the first took 16 ps of
  # fast-corner hold back on the SRAM data inputs (-11.4 ps after a +5 ps
  # repair), which the second round puts right on the rerouted wires.
  for {set round 1} {$round <= 2} {incr round} {
    repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
    repair_hold_by_class $groute_hold_margin $groute_si_hold_margin $groute_crossing_hold_margin -setup_margin $groute_setup_margin \
      -max_buffer_percent $hold_buffer_percent
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    report_slacks "groute: round $round"
  }

  # Timing at global route
  estimate_parasitics -global_routing
  report_slacks "groute"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  write_db $out_dir/groute.odb

  set setup_floor [expr {[info exists ::env(GROUTE_SETUP_FLOOR)] ? $::env(GROUTE_SETUP_FLOOR) : -50.0}]
  set hold_floor [expr {[info exists ::env(GROUTE_HOLD_FLOOR)] ? $::env(GROUTE_HOLD_FLOOR) : -10.0}]
  set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
  set hold_worst [expr {1e12 * min([sta::worst_slack_scene [sta::find_scene ss] min], \
    [sta::worst_slack_scene [sta::find_scene tt] min], [sta::worst_slack_scene [sta::find_scene ff] min])}]
  if {$setup_worst < $setup_floor || $hold_worst < $hold_floor} {
    fail [format "timing at global route (setup %.1f ps, hold %.1f ps) is below the floors (%.1f, %.1f)" \
      $setup_worst $hold_worst $setup_floor $hold_floor]
  }
  exit 0
}

# Detailed route
read_db $out_dir/groute.odb
set_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
detailed_route \
  -output_drc $report_dir/violations.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $out_dir/route.odb

set violations 0
if {[file exists $report_dir/violations.rpt]} {
  set channel [open $report_dir/violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
# The database is kept whatever the count, so that fill, GDS and the sign-off
# run's own DRC check judge what the router left; a stage that failed here
# would be deleted and routed again by the next step of make signoff.
puts "route: $violations violations after detailed routing"
set channel [open $report_dir/violations.count w]
puts $channel $violations
close $channel
