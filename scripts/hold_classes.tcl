# Hold-fix cells of a signed-off layout, by the endpoint that each one serves

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl
source $block_dir/clock.tcl

# Classes come from the fast corner, where hold is tightest.
set signoff_dir $::env(HOLD_SIGNOFF)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "ff"}]
set spef [file join $signoff_dir parasitics [string toupper $corner].spef]
set power_table [file join $signoff_dir power instances.tsv]
foreach path [list $::env(HOLD_DB) $spef $power_table $::env(SDC)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
set report_dir $::env(HOLD_OUT)
file mkdir $report_dir

read_corner_views $corner
read_db $::env(HOLD_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Hold cells
# Hold repair (at the tree stage and in both rounds at global route) leaves
# OpenROAD's names, hold<N>, and the ECO patch of earlier releases named its
# cells eco_hold_<N>. A cell under a hold name must be a buffer; any other
# master is an error.
set hold_cells {}
set odd {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(hold|eco_hold_)\d+$} $name]} {
    if {![regexp {^(HB\d|BUF)} $master]} {
      lappend odd "$name ($master)"
      continue
    }
    lappend hold_cells $inst
  }
}
if {[llength $odd] > 0} {
  fail "[llength $odd] cells named like hold cells are not buffers: [lrange $odd 0 9]"
}
if {[llength $hold_cells] == 0} {
  fail "no hold cells in $::env(HOLD_DB)"
}
puts "hold cells: [llength $hold_cells]"
set is_hold [dict create]
foreach inst $hold_cells {
  dict set is_hold [$inst getName] 1
}

# Power at TT from sign-off's table
set power [dict create]
set channel [open $power_table]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_table: unexpected header '$header'"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[dict exists $is_hold [lindex $fields 0]]} {
    set total [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $total]} {
      fail "$power_table: unparsed line '$line'"
    }
    dict set power [lindex $fields 0] [expr {$total * 1e3}]
  }
}
close $channel
set unpowered {}
foreach inst $hold_cells {
  if {![dict exists $power [$inst getName]]} {
    lappend unpowered [$inst getName]
  }
}
if {[llength $unpowered] > 0} {
  fail "hold cells missing from $power_table ([llength $unpowered]): [lrange $unpowered 0 9]"
}

# Loads past the chain
# The pins that a hold cell's chain feeds, following its output through
# any further hold cells, and the count of ports among them.
proc chain_loads {inst} {
  global is_hold
  set loads {}
  set ports 0
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $is_hold [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    incr ports [llength [$net getBTerms]]
  }
  return [list $loads $ports]
}

proc is_scan_in {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

# Classes
# A chain that feeds scan-in pins alone serves those pins. Every other cell
# takes the class of the worst hold path through its output: a scan-in
# endpoint, a port at either end, a clk_core and clk_ctrl crossing, or a
# path launched and captured on one clock.
set rows {}
set unclassified {}
foreach inst $hold_cells {
  set name [$inst getName]
  lassign [chain_loads $inst] loads ports
  set scan_only [expr {[llength $loads] > 0 && $ports == 0}]
  foreach load $loads {
    if {![is_scan_in $load]} {
      set scan_only 0
    }
  }
  if {$scan_only} {
    set first [lindex $loads 0]
    lappend rows [list $name SI "[[$first getInst] getName]/SI" - - - -]
    continue
  }
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend unclassified "$name (no timed hold path)"
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_full_name [get_property $path startpoint_clock]]
  set capture [get_full_name [get_property $path endpoint_clock]]
  set slack [format %.1f [get_property $path slack]]
  if {![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"
      && [string match SDF* [get_property [get_cells -of_objects $end] ref_name]]} {
    set class SI
  } elseif {[$start is_top_level_port] || [$end is_top_level_port]} {
    set class port
  } elseif {[lsort [list $launch $capture]] eq [lsort [list $core_clock $ctrl_clock]]} {
    set class crossing
  } elseif {$launch eq $capture} {
    set class functional
  } else {
    lappend unclassified "$name (launch $launch, capture $capture)"
    continue
  }
  lappend rows [list $name $class [get_full_name $end] [get_full_name $start] $launch $capture $slack]
}
if {[llength $unclassified] > 0} {
  fail "hold cells that fall in no class ([llength $unclassified]): [lrange $unclassified 0 9]"
}

# Tables
set classes {SI functional port crossing}
set masters {}
set sums [dict create]
set per_cell [open $report_dir/hold_cells_by_cell.csv w]
puts $per_cell "cell,master,class,endpoint,startpoint,launch,capture,hold_slack_ps,area_um2,power_mw"
foreach row $rows {
  lassign $row name class endpoint startpoint launch capture slack
  set master [[$block findInst $name] getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set mw [dict get $power $name]
  puts $per_cell [join [list $name [$master getName] $class $endpoint $startpoint $launch $capture $slack \
    [format %.5f $area] [format %.6f $mw]] ,]
  lappend masters [$master getName]
  foreach key [list total [list class $class] [list master [$master getName]] [list $class [$master getName]]] {
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0 0.0}}] count area_sum mw_sum
    dict set sums $key [list [incr count] [expr {$area_sum + $area}] [expr {$mw_sum + $mw}]]
  }
}
close $per_cell
set masters [lsort -unique $masters]

# One row each for the classes, the masters and the masters within each class
set keys [lmap class $classes {list class $class}]
lappend keys {*}[lmap master $masters {list master $master}]
foreach class $classes {
  foreach master $masters {
    if {[dict exists $sums [list $class $master]]} {
      lappend keys [list $class $master]
    }
  }
}
lappend keys total
set summary [open $report_dir/hold_cells.csv w]
puts $summary "group,name,count,area_um2,power_mw"
puts [format "%-22s %-22s %7s %10s %9s" group name cells area_um2 mW]
foreach key $keys {
  lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0 0.0}}] count area mw
  lassign [expr {$key eq "total" ? {total all} : $key}] group label
  puts $summary [format "%s,%s,%d,%.3f,%.4f" $group $label $count $area $mw]
  puts [format "%-22s %-22s %7d %10.2f %9.4f" $group $label $count $area $mw]
}
close $summary
puts "hold cells: classes at $corner on [file tail $spef], power at TT from $power_table"
puts "hold cells: tables in $report_dir/hold_cells.csv and hold_cells_by_cell.csv"
