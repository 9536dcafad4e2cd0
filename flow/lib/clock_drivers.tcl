# Clock tree driver sizes, shared by the tree and global-route stages

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split points {x y item} into count groups of near-equal size, cutting
# across the longer side of their bounding box each time.
proc split_by_location {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Clock nets with a load pin over goal (ps) at the current scene's worst
# slew, on whatever parasitics the caller last estimated
proc clock_nets_over {goal} {
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        fail "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $goal} {
        lappend over $net
        break
      }
    }
  }
  return $over
}

proc centroid_dbu {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc distance_dbu {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Drivers of clock nets over goal take the next size of driver_sizes, for up
# to three rounds. One already at the largest size gets a copy beside it
# that takes half its loads, the half farther from it. A driver whose master
# is not in the list (a clone, a pad), or a largest one with a single load,
# is left as it is. Each round runs the
# begin script before its changes and the finish script after them; the
# finish script estimates the parasitics again. Returns the count of drivers
# changed.
proc size_clock_drivers {goal label {begin {}} {finish {estimate_parasitics -placement}}} {
  global driver_sizes
  set db [ord::get_db]
  set changed 0
  for {set round 0} {$round < 3} {incr round} {
    set resized 0
    set over [clock_nets_over $goal]
    if {[llength $over] == 0} {
      puts "$label: driver sizes round $round, no clock net over $goal ps"
      break
    }
    uplevel #0 $begin
    set left {}
    foreach net $over {
      set driver [[$net getFirstOutput] getInst]
      set size [lsearch -exact $driver_sizes [[$driver getMaster] getName]]
      if {$size >= 0 && $size < [llength $driver_sizes] - 1} {
        $driver swapMaster [$db findMaster [lindex $driver_sizes $size+1]]
        incr resized
      } elseif {$size == [llength $driver_sizes] - 1} {
        set points {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            lappend points [concat [center_of [$iterm getInst]] [list $iterm]]
          }
        }
        if {[llength $points] < 2} {
          lappend left "[$net getName] ([[$driver getMaster] getName], one load)"
          continue
        }
        lassign [split_by_location $points 2] first second
        lassign [center_of $driver] x y
        set far [expr {[distance_dbu [centroid_dbu $first] [list $x $y]] > [distance_dbu [centroid_dbu $second] [list $x $y]] ? $first : $second}]
        set copy [sibling_driver $driver [$driver getName]_split_${label}_$round [centroid_dbu $far]]
        foreach point $far {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy
        }
        incr resized
      } else {
        lappend left "[$net getName] ([[$driver getMaster] getName])"
      }
    }
    uplevel #0 $finish
    puts "$label: driver sizes round $round, [llength $over] clock nets over $goal ps, $resized drivers resized or split"
    if {[llength $left] > 0} {
      puts "$label: drivers left as they are: [join $left {, }]"
    }
    incr changed $resized
    if {$resized == 0} {
      break
    }
  }
  return $changed
}
