# Scan chains by location
# Flops are split by the clock port that their CLK traces back to, sorted in
# bands of rows with alternating direction, and cut into chains of equal
# length. Each synchronizer first stage is put just ahead of its own second
# stage, so that its output reaches no other flop and it never ends a chain.
# After the tree the chains are stitched again with the flops of one leaf
# driver kept together and the leaves sorted by their drivers' location, so
# that a shift path crosses leaves only once per leaf. Stitched by location
# alone, 10,446 of 11,361 hold cells of the tree stage sat on SI pins.
# Spare flops stay off every chain.

source [file dirname [info script]]/spares.tcl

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

proc stitch_chain {flops index after_tree} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$after_tree} {
    set previous [behind_buffers $previous]
  }
  foreach inst $flops {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # At placement the RTL ties scan_out low through a buffer, and both cells
  # go. After the tree the port has its own output buffer, which is kept.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tail [$port getNet]
  if {$after_tree} {
    set driver [$tail getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
      return
    }
  }
  $port disconnect
  if {!$after_tree} {
    remove_driver_cone $tail
  }
  $port connect $previous
}

# The net behind a chain of single-load buffers from net
proc behind_buffers {net} {
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# After the tree, the flops of one leaf run from the latest clock arrival to
# the earliest (arrivals by instance name), so every shift path inside a
# leaf captures no later than it launches.
proc stitch_scan_chains {{after_tree 0} {arrivals {}}} {
  global scan_chains_by_clock scan_band_rows sync_first_pattern
  set block [ord::get_db_block]
  set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getBBox] dy]}]

  # Flops by clock, in bands
  set domains [dict create]
  foreach root [dict keys $scan_chains_by_clock] {
    dict set domains $root {}
  }
  set first_stages {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_spare $inst]} {
      incr spares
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
    set group ""
    if {$after_tree} {
      set group [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      lassign [$group getLocation] group_x group_y
      set group [$group getName]
    } else {
      lassign [list $x $y] group_x group_y
    }
    set row [expr {$group_y / $band}]
    set own_row [expr {$y / $band}]
    set own_x [expr {$own_row % 2 ? -$x : $x}]
    if {[dict exists $arrivals [$inst getName]]} {
      set own_row 0
      set own_x [expr {-round(1000.0 * [dict get $arrivals [$inst getName]])}]
    }
    dict lappend domains $root [list $row [expr {$row % 2 ? -$group_x : $group_x}] $group $own_row $own_x $inst]
  }

  puts "scan: $spares spare flops left off the chains"

  set chain 0
  dict for {root count} $scan_chains_by_clock {
    set order {}
    set entries [lsort -integer -index 3 [lsort -integer -index 4 [dict get $domains $root]]]
    set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $entries]]]
    foreach entry $entries {
      set inst [lindex $entry end]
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
      stitch_chain $flops $chain $after_tree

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
