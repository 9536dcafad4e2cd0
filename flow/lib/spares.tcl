# Spare cell clusters: the committed list, placement and site checks

source $block_dir/spares.tcl

proc is_spare {inst} {
  return [string match $::spare_pattern [$inst getName]]
}

# Rows of the spare list as dicts of cluster, name, master, x, y (lower-left
# corner in um) and orient
proc read_spare_list {path} {
  if {![file exists $path]} {
    fail "no spare list $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set columns {cluster name master x_um y_um orient}
  set header ""
  set rows {}
  set names [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne $columns} {
        fail "$path: header is '$line', expected '[join $columns ,]'"
      }
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      fail "$path line $number: [llength $fields] fields, expected [llength $columns]"
    }
    lassign $fields cluster name master x y orient
    if {![string is double -strict $x] || ![string is double -strict $y] || $orient ni {R0 MX MY R180}} {
      fail "$path line $number: cannot read '$line'"
    }
    if {![string match $::spare_pattern $name]} {
      fail "$path line $number: $name does not match $::spare_pattern"
    }
    if {[dict exists $names $name]} {
      fail "$path line $number: $name is listed twice"
    }
    dict set names $name 1
    lappend rows [dict create cluster $cluster name $name master $master x $x y $y orient $orient]
  }
  if {[llength $rows] == 0} {
    fail "$path lists no spare cells"
  }
  return $rows
}

# Input pins of a spare go to the cluster's high or low tie net
proc spare_tie_level {master_name} {
  foreach pattern $::spare_tied_high {
    if {[string match $pattern $master_name]} {
      return high
    }
  }
  return low
}

proc spare_tie_net_name {cluster level} {
  return $::spare_prefix${cluster}_$level
}

# Creates every listed cell at its place, fixed, with its inputs on its own
# cluster's tie nets and its outputs left open. odb calls DEF's FIXED status
# FIRM.
proc place_spares {rows} {
  global tie_hi tie_lo tie_hi_pin tie_lo_pin
  set db [ord::get_db]
  set block [ord::get_db_block]

  set insts {}
  set ties [dict create]
  foreach row $rows {
    set master [$db findMaster [dict get $row master]]
    if {$master eq "NULL"} {
      fail "spare [dict get $row name]: no master [dict get $row master]"
    }
    if {[$block findInst [dict get $row name]] ne "NULL"} {
      fail "spare [dict get $row name] is already in the design"
    }
    set inst [odb::dbInst_create $block $master [dict get $row name]]
    $inst setOrient [dict get $row orient]
    $inst setLocation [dbu [dict get $row x]] [dbu [dict get $row y]]
    $inst setPlacementStatus FIRM
    lappend insts $inst
    set cluster [dict get $row cluster]
    if {[$master getName] eq $tie_hi} {
      dict lappend ties $cluster high $inst $tie_hi_pin
    } elseif {[$master getName] eq $tie_lo} {
      dict lappend ties $cluster low $inst $tie_lo_pin
    }
  }

  # Tie nets
  set nets [dict create]
  dict for {cluster entries} $ties {
    foreach {level inst pin} $entries {
      if {[dict exists $nets $cluster $level]} {
        fail "spare cluster $cluster has two $level tie cells"
      }
      set net [odb::dbNet_create $block [spare_tie_net_name $cluster $level]]
      [$inst findITerm $pin] connect $net
      dict set nets $cluster $level $net
    }
  }
  foreach row $rows inst $insts {
    set cluster [dict get $row cluster]
    set master_name [dict get $row master]
    if {$master_name in [list $tie_hi $tie_lo]} {
      continue
    }
    set level [spare_tie_level $master_name]
    if {![dict exists $nets $cluster $level]} {
      fail "spare cluster $cluster has no $level tie cell for [dict get $row name]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect [dict get $nets $cluster $level]
      }
    }
  }
  return $insts
}

# Legal sites
# The index holds the rows, the boxes where no standard cell may go (hard
# and soft blockages, macros with their halos) and the fixed cells by row.
# A blockage that only limits density is no keep-out: global placement
# alone reads it, and the placement stage removes it afterwards.
proc spare_site_index {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {[$blockage isSoft] ? "soft blockage" : "blockage"}]]
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      set left 0
      set bottom 0
      set right 0
      set top 0
      if {$halo ne "NULL"} {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
      }
      lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] "macro [$inst getName] or its halo"]
      continue
    }
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Supply shapes on M2 and M3 that are taller than wide (the rail stacks'
  # M3 patches) block the sites they touch for every cell with geometry
  # above M1, as the legalizer's blocked-layer check sees them.
  set core_x0 [[$block getCoreArea] xMin]
  set core_y0 [[$block getCoreArea] yMin]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set supply [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getDX] >= [$box getDY] || [[$box getTechLayer] getName] ni {M2 M3}} {
          continue
        }
        set x0 [expr {$core_x0 + (([$box xMin] - $core_x0) / $site_width) * $site_width}]
        set x1 [expr {$core_x0 + (([$box xMax] - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
        set row_y [expr {$core_y0 + (([$box yMin] - $core_y0) / $height) * $height}]
        for {} {$row_y < [$box yMax]} {incr row_y $height} {
          dict lappend supply $row_y [list $x0 $x1 "supply shape on [[$box getTechLayer] getName] at\
            ([um [$box xMin]], [um [$box yMin]]) um"]
        }
      }
    }
  }
  return [dict create rows $rows height $height blocked $blocked fixed $fixed supply $supply]
}

proc spare_site_add {index_name cells} {
  upvar 1 $index_name index
  set fixed [dict get $index fixed]
  foreach cell $cells {
    lassign $cell name x0 y0 x1 y1
    dict lappend fixed $y0 [list $x0 $x1 $name]
  }
  dict set index fixed $fixed
}

# Whether a master has pins or obstructions above M1
proc spare_upper_layers {master_name} {
  global spare_upper_cache
  if {[info exists spare_upper_cache($master_name)]} {
    return $spare_upper_cache($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set upper 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && ([$layer getType] eq "CUT" || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1))} {
      set upper 1
    }
  }
  set spare_upper_cache($master_name) $upper
  return $upper
}

# Problems of cells given as {name x0 y0 x1 y1 orient master} in DBU,
# against the index and against each other. Every spare is one row tall.
proc spare_site_problems {index cells} {
  set problems {}
  set taken [dict create]
  foreach cell $cells {
    lassign $cell name x0 y0 x1 y1 orient master_name
    set in_row 0
    if {[dict exists $index rows $y0]} {
      foreach row [dict get $index rows $y0] {
        lassign $row row_x0 row_x1 row_orient site_width
        if {$x0 < $row_x0 || $x1 > $row_x1} {
          continue
        }
        set in_row 1
        if {($x0 - $row_x0) % $site_width != 0} {
          lappend problems "$name at [um $x0] um is off the site grid"
        }
        set allowed [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
        if {$orient ni $allowed} {
          lappend problems "$name is $orient in a $row_orient row"
        }
        if {$y1 - $y0 != [dict get $index height]} {
          lappend problems "$name is not one row tall"
        }
      }
    }
    if {!$in_row} {
      lappend problems "$name at ([um $x0], [um $y0]) um lies in no row"
    }
    foreach box [dict get $index blocked] {
      lassign $box bx0 by0 bx1 by1 what
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        lappend problems "$name lies on a $what"
      }
    }
    if {[dict exists $index fixed $y0]} {
      foreach other [dict get $index fixed $y0] {
        lassign $other ox0 ox1 other_name
        if {$x0 < $ox1 && $ox0 < $x1} {
          lappend problems "$name overlaps $other_name"
        }
      }
    }
    if {[dict exists $index supply $y0] && [spare_upper_layers $master_name]} {
      foreach other [dict get $index supply $y0] {
        lassign $other ox0 ox1 what
        if {$x0 < $ox1 && $ox0 < $x1} {
          lappend problems "$name uses M2 over a $what"
        }
      }
    }
    dict lappend taken $y0 [list $x0 $x1 $name]
  }
  dict for {y spans} $taken {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] previous_x0 previous_x1 previous_name
      lassign [lindex $spans $i] next_x0 next_x1 next_name
      if {$next_x0 < $previous_x1} {
        lappend problems "$next_name overlaps $previous_name"
      }
    }
  }
  return $problems
}

proc spare_boxes {insts} {
  set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  return $cells
}

# Outline of each cluster of the committed list, from its cells' places in
# block: a flat list of cluster index and {x0 y0 x1 y1} in database units
proc spare_cluster_outlines {block} {
  set outlines [dict create]
  foreach row [read_spare_list $::spare_list] {
    set inst [$block findInst [dict get $row name]]
    if {$inst eq "NULL"} {
      fail "spare [dict get $row name] is not in the database"
    }
    set cluster [dict get $row cluster]
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $outlines $cluster]} {
      lassign [dict get $outlines $cluster] x0 y0 x1 y1
      set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set outlines $cluster $outline
  }
  if {[dict size $outlines] == 0} {
    fail "no spare cluster in $::spare_list"
  }
  return $outlines
}

# Clock metal over spares
# A net counts as a clock net if it is typed CLOCK or reaches a clock pin of
# a cell; the spares' own tie nets reach their flops' clock pins and are left
# out. Every shape of a routed clock net on M1 or M2 is matched against the
# spares' outlines, but a net listed for a spare in own_nets (spare name to a
# dict of net names: a used spare's own nets) does not count over it. The
# result holds the routed clock nets, the shapes on M1 or M2, and each hit as
# net, layers, box in dbu and the spare names under it.
proc spare_clock_hits {block own_nets} {
  set tile [dbu 2.0]
  set spare_tiles [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
      for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
        dict lappend spare_tiles "$tx $ty" $inst
      }
    }
  }

  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [string match $::spare_pattern [$net getName]]} {
      continue
    }
    set is_clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$is_clock} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          set is_clock 1
          break
        }
      }
    }
    if {$is_clock} {
      lappend clock_nets $net
    }
  }

  set routed 0
  set shapes 0
  set hits {}
  set path_itr [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $wire_path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"M1" ni $layers && "M2" ni $layers} {
          continue
        }
        incr shapes
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set over [dict create]
        for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
          for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            if {![dict exists $spare_tiles "$tx $ty"]} {
              continue
            }
            foreach inst [dict get $spare_tiles "$tx $ty"] {
              set box [$inst getBBox]
              if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]
                  && ![dict exists $own_nets [$inst getName] [$net getName]]} {
                dict set over [$inst getName] 1
              }
            }
          }
        }
        if {[dict size $over] > 0} {
          lappend hits [list [$net getName] $layers $x0 $y0 $x1 $y1 [dict keys $over]]
        }
      }
    }
  }
  return [dict create routed $routed shapes $shapes hits $hits]
}
