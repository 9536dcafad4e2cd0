# Layer RC fit: routed lengths and extraction, or the global-route estimate

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set step $::env(RC_STEP)
read_views

# Routed database
# Lengths come from the detailed wires, layer by layer, with vias counted by
# cut layer. Clock nets are marked, because the flow estimates them with
# set_wire_rc -clock and the trunk carries a wide non-default rule.
if {$step eq "extract"} {
  set routed_db $::env(RC_ROUTED_DB)
  if {![file exists $routed_db]} {
    fail "routed database $routed_db not found"
  }
  read_db $routed_db
  set_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  set tech [ord::get_db_tech]
  set scale [expr {double([$tech getDbUnitsPerMicron])}]
  set metals {M1 M2 M3 M4 M5 M6 M7}
  set cuts {}
  foreach metal [lrange $metals 0 end-1] {
    lappend cuts [[[$tech findLayer $metal] getUpperLayer] getName]
  }

  set channel [open $out_dir/routed_lengths.csv w]
  puts $channel [join [concat net kind pins $metals $cuts] ,]
  set decoder [odb::dbWireDecoder]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    set kind [expr {[dict exists $clock_nets $name] || [$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set length [dict create]
    set vias [dict create]
    set previous {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
          set step_um [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / $scale}]
          dict set length $layer [expr {([dict exists $length $layer] ? [dict get $length $layer] : 0.0) + $step_um}]
        }
        set previous [list $x $y $layer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set cut [[[$via getBottomLayer] getUpperLayer] getName]
        dict incr vias $cut
        # The point after a via repeats the via's location on the new layer.
        if {[llength $previous] == 3} {
          lassign [$decoder getPoint] x y
          set previous [list $x $y [[$decoder getLayer] getName]]
        }
      }
    }
    set row [list $name $kind [llength [$net getITerms]]]
    foreach metal $metals {
      lappend row [format %.3f [expr {[dict exists $length $metal] ? [dict get $length $metal] : 0.0}]]
    }
    foreach cut $cuts {
      lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    puts $channel [join $row ,]
    incr routed
  }
  close $channel
  puts "rc_fit: $routed routed nets written to $out_dir/routed_lengths.csv"

  # Extraction
  # A SPEF from the sign-off run is used as it is. Otherwise we extract with
  # the platform's rules, which are the only set the kit has.
  if {[info exists ::env(RC_SPEF)] && $::env(RC_SPEF) ne ""} {
    if {![file exists $::env(RC_SPEF)]} {
      fail "SPEF $::env(RC_SPEF) not found"
    }
    file copy -force $::env(RC_SPEF) $out_dir/extracted.spef
    puts "rc_fit: using $::env(RC_SPEF)"
  } else {
    extract_to_spef $out_dir/extracted.spef
  }
  exit 0
}

# Global-route estimate
# The candidate layer values are read on top of the flow's own, so this
# session sees exactly what the flow will see once it sources them.
if {$step eq "estimate"} {
  set groute_db $::env(RC_GROUTE_DB)
  set layer_file [expr {[info exists ::env(RC_LAYER_FILE)] ? $::env(RC_LAYER_FILE) : ""}]
  foreach path [concat [list $groute_db] $layer_file] {
    if {![file exists $path]} {
      fail "$path not found"
    }
  }
  read_db $groute_db
  set_parasitics
  if {[file exists $block_dir/layer_rc.tcl]} {
    source $block_dir/layer_rc.tcl
  }
  # An empty RC_LAYER_FILE leaves the flow's own values.
  if {$layer_file ne ""} {
    source $layer_file
  }
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # The guides are stored in the database, but an older one may lack them.
  # Routing again with the stage's settings gives the same guides.
  if {![grt::have_routes]} {
    puts "rc_fit: no guides in $groute_db, routing again"
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
    pin_access
    global_route -congestion_iterations 30
  }
  estimate_parasitics -global_routing -spef_file $out_dir/estimated.spef

  # Guide lengths by layer
  # These are the lengths the estimate was built from, to set against the
  # routed wires of the same net.
  set tech [ord::get_db_tech]
  set metals {M1 M2 M3 M4 M5 M6 M7}
  set layer_numbers {}
  foreach metal $metals {
    lappend layer_numbers [[$tech findLayer $metal] getNumber]
  }
  set channel [open $out_dir/guide_lengths.csv w]
  puts $channel [join [concat net pins $metals] ,]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set lengths [grt::route_layer_lengths $net]
    if {[llength $lengths] == 0} {
      continue
    }
    set row [list [$net getName] [llength [$net getITerms]]]
    foreach number $layer_numbers {
      lappend row [format %.3f [um [lindex $lengths $number]]]
    }
    puts $channel [join $row ,]
  }
  close $channel

  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set channel [open $out_dir/estimate_wns.txt w]
  puts $channel [format "groute_wns_ps %.1f" $wns]
  close $channel
  puts [format "rc_fit: global-route WNS %.1f ps with %s" $wns [expr {$layer_file eq "" ? "the flow's layers" : $layer_file}]]
  exit 0
}

fail "RC_STEP must be extract or estimate, not '$step'"
