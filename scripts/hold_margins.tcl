# Hold slack at every endpoint, func mode, for one stage at one corner

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set stage $::env(MARGIN_STAGE)
set corner [string tolower $::env(MARGIN_CORNER)]
set database $::env(MARGIN_DB)
if {$stage ni {cts groute signoff}} {
  fail "MARGIN_STAGE must be cts, groute or signoff, not '$stage'"
}
if {$corner ni {ss tt ff}} {
  fail "MARGIN_CORNER must be ss, tt or ff, not '$corner'"
}
if {![file exists $database]} {
  fail "$stage database $database not found"
}
if {$stage eq "signoff"} {
  set spef $::env(MARGIN_SPEF)
  if {![file exists $spef]} {
    fail "extracted SPEF $spef not found"
  }
}

# One corner in the session, as sign-off times it. With all three corners
# read, the tree database gave -10.3 ps of FF hold where FF alone gave -2.9 ps.
read_corner_views $corner
read_db $database
set_parasitics

# The fitted layer values go in at global route only, as in the flow. Read at
# the tree stage they also raise the M5 value that the clock wires are
# estimated with, which moved FF hold on the tree database by up to 14 ps
# either way.
if {$stage eq "groute"} {
  source $block_dir/layer_rc.tcl
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# Constraints and parasitics by stage
# The tree and global-route stages read the SDC before their estimate, as
# the flow does. Sign-off reads its SPEF first, so the port budgets' reference
# register is chosen on the extracted wires.
switch $stage {
  cts {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
  }
  groute {
    read_sdc $::env(SDC)
    if {![grt::have_routes]} {
      fail "no global-route guides in $database"
    }
    estimate_parasitics -global_routing
  }
  signoff {
    read_spef $spef
    read_sdc $::env(SDC)
    report_parasitic_annotation > $out_dir/signoff_${corner}_annotation.rpt
  }
}

# Endpoint slacks
# The worst hold path of each endpoint gives its start and both clocks, which
# the drift classes are drawn from.
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set channel [open $out_dir/${stage}_${corner}_hold.csv w]
puts $channel "endpoint,slack_ps,startpoint,launch,capture,check"
set count 0
foreach end $ends {
  set slack [$end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    continue
  }
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  set row [list \
    [get_full_name [$end pin]] \
    [format %.2f [expr {1e12 * $slack}]] \
    [get_full_name [get_property $end startpoint]] \
    [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
    [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}] \
    [$end check_role]]
  puts $channel [join $row ,]
  incr count
}
close $channel
if {$count == 0} {
  fail "no hold endpoint timed in $database"
}

set wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set channel [open $out_dir/${stage}_${corner}_hold_wns.txt w]
puts $channel [format "whs_ps %.1f\nendpoints %d" $wns $count]
close $channel
puts [format "hold_margins: %s at %s, %d endpoints, WHS %.1f ps" $stage $corner $count $wns]
