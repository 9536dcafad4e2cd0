# Report stage: gate checks, placed timing, density by region, congestion, picture

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set report_dir $out_dir/reports/$stage
file mkdir $report_dir
set failures {}

read_stage $stage

# Constraints
# Every get_* in the SDC that finds nothing is caught here, since OpenSTA
# only warns and goes on.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# The spare flops' clock pins are tied low, so check_setup lists them as
# unclocked. They are counted and taken out of that warning, and any other
# line of the report fails.
source [file dirname [info script]]/spares.tcl
set check_file $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $check_file
set checks [string trim [read [set channel [open $check_file]]]][close $channel]
set other_lines 0
set spare_clocks 0
set section ""
foreach line [split $checks "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set section $line
    if {![regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      incr other_lines
    }
    continue
  }
  set pin [string trim $line]
  if {[string match "*unclocked*" $section] && [string match $spare_pattern/CLK $pin]} {
    incr spare_clocks
  } else {
    incr other_lines
  }
}
puts "report: check_setup lists $spare_clocks spare flop clock pins as unclocked"
if {$other_lines > 0} {
  lappend failures "check_setup reports problems, see $check_file"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % [dbu 0.27] != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {$stage eq "global"} {
    set status [catch {check_power_grid -net $net -floorplanning} message]
  } else {
    set status [catch {check_power_grid -net $net} message]
  }
  if {$status} {
    lappend failures "power grid check fails on $net: $message"
  }
}

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/timing.rpt
report_tns -digits 1 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.rpt

# Density by region
source $out_dir/regions.tcl
set cell_area [dict create]
set free_area [dict create]
dict for {region box} $regions {
  dict set cell_area $region 0.0
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    set dx [expr {min($x1, [um [$macro_box xMax]]) - max($x0, [um [$macro_box xMin]])}]
    set dy [expr {min($y1, [um [$macro_box yMax]]) - max($y0, [um [$macro_box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  dict set free_area $region $area
}
set placed_area 0.0
set placed_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}]
  set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  incr placed_count
  dict for {region box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
      break
    }
  }
}
set density_file [open $report_dir/density.rpt w]
puts $density_file [format "%-14s %10s %10s %8s" region cells_um2 free_um2 density]
dict for {region area} $cell_area {
  set free [dict get $free_area $region]
  set density [expr {$free > 1.0 ? $area / $free : 0.0}]
  puts $density_file [format "%-14s %10.1f %10.1f %7.1f%%" $region $area $free [expr {100.0 * $density}]]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
puts $density_file [format "\ninstances %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.1f%%" \
  $placed_count $placed_area $macro_area $core_area [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]
close $density_file

# Pictures
# Both pictures are drawn here, straight from the database, because the
# GUI's save_image writes nothing in a session without a display.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {path width height pixels} {
  set raw ""
  for {set y 0} {$y < $height} {incr y} {
    append raw \x00
    foreach colour [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
      append raw [binary format c3 $colour]
    }
  }
  set channel [open $path wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}

proc fill_box {x0 y0 x1 y1 colour} {
  global pixels scale image_width image_height
  set px0 [expr {max(0, int($x0 * $scale))}]
  set px1 [expr {min($image_width - 1, max($px0, int($x1 * $scale) - 1))}]
  set py0 [expr {max(0, int($y0 * $scale))}]
  set py1 [expr {min($image_height - 1, max($py0, int($y1 * $scale) - 1))}]
  for {set py $py0} {$py <= $py1} {incr py} {
    set row [expr {($image_height - 1 - $py) * $image_width}]
    for {set px $px0} {$px <= $px1} {incr px} {
      lset pixels [expr {$row + $px}] $colour
    }
  }
}

proc clear_image {} {
  global pixels image_width image_height die_width die_height core_box
  set pixels [lrepeat [expr {$image_width * $image_height}] {24 24 28}]
  fill_box 0 0 $die_width $die_height {40 40 46}
  fill_box {*}$core_box {58 58 64}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set image_width 360
set scale [expr {$image_width / $die_width}]
set image_height [expr {int(ceil($die_height * $scale))}]

set palette {
  {230 120 60} {90 180 230} {200 200 90} {120 210 120} {210 110 200}
  {90 120 230} {230 170 170} {150 230 210} {240 200 120}
}
set region_colour [dict create]
set index 0
dict for {region box} $regions {
  dict set region_colour $region [lindex $palette [expr {$index % [llength $palette]}]]
  incr index
}

clear_image
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x [expr {$x0 + [um [$box getDX]] / 2.0}]
  set y [expr {$y0 + [um [$box getDY]] / 2.0}]
  set colour {160 160 160}
  dict for {region region_box} $regions {
    lassign $region_box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      set colour [dict get $region_colour $region]
      break
    }
  }
  fill_box $x0 $y0 [um [$box xMax]] [um [$box yMax]] $colour
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  fill_box $x0 $y0 $x1 $y1 {110 110 130}
  if {[$inst getOrient] in {MY R180}} {
    fill_box [expr {$x1 - 1.0}] $y0 $x1 $y1 {250 230 60}
  } else {
    fill_box $x0 $y0 [expr {$x0 + 1.0}] $y1 {250 230 60}
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  fill_box [expr {$x - 0.6}] [expr {$y - 0.6}] [expr {$x + 0.6}] [expr {$y + 0.6}] {240 60 60}
}
write_png $report_dir/layout.png $image_width $image_height $pixels

# Congestion
# The map counts, in tiles of 10 rows, the global-route guides on M2 to M7
# against the tracks those layers offer. Guides are wider than the final
# wires, so the map overstates demand and serves to compare regions.
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion_markers.rpt
write_guides $out_dir/$stage.guides
set tile 2.7
set columns [expr {int(ceil($die_width / $tile))}]
set rows [expr {int(ceil($die_height / $tile))}]
set demand [lrepeat [expr {$columns * $rows}] 0.0]
set capacity 0.0
set directions [dict create]
for {set level 2} {$level <= 7} {incr level} {
  set layer [[ord::get_db_tech] findLayer M$level]
  dict set directions M$level [$layer getDirection]
  set capacity [expr {$capacity + $tile / [um [$layer getPitch]]}]
}
set channel [open $out_dir/$stage.guides]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5 || ![dict exists $directions [lindex $line 4]]} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  set x0 [um $x0]
  set y0 [um $y0]
  set x1 [um $x1]
  set y1 [um $y1]
  if {[dict get $directions $layer] eq "HORIZONTAL"} {
    set row [expr {min($rows - 1, int(($y0 + $y1) / 2.0 / $tile))}]
    for {set column [expr {int($x0 / $tile)}]} {$column <= min($columns - 1, int($x1 / $tile))} {incr column} {
      set length [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      set cell [expr {$row * $columns + $column}]
      lset demand $cell [expr {[lindex $demand $cell] + $length / $tile}]
    }
  } else {
    set column [expr {min($columns - 1, int(($x0 + $x1) / 2.0 / $tile))}]
    for {set row [expr {int($y0 / $tile)}]} {$row <= min($rows - 1, int($y1 / $tile))} {incr row} {
      set length [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
      set cell [expr {$row * $columns + $column}]
      lset demand $cell [expr {[lindex $demand $cell] + $length / $tile}]
    }
  }
}
close $channel

clear_image
set histogram [dict create 0-25 0 25-50 0 50-75 0 75-100 0 over 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set usage [expr {[lindex $demand [expr {$row * $columns + $column}]] / $capacity}]
    if {$usage <= 0.0} {
      continue
    }
    set level [expr {min(1.0, $usage)}]
    set colour [list [expr {int(40 + 215 * $level)}] [expr {int(200 * (1.0 - $level))}] 60]
    fill_box [expr {$column * $tile}] [expr {$row * $tile}] [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}] $colour
    if {$usage > 1.0} {
      dict incr histogram over
    } else {
      dict incr histogram [lindex {0-25 25-50 50-75 75-100} [expr {min(3, int($usage * 4))}]]
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  fill_box $x0 $y0 $x1 [expr {$y0 + 0.4}] {255 255 255}
  fill_box $x0 [expr {$y1 - 0.4}] $x1 $y1 {255 255 255}
  fill_box $x0 $y0 [expr {$x0 + 0.4}] $y1 {255 255 255}
  fill_box [expr {$x1 - 0.4}] $y0 $x1 $y1 {255 255 255}
}
write_png $report_dir/congestion.png $image_width $image_height $pixels
set congestion_file [open $report_dir/congestion.rpt w]
puts $congestion_file "tiles of $tile um by guide use of M2 to M7 tracks"
dict for {band count} $histogram {
  puts $congestion_file [format "%-8s %6d" $band $count]
}
close $congestion_file

# Verdict
set verdict [open $report_dir/failures.rpt w]
foreach failure $failures {
  puts $verdict $failure
  puts "FAIL: $failure"
}
close $verdict
if {[llength $failures] > 0} {
  exit 1
}
puts "report: $stage passed its checks"
