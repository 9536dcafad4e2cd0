# Placement stage: global placement, scan stitching, repair, legalization

source [file dirname [info script]]/common.tcl

source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl

read_stage grid

# Spare cells
# They are fixed before global placement, which then places around them.
# Fixed placement alone keeps them: dont_touch on a flop stops the clock
# tree builder (ODB-0370).
set spare_insts [place_spares [read_spare_list $spare_list]]
set problems [spare_site_problems [spare_site_index] [spare_boxes $spare_insts]]
foreach problem [lrange $problems 0 19] {
  puts "ERROR: $problem"
}
if {[llength $problems] > 0} {
  fail "[llength $problems] problems with the places of the spares"
}
puts "spares: [llength $spare_insts] cells fixed from $spare_list"

# Keep-out beside the spares (trial, off unless spare_ring is two positive
# widths): hard placement blockage spare_ring's x width left and right of
# each cluster and its y width above and below, so that no cell, and so no
# clock pin, sits next to a spare (spares-02).
lassign $spare_ring ring_x ring_y
if {$ring_x > 0 && $ring_y > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rx [dbu $ring_x]
  set ry [dbu $ring_y]
  foreach {cluster outline} [spare_cluster_outlines $block] {
    lassign $outline x0 y0 x1 y1
    foreach box [list [list [expr {$x0 - $rx}] [expr {$y0 - $ry}] $x0 [expr {$y1 + $ry}]] \
        [list $x1 [expr {$y0 - $ry}] [expr {$x1 + $rx}] [expr {$y1 + $ry}]] \
        [list $x0 [expr {$y0 - $ry}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $ry}]]] {
      lassign $box bx0 by0 bx1 by1
      set bx0 [expr {max($bx0, [$core xMin])}]
      set by0 [expr {max($by0, [$core yMin])}]
      set bx1 [expr {min($bx1, [$core xMax])}]
      set by1 [expr {min($by1, [$core yMax])}]
      if {$bx1 > $bx0 && $by1 > $by0} {
        odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
      }
    }
  }
  puts "spares: keep-out of $ring_x by $ring_y um around each cluster"
}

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
# searches for hours, so density limits bind global placement only.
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

# Electrical and setup repair
# Clocks are still ideal here, so the margin covers what the tree and the
# routed wires take later.
estimate_parasitics -placement
repair_design
puts [format "place: setup WNS %.1f ps before repair" [expr {1e12 * [sta::worst_slack_cmd max]}]]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
puts [format "place: setup WNS %.1f ps after repair to a %d ps margin" [expr {1e12 * [sta::worst_slack_cmd max]}] $place_setup_margin]
global_connect

# Legalization
# No mirroring pass. optimize_mirroring breaks ties between nets of equal
# length in the order of their addresses, which change from run to run, so
# two placements of one netlist flipped different cells. It saved 0.6% of
# HPWL, and the tree stage's legalization turns every mirrored cell back to
# its row's orientation anyway.
detailed_placement
check_placement -verbose

write_db $out_dir/place.odb
