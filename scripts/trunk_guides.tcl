# Trunk nets' route guides rewritten onto M6 and M7, on a global-route database

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

# Guides that take a trunk net up to M6 and M7 at its driver, along M6 to
# each load's column and along M7 to its row, and down again. Global route
# puts the trunk where the other clock nets go, mostly on M4 and M5, and it
# has no layer range of its own for a net.
proc trunk_guides {net width} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set half [expr {$width / 2}]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer($name) [$tech findLayer $name]
  }
  set box [[$net getFirstOutput] getBBox]
  set dx [expr {(([$box xMin] + [$box xMax]) / 2 / $step) * $step}]
  set dy [expr {(([$box yMin] + [$box yMax]) / 2 / $step) * $step}]
  $net clearGuides
  set guides {}
  lappend guides [list M1 M2 $dx $dy [expr {$dx + $step}] [expr {$dy + $step}] 1]
  foreach lower {M2 M3 M4 M5} upper {M3 M4 M5 M6} {
    lappend guides [list $lower $upper $dx $dy [expr {$dx + $step}] [expr {$dy + $step}] 0]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$iterm getBBox]
    set lx [expr {(([$box xMin] + [$box xMax]) / 2 / $step) * $step}]
    set ly [expr {(([$box yMin] + [$box yMax]) / 2 / $step) * $step}]
    # M6 from the driver's cell to the load's column, M7 from there to the
    # load's row, each width cells wide
    set x0 [expr {min($dx, $lx) - $half * $step}]
    set x1 [expr {max($dx, $lx) + ($half + 1) * $step}]
    lappend guides [list M6 M6 $x0 [expr {$dy - $half * $step}] $x1 [expr {$dy + ($half + 1) * $step}] 0]
    lappend guides [list M6 M7 $lx $dy [expr {$lx + $step}] [expr {$dy + $step}] 0]
    set y0 [expr {min($dy, $ly) - $half * $step}]
    set y1 [expr {max($dy, $ly) + ($half + 1) * $step}]
    lappend guides [list M7 M7 [expr {$lx - $half * $step}] $y0 [expr {$lx + ($half + 1) * $step}] $y1 0]
    lappend guides [list M6 M7 $lx $ly [expr {$lx + $step}] [expr {$ly + $step}] 0]
    foreach lower {M5 M4 M3 M2} upper {M6 M5 M4 M3} {
      lappend guides [list $lower $upper $lx $ly [expr {$lx + $step}] [expr {$ly + $step}] 0]
    }
    lappend guides [list M1 M2 $lx $ly [expr {$lx + $step}] [expr {$ly + $step}] 1]
  }
  foreach guide $guides {
    lassign $guide name via x0 y0 x1 y1 term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set made [odb::dbGuide_create $net $layer($name) $layer($via) $box 0]
    $made setIsConnectedToTerm $term
  }
  return [llength $guides]
}

foreach name {GUIDES_IN GUIDES_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name must be set"
  }
}
if {![file exists $::env(GUIDES_IN)]} {
  fail "$::env(GUIDES_IN) not found"
}
read_db $::env(GUIDES_IN)
set count 0
set guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_core_trunk_[0-9]+_net$} [$net getName]]} {
    incr guides [trunk_guides $net 3]
    incr count
  }
}
if {$count == 0} {
  fail "no trunk nets in $::env(GUIDES_IN)"
}
puts "trunk guides: $guides guides on $count trunk nets"
write_db $::env(GUIDES_OUT)
