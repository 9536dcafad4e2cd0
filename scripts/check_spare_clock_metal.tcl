# Clock-net metal on M1 and M2 over spare cells, on a routed database

source flow/lib/common.tcl
source flow/lib/spares.tcl

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  fail "SPARES_DB names no database"
}
set database $::env(SPARES_DB)
read_db $database
set block [ord::get_db_block]

# Spares by name, with a tile index of their outlines
set tile [dbu 2.0]
set spare_tiles [dict create]
set spares 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  incr spares
  set box [$inst getBBox]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
    for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
      dict lappend spare_tiles "$tx $ty" $inst
    }
  }
}
if {$spares == 0} {
  fail "no cell in $database matches $spare_pattern"
}

# Used spares
# A used spare flop's own clock net reaches its CLK pin, so a shape of a net
# that is on one of a used spare's pins does not count over that spare. The
# list comes from ECO_SPARES (the ECO's used-spare list), if given.
set own_nets [dict create]
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  if {![file exists $::env(ECO_SPARES)]} {
    fail "ECO_SPARES names no file: $::env(ECO_SPARES)"
  }
  set channel [open $::env(ECO_SPARES)]
  set used 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match cluster,* $line]} {
      continue
    }
    set name [lindex [split $line ,] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "used spare $name of $::env(ECO_SPARES) is not in $database"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own_nets $name [[$iterm getNet] getName] 1
      }
    }
    incr used
  }
  close $channel
  puts "spare clock metal: [dict size $own_nets] used spares from $::env(ECO_SPARES); their own nets do not count over them"
}

# Clock nets
# A net counts as a clock net if it is typed CLOCK or reaches a clock pin of
# a cell. The spares' own tie nets reach their flops' clock pins and are
# left out.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [string match $spare_pattern [$net getName]]} {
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

# Shapes
set routed 0
set shapes 0
set hits {}
set covered [dict create]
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
      set over {}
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
      foreach name [dict keys $over] {
        dict incr covered $name
      }
      if {[dict size $over] > 0} {
        lappend hits [format "%s on %s at (%.3f, %.3f)-(%.3f, %.3f) um over %s" [$net getName] [join $layers /] \
          [um $x0] [um $y0] [um $x1] [um $y1] [join [dict keys $over] {, }]]
      }
    }
  }
}
if {$routed == 0} {
  fail "none of the [llength $clock_nets] clock nets in $database has a routed wire"
}

foreach hit [lrange $hits 0 49] {
  puts "FAIL: $hit"
}
if {[dict size $covered] > 0} {
  puts "FAIL: [dict size $covered] spares under clock metal: [lsort [dict keys $covered]]"
}
puts "spare clock metal: $spares spares, $routed routed clock nets, $shapes shapes on M1 or M2,\
  [llength $hits] over a spare, in $database"
if {[llength $hits] > 0} {
  exit 1
}
