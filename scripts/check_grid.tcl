# Grid check: shorts between VDD and VSS, rails without a stack, stack count and M3 to M7 track share
#
# GRID_DB=build/pnr/grid.odb openroad -exit -no_splash scripts/check_grid.tcl

if {![info exists ::env(GRID_DB)] || ![file exists $::env(GRID_DB)]} {
  puts "ERROR: GRID_DB names no database"
  exit 1
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set bin 2000

# Shapes of both nets
# Each shape goes into every 2 um bin it touches, by layer and net.
set shapes {}
array set stack_vias {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    puts "ERROR: $net_name has no special wiring"
    exit 1
  }
  set stack_count($net_name) 0
  set v4_count($net_name) 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach part [$via getBoxes] {
        set layer [[$part getTechLayer] getName]
        if {[[$part getTechLayer] getType] eq "CUT"} {
          lappend cuts $layer
        }
        lappend shapes [list $net_name $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] VIA]
      }
      if {"V2" in $cuts} {
        lappend stack_vias($net_name) [list $x $y]
        incr stack_count($net_name)
      }
      if {"V4" in $cuts} {
        incr v4_count($net_name)
      }
    }
  }
}

# Shorts
foreach shape $shapes {
  lassign $shape net_name layer x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend binned($layer,$i,$j,$net_name) [list $x0 $y0 $x1 $y1]
    }
  }
}
set shorts 0
foreach key [array names binned *,VDD] {
  set other [string range $key 0 end-3]VSS
  if {![info exists binned($other)]} {
    continue
  }
  foreach a $binned($key) {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $binned($other) {
      lassign $b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set layer [lindex [split $key ,] 0]
        set where "[expr {max($ax0, $bx0) / 1000.0}] [expr {max($ay0, $by0) / 1000.0}]"
        set found($layer,$where) 1
      }
    }
  }
}
foreach key [lsort [array names found]] {
  lassign [split $key ,] layer where
  incr shorts_by_layer($layer)
  incr shorts
  if {$shorts <= 5} {
    puts "short: $layer at $where um"
  }
}
foreach layer [lsort [array names shorts_by_layer]] {
  puts "shorts on $layer: $shorts_by_layer($layer)"
}

# Rails without a stack
# A rail is one followpin piece on M2, and a stack is any via with a V2 cut
# whose centre lies on that piece.
set bare 0
set rails 0
foreach net_name {VDD VSS} {
  array unset on_row
  foreach via $stack_vias($net_name) {
    lappend on_row([lindex $via 1]) [lindex $via 0]
  }
  set bare_net 0
  foreach shape $shapes {
    lassign $shape shape_net layer x0 y0 x1 y1 type
    if {$shape_net ne $net_name || $layer ne "M2" || $type ne "FOLLOWPIN"} {
      continue
    }
    incr rails
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    if {[info exists on_row($y)]} {
      foreach x $on_row($y) {
        if {$x >= $x0 && $x <= $x1} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      incr bare_net
      if {$bare_net <= 3} {
        puts "no stack: $net_name rail [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um at y [expr {$y / 1000.0}]"
      }
    }
  }
  # Every rail stack holds one V4 via, so the rest are the macros' stacks
  set macro_stacks [expr {$v4_count($net_name) - $stack_count($net_name)}]
  puts "$net_name: $stack_count($net_name) rail stacks, $macro_stacks macro stacks, $bare_net rails without a stack"
  incr bare $bare_net
}

# Track share
# A track is lost where a minimum-width wire on it would break the minimum
# spacing to a grid shape, over the shape's length plus that spacing at each end.
foreach layer {M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
    set track_length [expr {[$core yMax] - [$core yMin]}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set track_length [expr {[$core xMax] - [$core xMin]}]
  }
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set space [$tech_layer getSpacing]
  array unset lost
  foreach shape $shapes {
    lassign $shape shape_net shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} {
      continue
    }
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    } else {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    }
    set first [expr {int(ceil(double($across0 - $reach - $origin) / $step + 1e-9))}]
    set last [expr {int(floor(double($across1 + $reach - $origin) / $step - 1e-9))}]
    for {set track $first} {$track <= $last} {incr track} {
      lappend lost($track) [list [expr {$along0 - $space}] [expr {$along1 + $space}]]
    }
  }
  set total 0
  foreach track [array names lost] {
    set end -1e12
    foreach span [lsort -integer -index 0 $lost($track)] {
      lassign $span start stop
      if {$start > $end} {
        set total [expr {$total + $stop - $start}]
        set end $stop
      } elseif {$stop > $end} {
        set total [expr {$total + $stop - $end}]
        set end $stop
      }
    }
  }
  puts [format "track share %s: %.2f%% of %d tracks" $layer [expr {100.0 * $total / ($count * double($track_length))}] $count]
}

if {$shorts > 0 || $bare > 0} {
  puts "FAIL: $shorts shorts, $bare of $rails rails without a stack"
  exit 1
}
puts "PASS: no shorts, every one of $rails rails has a stack"
