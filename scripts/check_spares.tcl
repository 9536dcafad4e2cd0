# Spare cells of a flow database against the committed list and the ECO's used-spare list

source flow/lib/common.tcl
source flow/lib/spares.tcl
source scripts/eco_spares.tcl

if {![info exists ::env(SPARES_DB)] || ![file exists $::env(SPARES_DB)]} {
  fail "SPARES_DB names no database"
}
set database $::env(SPARES_DB)
set rows [read_spare_list $spare_list]
set used_path [eco_spares_path]
set used [expr {$used_path eq "" ? [dict create] : [read_eco_spares $used_path]}]
read_db $database
set block [ord::get_db_block]

set failures {}
set counts [dict create listed [llength $rows] found 0 moved 0 master 0 orientation 0 unfixed 0 loaded 0 untied 0 gone 0 \
  wired 0]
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

# Used spares of the list against the spare list
set by_cluster [dict create]
dict for {name entry} $used {
  if {![dict exists $listed $name]} {
    flag wired "$name of $used_path is not a listed spare"
    continue
  }
  foreach row $rows {
    if {[dict get $row name] eq $name} {
      break
    }
  }
  foreach {key column} {cluster cluster master master} {
    if {[dict get $entry $key] ne [dict get $row $column]} {
      flag wired "$name has $key [dict get $entry $key] in $used_path, [dict get $row $column] in the spare list"
    }
  }
}

foreach row $rows {
  dict with row {}
  set is_tie [expr {$master in [list $tie_hi $tie_lo]}]
  set is_used [dict exists $used $name]
  set kind [expr {$is_tie ? "tie" : ($is_used ? "used" : "unused")}]
  dict incr by_cluster $cluster
  dict incr by_cluster "$cluster $kind"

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

  # Used spares
  # Every signal pin must be on the net that the list gives it.
  if {$is_used} {
    set pins [dict get $used $name pins]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
      if {![dict exists $pins $pin]} {
        flag wired "$name/$pin is on $net and not in $used_path"
      } elseif {[eco_net_name $net] ne [eco_net_name [dict get $pins $pin]]} {
        flag wired "$name/$pin is on $net, listed on [dict get $pins $pin]"
      }
      dict unset pins $pin
    }
    foreach pin [dict keys $pins] {
      flag wired "$name has no pin $pin of $used_path"
    }
    continue
  }

  # Unused spares and tie cells
  # A tie output must be on its cluster's tie net and may feed only spares
  # of its own cluster. Any other input must be on its tie net and any
  # other output on no net at all.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[$mterm getName]"
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net eq "NULL"} {
        if {$is_tie} {
          flag untied "$pin is on no net"
        }
        continue
      }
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
      if {$is_tie} {
        set expected [spare_tie_net_name $cluster [expr {$master eq $tie_hi ? "high" : "low"}]]
        if {[$net getName] ne $expected} {
          flag untied "$pin is on [$net getName], not $expected"
        }
      }
      if {[llength $loads] > 0} {
        flag loaded "$pin drives [join [lrange $loads 0 4] {, }]"
      } elseif {!$is_tie} {
        flag loaded "$pin is on net [$net getName]"
      }
    } else {
      set expected [spare_tie_net_name $cluster [spare_tie_level $master]]
      set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$actual ne $expected} {
        flag untied "$pin is on $actual, not $expected"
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

# Counts by cluster
if {$used_path ne ""} {
  foreach cluster [lsort [dict keys $clusters]] {
    set line "cluster $cluster: [dict get $by_cluster $cluster] spares"
    foreach kind {used unused tie} {
      set count [expr {[dict exists $by_cluster "$cluster $kind"] ? [dict get $by_cluster "$cluster $kind"] : 0}]
      dict incr totals $kind $count
      append line ", $count [expr {$kind eq "tie" ? "tie cells" : $kind}]"
    }
    puts $line
  }
  puts [format "spares: %d used and %d unused beside %d tie cells, used list %s" \
    [dict get $totals used] [dict get $totals unused] [dict get $totals tie] $used_path]
} else {
  puts "spares: no used-spare list, so every spare must be unused"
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
  %d unused outputs on a net, %d inputs off their tie net, %d gone, %d unlisted, %d used-spare mismatches" \
  [dict get $counts moved] [dict get $counts master] [dict get $counts orientation] [dict get $counts unfixed] \
  [dict get $counts loaded] [dict get $counts untied] [dict get $counts gone] $unlisted [dict get $counts wired]]
if {[llength $failures] > 0} {
  puts "check_spares: FAIL"
  exit 1
}
puts "check_spares: every spare in place"
