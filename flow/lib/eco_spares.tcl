# Metal-only ECO: a patch mapped onto spare cells of a routed, filled database
#
# Every gate of the patch goes on the nearest free spare of its function, and
# no cell is added, removed, resized or moved. A used spare keeps its name;
# its pins leave the cluster's tie nets for the patch's nets. Patch flops are
# clocked from the nearest ungated leaf net of their clock and spliced into
# the nearest scan chain of that clock, ahead of the chain flop nearest to
# them, with that flop's scan enable. The used-spare list is written beside
# the database and must equal the committed one; the nets whose pins changed
# are written for the ECO's route.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/spares.tcl
source scripts/scan_chains.tcl
source $::env(ECO_PATCH)
set report_dir $out_dir/reports/eco_spares
file mkdir $report_dir

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Registers by RTL name
proc rtl_name {name} {
  return [regsub {\$.*$} [string map {\\ {}} $name] {}]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![is_spare $inst]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}

proc start_pin {kind name pin} {
  global registers block
  if {$kind in {reg old}} {
    if {![dict exists $registers $name]} {
      fail "no register $name in the start database"
    }
    set inst [dict get $registers $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name in the start database"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Patch gates
set gate_names {}
set gate_function [dict create]
set gate_drive [dict create]
set gate_inputs [dict create]
foreach {name function drive pins} $eco_gates {
  if {[dict exists $gate_function $name]} {
    fail "patch gate $name is listed twice"
  }
  lappend gate_names $name
  dict set gate_function $name $function
  dict set gate_drive $name $drive
  dict set gate_inputs $name $pins
}

# Sources and takeovers, resolved on the start database
set input_net [dict create]
set points [dict create]
set neighbours [dict create]
foreach name $gate_names {
  foreach {pin spec} [dict get $gate_inputs $name] {
    lassign $spec kind source source_pin
    if {$kind eq "gate"} {
      if {![dict exists $gate_function $source]} {
        fail "patch gate $name reads $source, which is no patch gate"
      }
      dict lappend neighbours $name $source
      dict lappend neighbours $source $name
      continue
    }
    set iterm [start_pin $kind $source $source_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$source/$source_pin, an input of patch gate $name, is on no net"
    }
    dict set input_net $name $pin $net
    dict lappend points $name [center [$iterm getInst]]
  }
}
set takeovers {}
foreach {spec gate} $eco_rewires {
  if {![dict exists $gate_function $gate]} {
    fail "rewire to $gate, which is no patch gate"
  }
  set iterm [start_pin {*}$spec]
  lappend takeovers $iterm $gate
  dict lappend points $gate [center [$iterm getInst]]
}

# Anchors
# A gate with start pins sits at their mean, any other at the mean of its
# patch neighbours, flops left out. A flop sits among the gates it drives.
set anchor [dict create]
foreach name $gate_names {
  if {[dict exists $points $name] && [dict get $gate_function $name] ne "SDFH"} {
    set xs 0
    set ys 0
    set list [dict get $points $name]
    foreach point $list {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    dict set anchor $name [list [expr {$xs / [llength $list]}] [expr {$ys / [llength $list]}]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $gate_names {
    if {[dict exists $points $name] && [dict get $gate_function $name] ne "SDFH"} {
      continue
    }
    set known {}
    foreach other [lsort -unique [dict get $neighbours $name]] {
      if {[dict get $gate_function $other] eq "SDFH" || ![dict exists $anchor $other]} {
        continue
      }
      if {[dict get $gate_function $name] eq "SDFH"} {
        # a flop follows its loads only
        set reads 0
        foreach {pin spec} [dict get $gate_inputs $other] {
          if {$spec eq [list gate $name]} {
            set reads 1
          }
        }
        if {!$reads} {
          continue
        }
      }
      lappend known [dict get $anchor $other]
    }
    if {[llength $known] > 0} {
      set xs 0
      set ys 0
      foreach point $known {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
      }
      dict set anchor $name [list [expr {$xs / [llength $known]}] [expr {$ys / [llength $known]}]]
    }
  }
}
foreach {name rule} $eco_anchors {
  set other [lindex $rule 1]
  if {![dict exists $anchor $other]} {
    fail "anchor of $name: $other has no anchor yet"
  }
  switch [lindex $rule 0] {
    near {
      dict set anchor $name [dict get $anchor $other]
    }
    between {
      lassign $rule -> from to share
      if {![dict exists $anchor $to]} {
        fail "anchor of $name: $to has no anchor yet"
      }
      lassign [dict get $anchor $from] x0 y0
      lassign [dict get $anchor $to] x1 y1
      dict set anchor $name [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    default {
      fail "anchor of $name: unknown rule $rule"
    }
  }
}
foreach name $gate_names {
  if {![dict exists $anchor $name]} {
    fail "patch gate $name has no place to anchor it"
  }
}

# Spares that clock metal covers on M1 or M2
# Their pins may be unreachable, so the patch leaves them out.
set covered [dict create]
foreach hit [dict get [spare_clock_hits $block [dict create]] hits] {
  foreach name [lindex $hit end] {
    dict set covered $name 1
  }
}
puts "eco spares: [dict size $covered] spares lie under clock metal on M1 or M2 and are left out"

# Spare choice
# Each gate takes the nearest free spare of its function and drive, flops
# first, then the gates in the patch's order.
proc spare_function {master_name} {
  return [regsub {x[0-9p]+_ASAP7.*$} $master_name {}]
}
proc spare_drive {master_name} {
  regexp {x([0-9]+)} $master_name -> drive
  return $drive
}
set free {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![dict exists $covered [$inst getName]]} {
    lappend free $inst
  }
}
set spare_rows [read_spare_list $spare_list]
set cluster_of [dict create]
foreach row $spare_rows {
  dict set cluster_of [dict get $row name] [dict get $row cluster]
}
set order [concat [lmap name $gate_names {expr {[dict get $gate_function $name] eq "SDFH" ? $name : [continue]}}] \
  [lmap name $gate_names {expr {[dict get $gate_function $name] ne "SDFH" ? $name : [continue]}}]]
set chosen [dict create]
set used [dict create]
foreach name $order {
  set function [dict get $gate_function $name]
  set drive [dict get $gate_drive $name]
  lassign [dict get $anchor $name] ax ay
  set best "NULL"
  set best_distance 0
  foreach inst $free {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[spare_function $master_name] ne $function} {
      continue
    }
    # a drive of 1 takes the weakest cell of the function, as a BUF's is 2
    if {$drive > 1 && [spare_drive $master_name] < $drive} {
      continue
    }
    if {$drive == 1 && $function in {INV BUF} && [spare_drive $master_name] > 2} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $ax) + abs($sy - $ay)}]
    if {$best eq "NULL" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare of function $function (drive $drive) for patch gate $name"
  }
  dict set chosen $name $best
  dict set used [$best getName] $name
}

# Nets
# Every net that gains or loses a pin is rerouted.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
set gate_net [dict create]
foreach name $gate_names {
  set net_name eco_$name
  if {[$block findNet $net_name] ne "NULL"} {
    fail "net $net_name is already in the start database"
  }
  dict set gate_net $name [odb::dbNet_create $block $net_name]
}

# Clock leaves and scan chains, traced before anything moves
proc clock_root {net} {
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
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return gated
    }
    set net [$input getNet]
  }
  return gated
}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set key [$net getName]
  if {![dict exists $leaf_sinks $key]} {
    dict set leaf_root $key [clock_root $net]
  }
  dict lappend leaf_sinks $key $inst
}
set chains {}
for {set index 0} {$index < 16} {incr index} {
  set chain [trace_scan_chain $index]
  if {![string match scan_in* [dict get $chain source]]} {
    fail "scan chain $index does not trace back to a scan_in port: [dict get $chain source]"
  }
  lappend chains [dict get $chain flops]
}

# Spare pins
set list_rows {}
proc list_row {name pin net} {
  global chosen gate_function cluster_of list_rows
  set inst [dict get $chosen $name]
  lappend list_rows [list [dict get $cluster_of [$inst getName]] [$inst getName] [[$inst getMaster] getName] \
    $name [dict get $gate_function $name] $pin [$net getName]]
}
foreach name $gate_names {
  set inst [dict get $chosen $name]
  set function [dict get $gate_function $name]
  foreach {pin spec} [dict get $gate_inputs $name] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "spare [$inst getName] for $name has no pin $pin"
    }
    if {[lindex $spec 0] eq "gate"} {
      set net [dict get $gate_net [lindex $spec 1]]
    } else {
      set net [dict get $input_net $name $pin]
    }
    move_pin $iterm $net
  }
  set output [expr {$function eq "SDFH" ? "QN" : "Y"}]
  move_pin [$inst findITerm $output] [dict get $gate_net $name]
}

# Takeovers
foreach {iterm gate} $takeovers {
  move_pin $iterm [dict get $gate_net $gate]
}

# Patch flops: clock leaf, scan enable and chain
set flop_report {}
foreach {name clock} $eco_flop_clocks {
  set inst [dict get $chosen $name]
  lassign [center $inst] fx fy
  set best_leaf ""
  set best_distance 0
  dict for {leaf sinks} $leaf_sinks {
    if {[dict get $leaf_root $leaf] ne $clock} {
      continue
    }
    foreach sink $sinks {
      lassign [center $sink] sx sy
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$best_leaf eq "" || $distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
  }
  if {$best_leaf eq ""} {
    fail "no ungated leaf net of $clock for patch flop $name"
  }
  move_pin [$inst findITerm CLK] [$block findNet $best_leaf]

  # The flop goes ahead of the nearest chain flop on its own leaf, whose SI
  # net was repaired for hold against that leaf's arrival; only with none
  # there does it take the nearest chain flop of its clock.
  set best_flop "NULL"
  set best_chain -1
  set best_same 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength $chain] == 0 || [scan_clock_of [lindex $chain 0]] ne $clock} {
      continue
    }
    foreach flop $chain {
      set same [expr {[[[$flop findITerm CLK] getNet] getName] eq $best_leaf}]
      if {$same < $best_same} {
        continue
      }
      lassign [center $flop] sx sy
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$best_flop eq "NULL" || $same > $best_same || $distance < $best_distance} {
        set best_same $same
        set best_flop $flop
        set best_chain $index
        set best_distance $distance
      }
    }
  }
  if {$best_flop eq "NULL"} {
    fail "no scan chain of $clock for patch flop $name"
  }
  set si_net [[$best_flop findITerm SI] getNet]
  move_pin [$inst findITerm SI] $si_net
  move_pin [$best_flop findITerm SI] [dict get $gate_net $name]
  move_pin [$inst findITerm SE] [[$best_flop findITerm SE] getNet]
  foreach pin {CLK SE SI} {
    list_row $name $pin [[$inst findITerm $pin] getNet]
  }
  lappend flop_report [format "%s on %s: clock leaf %s, chain %d ahead of %s (%.1f um away, %s leaf)" $name \
    [$inst getName] $best_leaf $best_chain [$best_flop getName] [um $best_distance] \
    [expr {$best_same ? "same" : "another"}]]
}
foreach name $gate_names {
  set inst [dict get $chosen $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} {
      continue
    }
    list_row $name $pin [$iterm getNet]
  }
}

# No used spare may keep a tie input
foreach name $gate_names {
  set inst [dict get $chosen $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [string match $spare_pattern [$net getName]]} {
      fail "used spare [$inst getName] ($name) keeps pin [[$iterm getMTerm] getName] on tie net [$net getName]"
    }
  }
}

# Used-spare list
set list_text "# Used spare cells of release 1.3, generated by flow/lib/eco_spares.tcl from release 1.2's final database\n"
append list_text "# and flow/dronero_ore/rev3_patch.tcl (make eco-spares). Do not edit by hand.\n"
append list_text "cluster,spare,master,gate,function,pin,net\n"
foreach row [lsort -index 0 [lsort -index 1 [lsort -index 5 $list_rows]]] {
  append list_text [join $row ,]\n
}
set channel [open $out_dir/eco_spares.csv w]
puts -nonewline $channel $list_text
close $channel

# Report
set counts [dict create]
foreach row $list_rows {
  dict set counts [lindex $row 0] [lindex $row 1] 1
}
set lines {}
lappend lines "eco spares: [llength $gate_names] patch cells on spares, [dict size $touched] nets touched"
foreach name $gate_names {
  set inst [dict get $chosen $name]
  lassign [dict get $anchor $name] ax ay
  lassign [center $inst] sx sy
  lappend lines [format "  %-14s %-6s on %-20s %6.1f um from its anchor (%.1f, %.1f)" $name \
    [dict get $gate_function $name] [$inst getName] [um [expr {abs($sx - $ax) + abs($sy - $ay)}]] [um $ax] [um $ay]]
}
dict for {cluster spares} [lsort -stride 2 $counts] {
  lappend lines "  cluster $cluster: [dict size $spares] used"
}
set lines [concat $lines $flop_report]
set channel [open $report_dir/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set channel [open $report_dir/used.txt w]
puts $channel [join [lsort [lmap name $gate_names {[dict get $chosen $name] getName}]] \n]
close $channel

set channel [open $out_dir/eco_reroute.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# The committed list must be this one
if {[info exists ::env(ECO_LIST)] && $::env(ECO_LIST) ne ""} {
  if {![file exists $::env(ECO_LIST)]} {
    fail "no committed used-spare list $::env(ECO_LIST); run make eco-spares"
  }
  set channel [open $::env(ECO_LIST)]
  set committed [read $channel]
  close $channel
  if {$committed ne $list_text} {
    fail "the committed used-spare list $::env(ECO_LIST) differs from $out_dir/eco_spares.csv; run make eco-spares"
  }
}

write_db $out_dir/eco_placed.odb
