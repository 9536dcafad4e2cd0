# Feed points of the bump arrays on the M9 straps, as [power] sources for signoff
#
# openroad -exit scripts/bump_sources.tcl, with BUMP_DB set to a database with the grid.
# Prints the TOML lines for signoff/dronero_ore.toml.

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $unit}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $unit}]

# Bump plan
# Each rail has its own array on a 50 um pitch. The VSS rows sit 25 um above
# the VDD rows in the same columns, and the two arrays together are centred
# on the die with every 16 um pad wholly on it.
set pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / ($pitch / 2))) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch / 2) / 2}]
set bumps(VDD) {}
set bumps(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
  set net_name [lindex {VDD VSS} [expr {$row % 2}]]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch / 2}]
    if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_width || $y - $pad / 2 < 0 || $y + $pad / 2 > $die_height} {
      puts stderr "ERROR: $net_name pad at $x $y um leaves the die"
      exit 1
    }
    lappend bumps($net_name) [list $x $y]
  }
}

# Feed points
# Every M9 strap of the bump's net under its pad is fed at the bottom, middle
# and top of the part under the pad.
set min_overlap 1.0
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
        [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
    }
  }
  if {[llength $straps] == 0} {
    puts stderr "ERROR: $net_name has no M9 straps"
    exit 1
  }

  set points {}
  foreach bump $bumps($net_name) {
    lassign $bump bump_x bump_y
    set fed 0
    foreach strap $straps {
      lassign $strap left bottom right top
      set overlap_left [expr {max($left, $bump_x - $pad / 2)}]
      set overlap_right [expr {min($right, $bump_x + $pad / 2)}]
      set overlap_bottom [expr {max($bottom, $bump_y - $pad / 2)}]
      set overlap_top [expr {min($top, $bump_y + $pad / 2)}]
      # A strap that the pad only grazes holds no via array under the pad,
      # so it is credited only with a micron of overlap across it.
      if {$overlap_right - $overlap_left < $min_overlap || $overlap_bottom >= $overlap_top} {
        continue
      }
      incr fed
      set x [expr {($overlap_left + $overlap_right) / 2}]
      foreach y [list $overlap_bottom [expr {($overlap_bottom + $overlap_top) / 2}] $overlap_top] {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    if {$fed == 0} {
      puts stderr "ERROR: the $net_name bump at $bump_x $bump_y um has no M9 strap of its net"
      exit 1
    }
  }
  puts "# $net_name: [llength $bumps($net_name)] bumps, [llength $points] feed points"
  puts "sources.$net_name = \[[join $points {, }]\]"
}
