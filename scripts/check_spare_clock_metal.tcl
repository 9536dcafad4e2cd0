# Clock-net metal on M1 and M2 over spare cells, on a routed database

source flow/lib/common.tcl
source flow/lib/spares.tcl
source scripts/eco_spares.tcl

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  fail "SPARES_DB names no database"
}
set database $::env(SPARES_DB)
read_db $database
set block [ord::get_db_block]

set spares 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    incr spares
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
set path [eco_spares_path]
if {$path ne ""} {
  foreach name [dict keys [read_eco_spares $path]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "used spare $name of $path is not in $database"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own_nets $name [[$iterm getNet] getName] 1
      }
    }
  }
  puts "spare clock metal: [dict size $own_nets] used spares from $path; their own nets do not count over them"
}

# Shapes
set found [spare_clock_hits $block $own_nets]
if {[dict get $found routed] == 0} {
  fail "no clock net in $database has a routed wire"
}
set hits [dict get $found hits]
set covered [dict create]
foreach hit $hits {
  lassign $hit net layers x0 y0 x1 y1 names
  foreach name $names {
    dict incr covered $name
  }
}
foreach hit [lrange $hits 0 49] {
  lassign $hit net layers x0 y0 x1 y1 names
  puts [format "FAIL: %s on %s at (%.3f, %.3f)-(%.3f, %.3f) um over %s" $net [join $layers /] \
    [um $x0] [um $y0] [um $x1] [um $y1] [join $names {, }]]
}
if {[dict size $covered] > 0} {
  puts "FAIL: [dict size $covered] spares under clock metal: [lsort [dict keys $covered]]"
}
puts "spare clock metal: $spares spares, [dict get $found routed] routed clock nets,\
  [dict get $found shapes] shapes on M1 or M2, [llength $hits] over a spare, in $database"
if {[llength $hits] > 0} {
  exit 1
}
