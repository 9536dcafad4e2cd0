# Inputs for the spare clock-metal check, from a routed database without spares
#
#   CASE_DB=routed.odb CASE_OUT=dir [CASE_SKIP="02 03"] openroad -exit tests/cases/spare_clock_metal.tcl
#
# The logic cells that lie under each cluster of the spare list, clusters in
# CASE_SKIP aside, are renamed as spares in CASE_OUT/stand_in.odb.
# CASE_OUT/clock_over_spare.odb is the same with one clock-net M2 wire drawn
# across the first of them.

source flow/lib/common.tcl
source flow/lib/spares.tcl

set out $::env(CASE_OUT)
file mkdir $out
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Cluster outlines from the list
set skipped [expr {[info exists ::env(CASE_SKIP)] ? $::env(CASE_SKIP) : {}}]
set outlines [dict create]
foreach row [read_spare_list $spare_list] {
  set cluster [dict get $row cluster]
  if {$cluster in $skipped} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $row master]]
  set x0 [dbu [dict get $row x]]
  set y0 [dbu [dict get $row y]]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  if {[dict exists $outlines $cluster]} {
    lassign [dict get $outlines $cluster] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  dict set outlines $cluster [list $x0 $y0 $x1 $y1]
}

# Stand-ins
# Combinational cells only, since a flop, clock gate or tree buffer has its
# own clock pin under clock metal.
set stand_ins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [regexp {^(ICG|FILLER|DECAP|TAP)} [$master getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set box [$inst getBBox]
  dict for {cluster outline} $outlines {
    lassign $outline x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend stand_ins [list $cluster $inst]
      break
    }
  }
}
set index [dict create]
foreach entry [lsort -index 0 $stand_ins] {
  lassign $entry cluster inst
  dict incr index $cluster
  $inst rename "${spare_prefix}${cluster}_standin_[dict get $index $cluster]"
}
puts "case: [llength $stand_ins] logic cells renamed as spares in [dict size $index] clusters"
write_db $out/stand_in.odb

# One clock wire over a stand-in
set target [lindex [lsort -index 0 $stand_ins] 0 1]
set clock_net NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set clock_net $net
    break
  }
}
if {$clock_net eq "NULL"} {
  fail "no routed clock net"
}
set box [$target getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$clock_net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [$box xMin] $y
$encoder addPoint [$box xMax] $y
$encoder end
puts "case: M2 wire of [$clock_net getName] drawn across [$target getName]"
write_db $out/clock_over_spare.odb
