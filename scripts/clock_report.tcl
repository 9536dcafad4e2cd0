# Insertion delay and skew by clock and corner

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/lib/common.tcl
source $root/flow/lib/clock_pins.tcl
source $block_dir/clock.tcl

# Targets can be tightened from the environment, to see the report fail.
if {[info exists ::env(CLOCK_SKEW_TARGET)]} {
  set skew_target $::env(CLOCK_SKEW_TARGET)
}
# Sign-off holds clock pins to 60 ps at TT; the tree is built to meet that
# at every corner.
set clock_slew_limit 60.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_TOLERANCE)]} {
  set insertion_tolerance $::env(CLOCK_INSERTION_TOLERANCE)
}

# Sessions and files
# The corner sessions write their logs, extractions and pin tables beside
# the database unless CLOCK_REPORT_OUT names a folder, which a read-only
# database needs. CLOCK_REPORT_PARASITICS names a folder of SS.spef,
# TT.spef and FF.spef to read in place of our own extraction.
set corners [expr {[info exists ::env(CLOCK_REPORT_CORNERS)] ? $::env(CLOCK_REPORT_CORNERS) : {ss tt ff}}]
set threads [expr {[info exists ::env(CLOCK_REPORT_THREADS)] ? $::env(CLOCK_REPORT_THREADS) : 8}]
set prefix [file rootname $::env(CLOCK_REPORT_DB)]
if {[info exists ::env(CLOCK_REPORT_OUT)]} {
  file mkdir $::env(CLOCK_REPORT_OUT)
  set prefix [file join $::env(CLOCK_REPORT_OUT) [file tail $prefix]]
}

# One corner
# Run by the outer session below with CLOCK_REPORT_CORNER set. Arrivals are
# plain latencies (derates removed), rising edge, at every register clock
# pin and SRAM clock pin.
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  read_corner_views $corner
  read_db $::env(CLOCK_REPORT_DB)
  source $rc_file
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  if {[file exists $block_dir/layer_rc.tcl]} {
    source $block_dir/layer_rc.tcl
  }
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_timing_derate

  # A routed database is extracted with the platform's rcx rules, as sign-off
  # extracts it; before routing the tree is timed on the placement estimate.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && [info exists ::env(CLOCK_REPORT_PARASITICS)]} {
    set spef [file join $::env(CLOCK_REPORT_PARASITICS) [string toupper $corner].spef]
    if {![file exists $spef]} {
      fail "$spef not found"
    }
    read_spef $spef
    puts "clock report: $corner timed on $spef"
  } elseif {$routed} {
    set spef $prefix.clock_$corner.spef
    extract_to_spef $spef
    read_spef $spef
    puts "clock report: $corner timed on extracted wires"
  } else {
    estimate_parasitics -placement
    puts "clock report: $corner timed on the placement estimate"
  }

  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend sram_pins [get_pins [$inst getName]/$sram_clock_pin]
    }
  }
  # Every network pin goes in the pin table; clock_network_pins says which
  # are tree pins.
  set table [open $prefix.clock_${corner}_pins.csv w]
  puts $table "clock,corner,pin,master,kind,slew_ps,x_um,y_um"
  foreach clock [dict keys $insertion_target] {
    set worst_slew 0.0
    set worst_pin none
    set slews {}
    foreach pin [clock_network_pins $clock] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set kind [clock_pin_kind $pin]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [expr {$found ? [format "%.2f,%.2f" [um $x] [um $y]] : ","}]
      puts $table [format "%s,%s,%s,%s,%s,%.1f,%s" $clock $corner [get_full_name $pin] $master $kind $slew $location]
      lappend slews [list $slew $kind [get_full_name $pin] $master $location]
    }
    foreach kind {tree sink} {
      set of_kind [lsearch -all -inline -index 1 $slews $kind]
      set over 0
      foreach item $of_kind {
        if {[lindex $item 0] > $clock_slew_limit} {
          incr over
        }
      }
      puts [format "SLEW %s %s %s %d %d" $clock $corner $kind [llength $of_kind] $over]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
      lassign $item slew kind name master location
      puts [format "WORST %s %s %.1f %s %s %s %s" $clock $corner $slew $kind [list $name] $master $location]
    }
    set pins [all_registers -edge_triggered -clock_pins -clock $clock]
    if {$clock eq $core_clock} {
      set pins [concat $pins $sram_pins]
    }
    set arrivals {}
    foreach pin [lsort -unique $pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      puts "RESULT $clock $corner 0 0 0 0 0 none"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "RESULT %s %s %d %.1f %.1f %.1f %.1f %s" $clock $corner [llength $arrivals] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst_slew [list $worst_pin]]
  }
  close $table
  exit 0
}

# All corners
set failures 0
set rows {}
set pin_lines {}
foreach corner $corners {
  set ::env(CLOCK_REPORT_CORNER) $corner
  set log $prefix.clock_$corner.log
  if {[catch {exec -ignorestderr openroad -exit -no_splash -threads $threads $script > $log 2>@1} message]} {
    puts "ERROR: $corner session failed ($message), see $log"
    incr failures
    continue
  }
  set found 0
  foreach line [split [read [set channel [open $log]]] \n][close $channel] {
    if {[lindex $line 0] eq "RESULT"} {
      lappend rows [lrange $line 1 end]
      incr found
    } elseif {[lindex $line 0] in {SLEW WORST}} {
      lappend pin_lines $line
    }
  }
  if {$found != [dict size $insertion_target]} {
    puts "ERROR: $corner session gave $found results, see $log"
    incr failures
  }
}

puts [format "%-9s %-6s %7s %9s %9s %9s %9s %9s  %s" clock corner sinks mean_ps min_ps max_ps skew_ps slew_ps verdict]
set slew_pins {}
foreach row $rows {
  lassign $row clock corner count mean minimum maximum slew slew_pin
  set skew [expr {$maximum - $minimum}]
  lappend slew_pins "$clock $corner worst slew at [join $slew_pin]"
  # Every miss of a row is named, so that one does not hide another.
  set misses {}
  if {$count == 0} {
    lappend misses "no sinks"
  } else {
    if {$slew > $clock_slew_limit} {
      lappend misses "clock-pin slew over $clock_slew_limit"
    }
    if {$skew > $skew_target} {
      lappend misses "skew over $skew_target"
    }
    if {$corner eq "ss" && abs($mean - [dict get $insertion_target $clock]) > $insertion_tolerance} {
      lappend misses "mean off [dict get $insertion_target $clock] by more than $insertion_tolerance"
    }
  }
  set verdict [expr {[llength $misses] > 0 ? [join $misses {, }] : "ok"}]
  if {[llength $misses] > 0} {
    incr failures
  }
  puts [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner $count $mean $minimum $maximum $skew $slew $verdict]
}
puts [join $slew_pins \n]

# Clock-pin slew by kind, and the worst pins
puts [format "%-9s %-6s %-5s %7s %9s" clock corner kind pins over_limit]
foreach line $pin_lines {
  if {[lindex $line 0] eq "SLEW"} {
    puts [format "%-9s %-6s %-5s %7d %9d" {*}[lrange $line 1 end]]
  }
}
puts "worst clock pins (ps, kind, pin, master, x um, y um):"
foreach line $pin_lines {
  if {[lindex $line 0] eq "WORST"} {
    lassign $line - clock corner slew kind name master location
    puts [format "  %-9s %-3s %6.1f %-5s %-60s %-22s %s" $clock $corner $slew $kind $name $master [string map {, " "} $location]]
  }
}
puts "pin tables: [join [lmap corner $corners {string cat $prefix.clock_ $corner _pins.csv}] { }]"
if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: every target met"
