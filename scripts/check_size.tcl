# Placed instances against the size target, on the placement database given
# as CHECK_ODB, and a breakdown by class of the database given as
# BREAKDOWN_ODB (the final one), with an ECO's cells apart when its start is
# given as ECO_START_ODB

# Two lanes measured 53,815 placed instances at placement; one lane halves the
# event rate, so the target follows the full function.
set target 54000
set tolerance 0.10

# Counted as signoff counts placed cells: fill, decap, taps and end caps aside
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![string match -nocase *DECAP* [$master getName]] && ![string match -nocase *FILLER* [$master getName]]}]
}

# Classes by the names that the flow's steps give their cells
set classes {
  {clock tree buffers}       {^clkbuf_|^clkload|_trunk_[0-9]+$|_pad_[0-9]+$|_skew_[0-9]+_[0-9]+$|_clock$}
  {hold buffers}             {^(hold|eco_hold_)[0-9]+$}
  {placement repair}         {^place[0-9]+$}
  {tree and route repair}    {^(load_slew|wire|rebuffer|split|gate_clone|max_cap|max_length|fanout)[0-9]+$}
  {port buffers}             {^(input|output)[0-9]+$}
}

source [file join [file dirname [info script]] .. flow dronero_ore spares.tcl]

proc classify {inst} {
  global classes
  set master [[$inst getMaster] getName]
  if {[string match $::spare_pattern [$inst getName]]} {
    return "spare cells"
  }
  if {[string match TIE* $master]} {
    return ties
  }
  if {[string match ICG* $master]} {
    return [expr {[string match *_leaf* [$inst getName]] ? "gate clones" : "clock gates"}]
  }
  foreach {class pattern} $classes {
    if {[regexp $pattern [$inst getName]]} {
      return $class
    }
  }
  return "synthesized logic"
}

set status 0
foreach variable {CHECK_ODB BREAKDOWN_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL: $variable names no database"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set placed 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![counted $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  } else {
    incr placed
  }
}
set ratio [expr {double($placed) / $target}]
puts [format "size: %d placed instances at placement, %d unplaced, %+.1f%% against %d" $placed $unplaced \
  [expr {100 * ($ratio - 1)}] $target]
if {$unplaced > 0 || abs($ratio - 1) > $tolerance} {
  puts "FAIL: placed instances outside $target within [expr {round(100 * $tolerance)}]%, or unplaced instances"
  set status 1
}
set at_placement $placed

# Cells of an ECO
# With ECO_START_ODB, a cell that the ECO's start database lacks is counted
# in a class of its own, whatever its name.
set start_names [dict create]
if {[info exists ::env(ECO_START_ODB)]} {
  if {![file exists $::env(ECO_START_ODB)]} {
    puts "FAIL: ECO_START_ODB names no database"
    exit 1
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START_ODB)
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_names [$inst getName] 1
  }
  odb::dbDatabase_destroy $start_db
}

# Breakdown
# Read into a database of its own, since the session holds one already
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(BREAKDOWN_ODB)
set counts [dict create]
set total 0
foreach inst [[[$final_db getChip] getBlock] getInsts] {
  if {[counted $inst]} {
    if {[dict size $start_names] > 0 && ![dict exists $start_names [$inst getName]]} {
      dict incr counts "ECO cells"
    } else {
      dict incr counts [classify $inst]
    }
    incr total
  }
}
puts [format "size: %d placed instances in %s, %+d since placement" $total [file tail $::env(BREAKDOWN_ODB)] \
  [expr {$total - $at_placement}]]
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-24s %7d" $class [dict get $counts $class]]
}

if {$status} {
  exit 1
}
puts "check_size: pass"
