# Setup slack at every endpoint, func mode at the slow corner, for one stage

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
if {$stage ni {place cts groute signoff}} {
  fail "MARGIN_STAGE must be place, cts, groute or signoff, not '$stage'"
}
if {![file exists $database]} {
  fail "$stage database $database not found"
}

read_views
read_db $database
set_parasitics

# The fitted layer values join the flow's own, as they will once the flow
# sources them itself. Reading them twice changes nothing.
set layer_file $block_dir/layer_rc.tcl
if {[file exists $layer_file]} {
  source $layer_file
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer M5

# Constraints and parasitics by stage
# Placement sees ideal clocks. From the tree on, the SDC is read with the
# tree built, which propagates the clocks and moves the port budgets to the
# mean arrival, as the clock tree stage does.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC)

# Gate latencies measured on an earlier tree, for placement only
if {$stage eq "place" && [info exists ::env(MARGIN_PLACE_SDC)] && $::env(MARGIN_PLACE_SDC) ne ""} {
  if {![file exists $::env(MARGIN_PLACE_SDC)]} {
    fail "placement SDC $::env(MARGIN_PLACE_SDC) not found"
  }
  source $::env(MARGIN_PLACE_SDC)
}

switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  groute {
    if {![grt::have_routes]} {
      puts "stage_margins: no guides in $database, routing again"
      set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
      pin_access
      global_route -congestion_iterations 30
    }
    estimate_parasitics -global_routing
  }
  signoff {
    set spef $::env(MARGIN_SPEF)
    if {![file exists $spef]} {
      fail "extracted SPEF $spef not found"
    }
    read_spef $spef
    report_parasitic_annotation > $out_dir/${stage}_annotation.rpt
  }
}

# Endpoint slacks
# Unconstrained endpoints read INF and are left out.
set channel [open $out_dir/${stage}_slack.csv w]
puts $channel "endpoint,slack_ps"
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  puts $channel "[get_full_name $pin],[format %.2f $slack]"
  incr count
}
close $channel

set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set channel [open $out_dir/${stage}_wns.txt w]
puts $channel [format "wns_ps %.1f\nendpoints %d" $wns $count]
close $channel
puts [format "stage_margins: %s, %d endpoints, WNS %.1f ps" $stage $count $wns]
