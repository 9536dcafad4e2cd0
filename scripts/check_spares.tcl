# Spare cells of a flow database against the committed list

source flow/lib/common.tcl
source flow/lib/spares.tcl

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  fail "SPARES_DB names no database"
}
set database $::env(SPARES_DB)
set rows [read_spare_list $spare_list]
read_db $database
set block [ord::get_db_block]

set failures {}
set counts [dict create listed [llength $rows] found 0 moved 0 master 0 orientation 0 unfixed 0 loaded 0 untied 0 gone 0]
proc flag {kind message} {
  dict incr ::counts $kind
  lappend ::failures $message
}

set listed [dict create]
set clusters [dict create]
set flops 0
set ties 0
foreach row $rows {
  dict set listed [dict get $row name] [dict get $row cluster]
  dict set clusters [dict get $row cluster] 1
  if {[dict get $row master] in [list $tie_hi $tie_lo]} {
    incr ties
  } elseif {[string match SDF* [dict get $row master]]} {
    incr flops
  }
}

foreach row $rows {
  dict with row {}
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flag gone "$name is gone"
    continue
  }
  dict incr counts found

  if {[[$inst getMaster] getName] ne $master} {
    flag master "$name is [[$inst getMaster] getName], listed as $master"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != [dbu $x] || $inst_y != [dbu $y]} {
    flag moved [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name $x $y [um $inst_x] [um $inst_y]]
  }
  if {[$inst getOrient] ne $orient} {
    flag orientation "$name is [$inst getOrient], listed as $orient"
  }
  if {![$inst isFixed]} {
    flag unfixed "$name is [$inst getPlacementStatus], not fixed"
  }

  # Outputs
  # A tie output may feed only spares of its own cluster; any other output
  # must have no load at all.
  set is_tie [expr {$master in [list $tie_hi $tie_lo]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set load_name [[$other getInst] getName]
        if {$is_tie && [dict exists $listed $load_name] && [dict get $listed $load_name] eq $cluster} {
          continue
        }
        lappend loads "$load_name/[[$other getMTerm] getName]"
      }
      foreach port [$net getBTerms] {
        lappend loads "port [$port getName]"
      }
      if {[llength $loads] > 0} {
        flag loaded "$name/[$mterm getName] drives [join [lrange $loads 0 4] {, }]"
      }
    } elseif {!$is_tie} {
      set expected [spare_tie_net_name $cluster [spare_tie_level $master]]
      if {[$net getName] ne $expected} {
        flag untied "$name/[$mterm getName] is on [$net getName], not $expected"
      }
    }
  }
}

# Unlisted spares
set unlisted 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![dict exists $listed [$inst getName]]} {
    incr unlisted
    lappend failures "[$inst getName] is not in the list"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL: [expr {[llength $failures] - 50}] more"
}
puts [format "spares: %d listed in %d clusters (%d flops, %d tie cells), %d found in %s" \
  [dict get $counts listed] [dict size $clusters] $flops $ties [dict get $counts found] $database]
puts [format "spares: %d moved, %d with another master, %d with another orientation, %d not fixed,\
  %d outputs with a load, %d inputs off their tie net, %d gone, %d unlisted" \
  [dict get $counts moved] [dict get $counts master] [dict get $counts orientation] [dict get $counts unfixed] \
  [dict get $counts loaded] [dict get $counts untied] [dict get $counts gone] $unlisted]
if {[llength $failures] > 0} {
  puts "check_spares: FAIL"
  exit 1
}
puts "check_spares: every spare in place"
