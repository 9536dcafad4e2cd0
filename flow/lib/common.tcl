# Shared set-up for the place-and-route stages

set block $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set out_dir $::env(PNR_DIR)
file mkdir $out_dir

source $::env(TECH_TCL)
source $block_dir/setup.tcl

proc read_views {} {
  global tech_lef cell_lefs macro_lefs libs_ss macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message PPL 70
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $libs_ss $macro_libs] {
    read_liberty $lib
  }
}

# One corner's views in a session of its own: every LEF, then that corner's
# Liberty and the macros'
proc read_corner_views {corner} {
  global platform_dir tech_lef cell_lefs macro_lefs macro_libs
  source $platform_dir/liberty_suppressions.tcl
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [set ::libs_$corner] $macro_libs] {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  global rc_file
  source $rc_file

  # The kit leaves M8 and M9 without resistance, which stops the power-grid
  # checks (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {name} {
  global out_dir
  read_views
  read_db $out_dir/$name.odb
  set_parasitics
}

proc read_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Extraction with the platform's rules, as sign-off extracts. They hold one
# process corner, so every corner's SPEF carries the same RC.
proc extract_to_spef {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

# A net named like an instance loses its RC when a SPEF is read, because the
# reader takes its nodes for that instance's pins. The flow names no net so,
# and a database that does is refused.
proc check_net_names {} {
  set db_block [ord::get_db_block]
  set clashes {}
  foreach net [$db_block getNets] {
    if {[$db_block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    fail "[llength $clashes] nets named like an instance: [lrange $clashes 0 9]"
  }
}

# Hold repair with in-leaf scan-in pins at a margin of their own. A shift
# path between flops of one clock leaf drifts far less than a data path, so
# the other endpoints, shift paths between leaves included, are repaired
# first with those pins set aside, then every endpoint to the smaller margin.
proc in_leaf_si_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set driver [[$si getNet] getFirstOutput]
    for {set depth 0} {$depth < 20 && $driver ne "NULL"} {incr depth} {
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL" || [$source findITerm A] eq "NULL" || [[$source findITerm A] getNet] eq "NULL"} {
        break
      }
      set driver [[[$source findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    if {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [get_pins "[$inst getName]/SI"]
    }
  }
  return $pins
}

# Core-to-control crossings (launched by core_clock, captured by
# ctrl_clock) come first, at a margin of their own: the core clock's trunk
# and the launching flop's output wire read faster on extracted wires than on
# the global-route estimate, while the control clock's short pad chain
# barely moves, so these reads lose hold from global route to sign-off that
# no same-clock path loses. Every other path is cut for that pass and the
# cuts are taken back after it, which leaves the constraints' own hold
# exceptions (the reset inputs) as they were.
proc repair_hold_by_class {margin si_margin crossing_margin args} {
  global core_clock ctrl_clock
  if {$crossing_margin > $margin} {
    set_false_path -hold -from [get_clocks $ctrl_clock]
    set_false_path -hold -to [get_clocks $core_clock]
    puts "hold repair: $core_clock to $ctrl_clock crossings to $crossing_margin ps"
    repair_timing -hold -hold_margin $crossing_margin {*}$args
    unset_path_exceptions -hold -from [get_clocks $ctrl_clock]
    unset_path_exceptions -hold -to [get_clocks $core_clock]
  }
  set si_pins [in_leaf_si_pins]
  puts "hold repair: [llength $si_pins] scan-in pins fed from their own clock leaf"
  if {[llength $si_pins] == 0 || $si_margin >= $margin} {
    repair_timing -hold -hold_margin $margin {*}$args
    return
  }
  set_false_path -hold -to $si_pins
  repair_timing -hold -hold_margin $margin {*}$args
  unset_path_exceptions -hold -to $si_pins
  repair_timing -hold -hold_margin $si_margin {*}$args
}

# A copy of a leaf driver on the same inputs, at location, driving a new
# clock net that is returned. A leaf net that reached out to a macro's clock
# pin was up to 97 um long and broke the clock-pin slew limit, so each macro
# gets a driver of its own at the same tree level.
proc sibling_driver {driver name location} {
  global block
  set master [$driver getMaster]
  set sibling [odb::dbInst_create $block $master $name]
  set output NULL
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } elseif {[$iterm getNet] ne "NULL"} {
      [$sibling findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$sibling findITerm $output] connect $net
  $sibling setLocation {*}[lmap value $location {expr {round($value)}}]
  $sibling setPlacementStatus PLACED
  return $net
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instances of one master, sorted by the index in their names, so that
# instance 2 comes before instance 10 whatever the hierarchy calls them.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Rows are cut around each keep-out box (x0 y0 x1 y1 in um), widened to the
# site grid. cut_rows keeps the macro's own edge, which for most macro widths
# lies off the grid, and the end caps placed there fail check_placement.
proc cut_rows_around {boxes} {
  set block [ord::get_db_block]
  set core_x0 [[$block getCoreArea] xMin]
  set keepouts {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  foreach row [$block getRows] {
    set site [$row getSite]
    set width [$site getWidth]
    set box [$row getBBox]
    set segments [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      set x0 [expr {$core_x0 + (($x0 - $core_x0) / $width) * $width}]
      set x1 [expr {$core_x0 + (($x1 - $core_x0 + $width - 1) / $width) * $width}]
      set kept {}
      foreach segment $segments {
        lassign $segment start end
        if {$x1 <= $start || $x0 >= $end} {
          lappend kept $segment
          continue
        }
        if {$x0 > $start} {
          lappend kept [list $start $x0]
        }
        if {$x1 < $end} {
          lappend kept [list $x1 $end]
        }
      }
      set segments $kept
    }
    if {[llength $segments] == 1 && [lindex $segments 0] eq [list [$box xMin] [$box xMax]]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach segment $segments {
      lassign $segment start end
      set sites [expr {($end - $start) / $width}]
      if {$sites >= 4} {
        odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $width
        incr index
      }
    }
  }
}
