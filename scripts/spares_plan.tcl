# Writes the spare cell list from the grid database

source flow/lib/common.tcl
source flow/lib/spares.tcl

set grid_db [expr {[info exists ::env(SPARES_GRID_DB)] ? $::env(SPARES_GRID_DB) : "$out_dir/grid.odb"}]
set list_out [expr {[info exists ::env(SPARES_OUT)] ? $::env(SPARES_OUT) : $spare_list}]
if {![file exists $grid_db]} {
  fail "no grid database $grid_db"
}
read_db $grid_db
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]

# Cluster layout
# Cells are packed in the listed order into rows of at most
# spare_row_width, with the cluster's own TIELO and TIEHI after the flops.
proc kind_of {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> kind]} {
    fail "cannot name a spare of $master_name"
  }
  return [string tolower $kind]
}

set order {}
foreach {master_name count} $spare_cells {
  lappend order {*}[lrepeat $count $master_name]
  if {[string match SDF* $master_name]} {
    lappend order $tie_lo $tie_hi
  }
}
if {$tie_lo ni $order} {
  lappend order $tie_lo $tie_hi
}

set layout {}
set row 0
set x 0
set width 0
set counts [dict create]
foreach master_name $order {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[$master getHeight] != $row_height} {
    fail "$master_name is not one row tall"
  }
  if {$x > 0 && $x + [$master getWidth] > [dbu $spare_row_width]} {
    incr row
    set x 0
  }
  set kind [kind_of $master_name]
  if {$master_name in [list $tie_lo $tie_hi]} {
    set suffix $kind
  } else {
    set suffix ${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
  }
  lappend layout [list $suffix $master_name $row $x [$master getWidth]]
  incr x [$master getWidth]
  set width [expr {max($width, $x)}]
}
set cluster_rows [expr {$row + 1}]
set height [expr {$cluster_rows * $row_height}]
puts [format "spares: %d cells a cluster in %d rows, %.3f x %.3f um" [llength $layout] $cluster_rows [um $width] [um $height]]

# Grid points
source $out_dir/regions.tcl
lassign [dict get $regions channel] channel_x0 channel_y0 channel_x1 channel_y1
set pitch [dbu $spare_pitch]
set centre_x [dbu [expr {($channel_x0 + $channel_x1) / 2.0}]]
set columns {}
for {set x [expr {$centre_x - (($centre_x - [$core xMin]) / $pitch) * $pitch}]} {$x <= [$core xMax]} {incr x $pitch} {
  lappend columns $x
}
set row_count [expr {round(double([$core dy]) / $pitch)}]
set first_y [expr {[$core yMin] + ([$core dy] - ($row_count - 1) * $pitch) / 2}]
set points {}
for {set j 0} {$j < $row_count} {incr j} {
  foreach x $columns {
    lappend points [list $x [expr {$first_y + $j * $pitch}]]
  }
}

# Offsets tried around each point, nearest first
set search [dbu $spare_search]
set offsets {}
for {set dy [expr {-$search / $row_height}]} {$dy * $row_height <= $search} {incr dy} {
  for {set dx [expr {-$search / $site_width}]} {$dx * $site_width <= $search} {incr dx} {
    set distance [expr {abs($dx) * $site_width + abs($dy) * $row_height}]
    if {$distance <= $search} {
      lappend offsets [list $distance $dy $dx]
    }
  }
}
set offsets [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $offsets]]]

proc cluster_cells {cluster x0 y0} {
  global index layout row_height spare_prefix
  set cells {}
  foreach entry $layout {
    lassign $entry suffix master_name row x width
    set y [expr {$y0 + $row * $row_height}]
    if {![dict exists $index rows $y]} {
      return {}
    }
    set orient [lindex [dict get $index rows $y] 0 2]
    set left [expr {$x0 + $x}]
    lappend cells [list $spare_prefix${cluster}_$suffix $left $y [expr {$left + $width}] [expr {$y + $row_height}] \
      $orient $master_name]
  }
  return $cells
}

# Clusters
set index [spare_site_index]
set clusters {}
set dropped {}
foreach point $points {
  lassign $point point_x point_y
  set cluster [format %02d [llength $clusters]]
  set base_x [expr {[$core xMin] + round(double($point_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set base_y [expr {[$core yMin] + round(double($point_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set found {}
  foreach offset $offsets {
    lassign $offset distance dy dx
    set cells [cluster_cells $cluster [expr {$base_x + $dx * $site_width}] [expr {$base_y + $dy * $row_height}]]
    if {[llength $cells] > 0 && [llength [spare_site_problems $index $cells]] == 0} {
      set found $cells
      break
    }
  }
  if {[llength $found] == 0} {
    lappend dropped [format "(%.2f, %.2f)" [um $point_x] [um $point_y]]
    continue
  }
  spare_site_add index $found
  lappend clusters [list $cluster $found $distance]
}
puts "spares: [llength $points] grid points, [llength $clusters] clusters, [llength $dropped] points without a legal\
  site within $spare_search um: [join $dropped {, }]"

# List
set rows {}
set lines [list "# Spare cells of [$block getName], generated by scripts/spares_plan.tcl from [file tail $grid_db] (make spares-plan)." \
  "# Do not edit by hand. x_um and y_um are the lower-left corner." "cluster,name,master,x_um,y_um,orient"]
set area 0.0
foreach entry $clusters {
  lassign $entry cluster cells distance
  foreach cell $cells {
    lassign $cell name x0 y0 x1 y1 orient master_name
    lappend lines [format "%s,%s,%s,%.3f,%.3f,%s" $cluster $name $master_name [um $x0] [um $y0] $orient]
    lappend rows [dict create cluster $cluster name $name master $master_name x [um $x0] y [um $y0] orient $orient]
    set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  lassign [lindex $cells 0] name x0 y0
  puts [format "spares: cluster %s at (%.3f, %.3f) um, %.2f um from its grid point" $cluster [um $x0] [um $y0] [um $distance]]
}

# The list is written only after check_placement has passed on the spares
# alone, with every cell that the placer will move taken out and the
# density limits gone, as the placement stage leaves them for legalization.
place_spares $rows
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement on the spares: $message"
}

set channel [open $list_out.tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $list_out.tmp $list_out
puts [format "spares: %d cells in %d clusters, %.1f um2, written to %s" [llength $rows] [llength $clusters] $area $list_out]
