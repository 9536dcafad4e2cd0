# Scan chain tracing on an OpenROAD database

source [file join [file dirname [info script]] .. flow dronero_ore spares.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

# Spare flops that the ECO's used-spare list puts to use, by name. Each is an
# ordinary scan flop from then on.
proc used_spare_flops {} {
  set path [eco_spares_path]
  if {$path eq ""} {
    return {}
  }
  set names {}
  dict for {name entry} [read_eco_spares $path] {
    if {[dict get $entry function] eq "SDFH"} {
      lappend names $name
    }
  }
  return $names
}

# Unused spare flops, which no chain may hold
proc spare_flops {} {
  set used [used_spare_flops]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $::spare_pattern [$inst getName]]
        && [$inst getName] ni $used} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port behind a flop, through clock gates and buffers
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return "unknown"
}

# Walks chain index back from its scan_out port, through buffers, inverters
# and each flop's SI, until a port or anything else is reached. The result
# holds the flops from scan_in to scan_out, the inversions along the way
# (every SDFH inverts) and where the walk stopped.
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    return [dict create flops {} inversions 0 source "no port scan_out\[$index\]"]
  }
  set flops {}
  set inversions 0
  set seen {}
  set source ""
  set net [$port getNet]
  while {$source eq ""} {
    if {$net eq "NULL"} {
      set source "an unconnected pin"
      break
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set source [$term getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      set source "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen $inst]} {
      set source "a loop through [$inst getName]"
      break
    }
    dict set seen $inst 1
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set source "$master [$inst getName]"
    }
  }
  return [dict create flops [lreverse $flops] inversions $inversions source $source]
}
