# Worst slack through each listed net, one corner, func mode
#
# Reads the corner's views, a routed database and its extraction (made here
# with the platform's rcx rules when the SPEF does not exist yet), and writes
# the worst setup and hold slack of the paths through each listed net's
# driver pin, in the SDC's unit (ps). A net that is not in the database, or
# with no timed path, is written with '-'. Fails on a missing input.
#
#   PATHS_DB=... PATHS_SPEF=... PATHS_CORNER=ss PATHS_NETS=list PATHS_OUT=csv \
#     BLOCK=... BLOCK_DIR=... PNR_DIR=... TECH_TCL=... SDC=constraints/func.sdc \
#     openroad -exit -no_splash scripts/changed_paths.tcl

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl

set corner $::env(PATHS_CORNER)
foreach name {PATHS_DB PATHS_NETS} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) not found"
  }
}
read_corner_views $corner
read_db $::env(PATHS_DB)
source $rc_file
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(PATHS_SPEF)]} {
  extract_to_spef $::env(PATHS_SPEF)
}
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set channel [open $::env(PATHS_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(PATHS_OUT) w]
puts $out "net,corner,setup_ps,hold_ps"
set found 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name,$corner,-,-"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set driver [get_ports -quiet [$bterm getName]]
      break
    }
  }
  if {$driver eq ""} {
    puts $out "$name,$corner,-,-"
    continue
  }
  set setup [get_property $driver slack_max]
  set hold [get_property $driver slack_min]
  set cells {}
  foreach value [list $setup $hold] {
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend cells [format %.1f $value]
    } else {
      lappend cells -
    }
  }
  puts $out "$name,$corner,[join $cells ,]"
  incr found
}
close $out
puts "changed paths: $corner, $found of [llength $names] nets timed"
