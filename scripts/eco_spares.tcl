# Spare cells used by a metal-only ECO (eco_spares.csv)

# Path of the used-spare list in ECO_SPARES, or "" when there is none
proc eco_spares_path {} {
  if {![info exists ::env(ECO_SPARES)]} {
    return ""
  }
  return [string trim $::env(ECO_SPARES)]
}

proc eco_spares_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# The list as a dict from spare name to a dict of cluster, master, gate,
# function and pins (pin name to net name). Only the format is checked here;
# check_eco_spares.py holds the list against the spare list and the kit.
proc read_eco_spares {path} {
  if {![file exists $path]} {
    eco_spares_fail "no used-spare list $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set columns {cluster spare master gate function pin net}
  set header ""
  set spares [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line ,] {string trim $field}]
    if {$header eq ""} {
      set header $fields
      if {$header ne $columns} {
        eco_spares_fail "$path: header is '$line', expected '[join $columns ,]'"
      }
      continue
    }
    if {[llength $fields] != [llength $columns] || "" in $fields} {
      eco_spares_fail "$path line $number: cannot read '$line'"
    }
    lassign $fields cluster spare master gate function pin net
    if {[dict exists $spares $spare pins $pin]} {
      eco_spares_fail "$path line $number: $spare/$pin is listed twice"
    }
    if {[dict exists $spares $spare]} {
      foreach key {cluster master gate function} {
        if {[dict get $spares $spare $key] ne [set $key]} {
          eco_spares_fail "$path line $number: $spare has $key [set $key], and [dict get $spares $spare $key] above"
        }
      }
    } else {
      dict set spares $spare [dict create cluster $cluster master $master gate $gate function $function pins {}]
    }
    dict set spares $spare pins $pin $net
  }
  if {$header eq ""} {
    eco_spares_fail "$path has no header"
  }
  if {[dict size $spares] == 0} {
    eco_spares_fail "$path lists no used spare"
  }
  return $spares
}

# Net names compared without the backslashes that escape bus brackets, which
# a list written by hand or from Verilog may leave out
proc eco_net_name {name} {
  return [string map {\\ {}} $name]
}
