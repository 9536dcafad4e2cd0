# Holds a placed database and the flow settings to the floorplan and scan targets

set block_dir flow/$::env(BLOCK)
source $::env(TECH_TCL)
source $block_dir/setup.tcl
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc fail_if {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# Utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block synthesis_cell_area]
fail_if {$property eq "NULL"} "the database does not record the synthesis cell area"
if {$property ne "NULL"} {
  set start [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  fail_if {abs($start - $core_utilization) > 0.01} \
    [format "starting utilization %.1f%%, target %.1f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
if {[info exists core_size]} {
  fail_if {abs($core_width - [lindex $core_size 0]) > 0.001 || abs($core_height - [lindex $core_size 1]) > 0.001} \
    [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" $core_width $core_height {*}$core_size]
}
set aspect [expr {$core_height / $core_width}]
fail_if {abs($aspect - $core_aspect) > 0.02} [format "core aspect %.3f, target %.2f with the long edge vertical" $aspect $core_aspect]
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization: %.1f%% placed, core %.2f x %.2f um" [expr {100 * $placed}] $core_width $core_height]

# Keep-outs
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    incr hard
  }
}
fail_if {$soft < 2} "channel mouths have $soft soft blockages, 2 expected"
foreach inst $macros {
  fail_if {[$inst getHalo] eq "NULL"} "macro [$inst getName] has no halo"
}
fail_if {$hard < [llength $macros]} "$hard pin-side blockages for [llength $macros] macros"

# Packer density
# The packer's limit is a blockage during global placement only, so it is
# held here by the placed cell area in the packer strip. Fill and decap
# cells, which the final database adds everywhere, are not counted.
source [file join [file dirname $database] regions.tcl]
lassign [dict get $regions packer] x0 y0 x1 y1
set packer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
      || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}]
  set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set packer_area [expr {$packer_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set packer_density [expr {100.0 * $packer_area / (($x1 - $x0) * ($y1 - $y0))}]
fail_if {$packer_density > $packer_max_density} [format "packer strip at %.1f%%, limit %d%%" $packer_density $packer_max_density]

# Macro orientation
# Each macro must face the channel between the bank columns, or for the
# profile SRAM, column B. The side is taken from where its signal pins lie.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$term getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}
set banks {}
set profiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  } elseif {[[$inst getMaster] getName] eq $profile_master} {
    lappend profiles $inst
  }
}
fail_if {[llength $banks] != 8 || [llength $profiles] != 1} "[llength $banks] banks and [llength $profiles] profile SRAMs"
set centres {}
foreach inst $banks {
  lappend centres [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
}
set channel [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
foreach inst $banks {
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
  set facing [expr {$centre < $channel ? "east" : "west"}]
  fail_if {[pin_side $inst] ne $facing} "bank [$inst getName] faces [pin_side $inst], not the channel"
}
foreach inst $profiles {
  fail_if {[pin_side $inst] ne "west"} "profile SRAM [$inst getName] faces [pin_side $inst], not column B"
  fail_if {[[$inst getBBox] xMin] < $channel} "profile SRAM [$inst getName] is not behind column B"
}

# Pin sides
set die [$block getDieArea]
set clock_end [expr {[$core xMin] + round($clock_corner_width * $units)}]
set east_layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set box [$term getBBox]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match ev_* $name]} {
    set edge west
  } elseif {[string match eg_* $name]} {
    set edge east
  } elseif {[string match axi_* $name] || [string match clk_* $name] || [string match rst_* $name]} {
    set edge south
  } elseif {[string match scan_* $name]} {
    set edge north
  } else {
    lappend failures "port $name belongs to no interface"
    continue
  }
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
  }
  fail_if {!$ok} "port $name is not on the $edge edge"
  if {([string match clk_* $name] || [string match rst_* $name]) && [$box xMax] > $clock_end} {
    lappend failures "port $name is not at the west end of the south edge"
  }
  if {$edge eq "east"} {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        dict incr east_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
foreach layer $pin_layers_east {
  fail_if {![dict exists $east_layers $layer]} "no egress pin on $layer"
}

# Scan flops
# SE may hang behind repair buffers and hold delay cells, so its net is
# followed back through them to the port.
set scan_enable [[$block findBTerm scan_en] getNet]
proc driven_by_scan_enable {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {$net eq $::scan_enable} {
      return 1
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Unused spare flops are counted apart: their SE is tied low and no chain
# may hold them. A spare flop that the ECO's list uses is held to the rules
# of every other scan flop.
source [file join [file dirname [info script]] scan_chains.tcl]
set spares [dict create]
foreach inst [spare_flops] {
  dict set spares $inst 1
}
set used [dict create]
foreach name [used_spare_flops] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "used spare flop $name is not in the database"
  } else {
    dict set used $inst $name
  }
}

set flops 0
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master]} {
    lappend failures "$master at [$inst getName] has no scan twin"
  }
  if {[dict exists $spares $inst]} {
    continue
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {[string match SDFH* $master]} {
      if {![driven_by_scan_enable [[$inst findITerm SE] getNet]]} {
        lappend failures "scan flop [$inst getName] has SE off scan_en"
      } else {
        incr swapped
      }
    } else {
      lappend failures "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
fail_if {$flops == 0} "no flops found"
set used_note [expr {[dict size $used] == 0 ? "" : [dict size $used] == 1 ? " (1 of them a used spare)" :
  " ([dict size $used] of them used spares)"}]
puts "scan: $swapped of $flops flops are scan twins on scan_en$used_note, [dict size $spares] spare flops apart"

# Scan chains
# Each chain is walked back from scan_out to its scan_in. Lengths may differ
# by 2% within a clock, since a synchronizer stage can move one flop across
# a chain boundary.
set chain_ports [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
fail_if {$chain_ports != $scan_chains} "$chain_ports scan_in ports, $scan_chains chains expected"
set chained [dict create]
set shared [dict create]
set lengths [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [trace_scan_chain $index]
  set chain_flops [dict get $chain flops]
  set source [dict get $chain source]
  if {$source ne "scan_in\[$index\]"} {
    lappend failures "scan chain $index runs from $source, not scan_in\[$index\]"
  }
  if {[llength $chain_flops] == 0} {
    lappend failures "scan chain $index holds no flop"
    continue
  }
  set clock [scan_clock_of [lindex $chain_flops 0]]
  foreach inst $chain_flops {
    if {[scan_clock_of $inst] ne $clock} {
      lappend failures "scan chain $index on $clock holds [$inst getName] on [scan_clock_of $inst]"
    }
    if {[dict exists $chained $inst]} {
      dict incr shared "[dict get $chained $inst] and $index"
    }
    if {[dict exists $spares $inst]} {
      lappend failures "scan chain $index holds spare flop [$inst getName]"
    }
    dict set chained $inst $index
  }
  set last [[lindex $chain_flops end] getName]
  fail_if {[string match $sync_first_pattern $last]} "scan chain $index ends on synchronizer stage $last"
  dict lappend lengths $clock [llength $chain_flops]
  puts "scan chain $index: $clock, [llength $chain_flops] flops"
}
dict for {pair count} $shared {
  lappend failures "scan chains $pair share $count flops"
}
dict for {inst name} $used {
  if {[dict exists $chained $inst]} {
    puts "scan: used spare flop $name on chain [dict get $chained $inst], [scan_clock_of $inst]"
  } else {
    lappend failures "used spare flop $name is on no scan chain"
  }
}
fail_if {[dict size $chained] != $swapped} "[dict size $chained] of $swapped scan flops are on a chain"
set ctrl_chains [expr {[dict exists $lengths clk_ctrl] ? [llength [dict get $lengths clk_ctrl]] : 0}]
fail_if {$ctrl_chains != $scan_chains_ctrl} "$ctrl_chains scan chains on clk_ctrl, $scan_chains_ctrl expected"
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  fail_if {$longest - $shortest > 0.02 * $longest} "scan chains on $clock range from $shortest to $longest flops"
}

# Routing layers
fail_if {[lindex $signal_layers 0] ne "M1" || [lindex $signal_layers end] ne "M7"} "signal layers are $signal_layers"
fail_if {$power_layers ne {M8 M9}} "power layers are $power_layers"
fail_if {$max_route_layer ne "M7"} "routing stops at $max_route_layer"
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [um [expr {max([$box getDX], [$box getDY])}]]
      if {$layer ni [concat {M1 M2} $power_layers] && $length > 2.0} {
        lappend failures "$net has a [format %.1f $length] um strap on $layer"
      }
    }
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
