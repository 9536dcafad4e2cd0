# Placement stage: global placement, scan stitching, repair, legalization

source [file dirname [info script]]/common.tcl

# Scan chains by location
# Flops are split by the clock port that their CLK traces back to, sorted in
# bands of rows with alternating direction, and cut into chains of equal
# length. Each synchronizer first stage is put just ahead of its own second
# stage, so that its output reaches no other flop and it never ends a chain.
proc clock_root {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop whose D the given flop drives, directly or through one inverter
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  foreach term [[lindex $nets 0] getITerms] {
    set load [$term getInst]
    if {[string match INV* [[$load getMaster] getName]]} {
      lappend nets [[$load findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "D" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        return [$term getInst]
      }
    }
  }
  return "NULL"
}

# Removes a net's driver and everything behind it that drives nothing else
proc remove_driver_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch_chain {flops index} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a buffer, and both cells go.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  remove_driver_cone $tie
  $port connect $previous
}

proc stitch_scan_chains {} {
  global scan_chains_by_clock scan_band_rows sync_first_pattern
  set block [ord::get_db_block]
  set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getBBox] dy]}]

  # Flops by clock, in bands
  set domains [dict create]
  foreach root [dict keys $scan_chains_by_clock] {
    dict set domains $root {}
  }
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      fail "scan flop [$inst getName] is clocked from '$root'"
    }
    if {[string match $sync_first_pattern [$inst getName]]} {
      set second [next_stage $inst]
      if {$second eq "NULL"} {
        fail "synchronizer stage [$inst getName] drives no second stage"
      }
      dict set first_stages $second $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend domains $root [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }

  set chain 0
  dict for {root count} $scan_chains_by_clock {
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] {
      set inst [lindex $entry 2]
      if {[dict exists $first_stages $inst]} {
        lappend order [dict get $first_stages $inst]
        dict unset first_stages $inst
      }
      lappend order $inst
    }

    # Cut into equal lengths
    set total [llength $order]
    set start 0
    for {set i 1} {$i <= $count} {incr i} {
      set end [expr {$i * $total / $count}]
      if {[string match $sync_first_pattern [[lindex $order $end-1] getName]]} {
        incr end -1
      }
      set flops [lrange $order $start $end-1]
      stitch_chain $flops $chain

      set length 0
      set previous [[lindex $flops 0] getLocation]
      foreach inst $flops {
        set here [$inst getLocation]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
      }
      puts [format "scan: chain %d on %s, %d flops, %.0f um between flops" $chain $root [llength $flops] [um $length]]
      set start $end
      incr chain
    }
  }
  if {[dict size $first_stages] > 0} {
    fail "synchronizer stages [dict values $first_stages] have a second stage on another clock"
  }
}

read_stage grid
read_constraints
apply_dont_use

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer M5

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
global_connect

if {$scan_stitch} {
  stitch_scan_chains
}

# The legalizer takes a density-limited blockage for a full one and then
# searches for hours, so the packer's limit binds global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  write_db $out_dir/global.odb
  exit 0
}

# Port buffers
# Sign-off wants a buffer between each switching port and the logic; the
# first whole run found 11 ports that met logic directly.
buffer_ports -inputs -outputs

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/place.odb
