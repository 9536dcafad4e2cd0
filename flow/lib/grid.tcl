# Power grid stage: M1/M2 rails, an M8 strap on every rail, M9 straps, rail stacks and macro columns

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/power_wires.tcl

read_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set rail_pitch [dbu 0.54]

# Rails
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

# M8 straps
# Every rail gets a strap of its own net centred over it, across the whole
# core and over the macros. The straps run parallel to the rails, so a strap
# wider than the gap to the next rail would cover a rail of the other net.
set m8_half [expr {[dbu $m8_width] / 2}]
foreach net_name {VDD VSS} {
  set swire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set strap_rows($net_name) {}
  foreach rail [power_rails $net_name M2] {
    lappend strap_rows($net_name) [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
  }
  set strap_rows($net_name) [lsort -integer -unique $strap_rows($net_name)]
  foreach y $strap_rows($net_name) {
    power_rect $swire($net_name) M8 [$core xMin] [expr {$y - $m8_half}] [$core xMax] [expr {$y + $m8_half}]
  }
}

# M9 straps
set m9_half [expr {[dbu $m9_width] / 2}]
set m9_step [expr {[dbu $m9_pitch] / 2}]
set v8_row [power_v8_row [dbu $m9_width]]
set index 0
for {set x [expr {[$core xMin] + $m9_step / 2}]} {$x + $m9_half <= [$core xMax]} {incr x $m9_step} {
  set net_name [lindex {VDD VSS} [expr {$index % 2}]]
  power_rect $swire($net_name) M9 [expr {$x - $m9_half}] [expr {[$core yMin] - $m8_half}] \
    [expr {$x + $m9_half}] [expr {[$core yMax] + $m8_half}]
  lappend m9_straps($net_name) $x
  foreach y $strap_rows($net_name) {
    odb::dbSBox_create $swire($net_name) $v8_row $x $y STRIPE
  }
  incr index
}

# Pins on the M9 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  foreach x $m9_straps($net_name) {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $m9_half}] [expr {[$core yMin] - $m8_half}] \
      [expr {$x + $m9_half}] [expr {[$core yMax] + $m8_half}]
    $pin setPlacementStatus FIRM
  }
}

# Rail stacks
# A rail rises under every stride-th M9 strap of its net, and the choice
# shifts by one strap from each rail of the net to the next so that
# neighbouring stacks do not share M3 to M7 tracks. A rail piece that no
# chosen strap crosses, between macros or at a halo, still gets one stack.
set m3_tracks [power_tracks M3]
set stride [expr {round($stack_pitch / $m9_pitch)}]
foreach net_name {VDD VSS} {
  set stacks($net_name) 0
  foreach rail [power_rails $net_name M2] {
    lassign $rail x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set row [expr {round(double($y - [$core yMin]) / $rail_pitch)}]
    set chosen {}
    set others {}
    set strap_index 0
    foreach x $m9_straps($net_name) {
      set x [power_snap $x $m3_tracks]
      if {$x - 50 >= $x0 && $x + 50 <= $x1} {
        if {($strap_index + $row) % $stride == 0} {
          lappend chosen $x
        } else {
          lappend others $x
        }
      }
      incr strap_index
    }
    if {[llength $chosen] == 0} {
      if {[llength $others] > 0} {
        set chosen [lrange $others 0 0]
      } else {
        set chosen [list [power_snap [expr {($x0 + $x1) / 2}] $m3_tracks]]
      }
    }

    # An end of the rail longer than one M9 pitch past its last stack gets
    # one more under the outermost strap there, so no end runs past about
    # 5.4 um (up to 10.9 um otherwise, 3.5 mV at three times the mean
    # current).
    if {[llength $others] > 0} {
      set first [tcl::mathfunc::min {*}$chosen]
      set last [tcl::mathfunc::max {*}$chosen]
      set low [tcl::mathfunc::min {*}$others]
      set high [tcl::mathfunc::max {*}$others]
      if {$first - $x0 > [dbu $m9_pitch] && $low < $first} {
        lappend chosen $low
      }
      if {$x1 - $last > [dbu $m9_pitch] && $high > $last} {
        lappend chosen $high
      }
    }
    foreach x $chosen {
      power_rail_stack $swire($net_name) $x $y
      incr stacks($net_name)
    }
  }
}

# Macro columns
# Each macro's columns share out over its own M4 pins from bottom to top and
# over the M9 straps of the net that cross it, on the M5 track nearest each
# strap's centre. A column lands on the own-net M8 strap nearest its pin.
set m5_tracks [power_tracks M5]
foreach {master count} $macro_columns {
  foreach inst [macros_of $master *] {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set pins [power_macro_pins $inst $net_name M4]
      set sites {}
      foreach x $m9_straps($net_name) {
        if {$x - $m9_half >= [$box xMin] && $x + $m9_half <= [$box xMax]} {
          lappend sites [power_snap $x $m5_tracks]
        }
      }
      if {[llength $sites] == 0 || [llength $pins] < $count} {
        fail "[$inst getName]: [llength $sites] $net_name straps and [llength $pins] pins for $count columns"
      }
      for {set column 0} {$column < $count} {incr column} {
        set pin [lindex $pins [expr {round(double($column) * ([llength $pins] - 1) / max(1, $count - 1))}]]
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        set x [lindex $sites [expr {$column % [llength $sites]}]]
        if {$x - 50 < $pin_x0 || $x + 50 > $pin_x1} {
          fail "[$inst getName]: column at [um $x] um is off its $net_name pin"
        }
        set pin_y [expr {($pin_y0 + $pin_y1) / 2}]
        set strap_y [lindex $strap_rows($net_name) 0]
        foreach y $strap_rows($net_name) {
          if {abs($y - $pin_y) < abs($strap_y - $pin_y)} {
            set strap_y $y
          }
        }
        power_macro_column $swire($net_name) $x $pin_y $strap_y
      }
      incr columns($net_name) $count
    }
  }
}

foreach net_name {VDD VSS} {
  puts "grid: $net_name [llength $strap_rows($net_name)] M8 straps, [llength $m9_straps($net_name)] M9 straps,\
    $stacks($net_name) rail stacks, $columns($net_name) macro columns"
}
write_db $out_dir/grid.unchecked.odb

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

file rename -force $out_dir/grid.unchecked.odb $out_dir/grid.odb
