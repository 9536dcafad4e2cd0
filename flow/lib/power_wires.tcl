# Power straps, rail stacks and macro columns drawn as special wires

# Block via from a list of layer and rectangle entries
proc power_via {name shapes} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  foreach {layer x0 y0 x1 y1} $shapes {
    odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  return $via
}

proc power_rect {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

proc power_patch {swire layer x y width height} {
  set half_width [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  power_rect $swire $layer [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]
}

proc power_tech_via {swire name x y} {
  odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y STRIPE
}

# Followpin shapes of a net on one layer, as {x0 y0 x1 y1} in DBU
proc power_rails {net_name layer} {
  set rails {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rails
}

# Track positions of a layer across its own direction
proc power_tracks {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}

proc power_snap {value tracks} {
  lassign $tracks origin count step
  set index [expr {round(double($value - $origin) / $step)}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {$origin + $index * $step}]
}

# Stack from an M2 rail to the M8 strap above it, one cut on each level.
# The kit's single-cut vias leave M3 to M7 pads under the minimum area, so
# each level gets a patch of the minimum area along its own direction.
proc power_rail_stack {swire x y} {
  foreach via {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
    power_tech_via $swire $via $x $y
  }
  power_patch $swire M3 $x $y 18 44
  power_patch $swire M4 $x $y 88 24
  power_patch $swire M5 $x $y 24 88
  power_patch $swire M6 $x $y 72 32
  power_patch $swire M7 $x $y 32 72
}

# Column from a macro's M4 pin at pin_y to the M8 strap at strap_y. V4 sits
# on the pin and an M5 strip of exactly the cut's width climbs to the strap,
# because the deck wants every V4, V5 and V6 as wide as the metal above it.
proc power_macro_column {swire x pin_y strap_y} {
  power_tech_via $swire VIA45 $x $pin_y
  set bottom [expr {min($pin_y, $strap_y) - 27}]
  set top [expr {max($pin_y, $strap_y) + 27}]
  if {$top - $bottom < 88} {
    set middle [expr {($top + $bottom) / 2}]
    set bottom [expr {$middle - 44}]
    set top [expr {$middle + 44}]
  }
  power_rect $swire M5 [expr {$x - 12}] $bottom [expr {$x + 12}] $top
  foreach via {VIA56 VIA67 VIA78} {
    power_tech_via $swire $via $x $strap_y
  }
  power_patch $swire M6 $x $strap_y 72 32
  power_patch $swire M7 $x $strap_y 32 72
}

# Row of V8 cuts across a crossing of an M8 and an M9 strap
proc power_v8_row {m9_width} {
  set cut 40
  set pitch 100
  set count [expr {($m9_width - 2 * $cut - $cut) / $pitch + 1}]
  set span [expr {$count * $cut + ($count - 1) * ($pitch - $cut)}]
  set shapes [list M8 [expr {-$span / 2}] -20 [expr {$span / 2}] 20 \
    M9 [expr {-$span / 2}] -20 [expr {$span / 2}] 20]
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {-$span / 2 + $index * $pitch}]
    lappend shapes V8 $left -20 [expr {$left + $cut}] 20
  }
  return [power_via power_v8_${m9_width}_$count $shapes]
}

# Own supply pins of a macro on one layer in block coordinates. Only the
# unrotated orientations occur in a row-based floorplan.
proc power_macro_pins {inst net_name layer} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] has orientation $orient"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {$orient in {R0 MX}} {
          set x0 [expr {[$box xMin] + [$shape xMin]}]
          set x1 [expr {[$box xMin] + [$shape xMax]}]
        } else {
          set x0 [expr {[$box xMax] - [$shape xMax]}]
          set x1 [expr {[$box xMax] - [$shape xMin]}]
        }
        if {$orient in {R0 MY}} {
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
        } else {
          set y0 [expr {[$box yMax] - [$shape yMax]}]
          set y1 [expr {[$box yMax] - [$shape yMin]}]
        }
        lappend pins [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return [lsort -integer -index 1 $pins]
}
