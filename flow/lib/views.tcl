# Hand-off views, one session for each view and corner

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set views_db $::env(VIEWS_DB)
set stem $out_dir/$block
set check_dir $out_dir/check
file mkdir $check_dir

source $block_dir/views.tcl

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_corner {corner} {
  global platform_dir macro_libs
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [set ::libs_$corner] $macro_libs] {
    read_liberty $lib
  }
}

proc read_netlist {corner} {
  global stem block
  read_lefs
  read_corner $corner
  read_verilog $stem.v
  link_design $block
}

proc missing_from {names reference} {
  set missing {}
  foreach name $names {
    if {$name ni $reference} {
      lappend missing $name
    }
  }
  return $missing
}

proc read_file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SIGNOFF_MODE lets the constraints hold test inputs at their functional
# values, as sign-off reads them.
proc read_constraints_built {sdc} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE 1
  read_sdc $sdc
}

# Arc figures
# An output gives its latest and earliest arrival, an input its setup and
# hold, each for a rising and a falling edge at the port. Setup and hold are
# taken from the worst path into the block and count from the clock at its
# port, so the port's own input delay drops out. The model check works them
# out the same way on the model.
proc port_arrival {port side edge} {
  set path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
  if {[llength $path_end] != 1} {
    fail "no timed $side path ends at $port on a $edge edge"
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

proc input_check {clock port side edge} {
  set path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
  if {[llength $path_end] != 1} {
    fail "no timed $side path starts at $port on a $edge edge"
  }
  set target [get_full_name [$path_end target_clk]]
  if {$target ne $clock} {
    fail "the worst $side path from $port is captured by $target, not $clock"
  }
  set points [get_property $path_end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set margin [sta::time_sta_ui [$path_end margin]]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  if {$side eq "max"} {
    return [expr {$data + $margin - $latency}]
  }
  return [expr {$latency + $margin - $data}]
}

# late rise, late fall, early rise, early fall
proc arc_figures {clock direction port} {
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      if {$direction eq "output"} {
        lappend figures [port_arrival $port $side $edge]
      } else {
        lappend figures [input_check $clock $port $side $edge]
      }
    }
  }
  return $figures
}

proc arc_outputs {} {
  set ports {}
  foreach arc $::views_arcs {
    lassign $arc clock direction port
    if {$direction eq "output"} {
      lappend ports $port
    }
  }
  return $ports
}

# Delay tables of the clock-to-output arcs in a model, as a dict from line
# number to port, clock, clock edge and output edge. The early model takes
# everything else from the late one, so any other arc on an output stops it.
proc clock_output_tables {lines} {
  set tables {}
  set number 0
  lassign {} pin direction clock type table
  foreach line $lines {
    regexp {^\s*(\w+)\(\S*\) \{} $line -> table
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> value]} {
      set clock $value
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> value]} {
      set type $value
    } elseif {[regexp {^\s*values\(} $line] && $direction eq "output"} {
      if {$type ni {rising_edge falling_edge}} {
        fail "$pin has a [expr {$type eq "" ? "combinational" : $type}] arc, which the early model cannot take"
      }
      if {$table in {cell_rise cell_fall}} {
        if {![regexp {^\s*values\("[^"]*"\);\s*$} $line]} {
          fail "line [expr {$number + 1}] holds more than one row of a delay table"
        }
        dict set tables $number [list $pin $clock [expr {$type eq "rising_edge" ? "rise" : "fall"}] \
          [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      }
    }
    incr number
  }
  return $tables
}

set obstructed_layers [concat $signal_layers [lrange $power_layers 0 end-1]]

switch $view {
  lef {
    read_lefs
    read_db $views_db
    write_abstract_lef -bloat_occupied_layers $check_dir/abstract.lef

    # The writer also covers the implants and the supply layers. The routing
    # layers and the grid's lower strap layer stay obstructed, and the top
    # strap layer carries the supply pins unburied.
    set lines {}
    set keep 1
    set in_obs 0
    foreach line [split [string trimright [read_file_text $check_dir/abstract.lef] \n] \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set keep 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $obstructed_layers}]
      }
      if {!$in_obs || $keep} {
        lappend lines $line
      }
    }
    set channel [open $stem.lef w]
    puts $channel [join $lines \n]
    close $channel

    # Expected figures for the check session
    set db_block [ord::get_db_block]
    set pins {}
    foreach term [$db_block getBTerms] {
      set shapes {}
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [concat [[$box getTechLayer] getName] [box_um $box]]
        }
      }
      lappend pins [list [$term getName] [$term getSigType] [lsort $shapes]]
    }
    set channel [open $check_dir/lef_expected.tcl w]
    puts $channel "set expected_die [list [box_um [$db_block getDieArea]]]"
    puts $channel "set expected_pins [list $pins]"
    close $channel
  }

  lef_check {
    source $check_dir/lef_expected.tcl
    read_lef $tech_lef
    read_lef $stem.lef
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
      fail "$stem.lef has no macro $block"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "$block is of class [$master getType], not BLOCK"
    }
    lassign $expected_die x0 y0 x1 y1
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    if {abs($width - ($x1 - $x0)) > 1e-3 || abs($height - ($y1 - $y0)) > 1e-3} {
      fail "$block is $width by $height um, the die [expr {$x1 - $x0}] by [expr {$y1 - $y0}]"
    }

    # pins against the database
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [concat [[$box getTechLayer] getName] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $microns}}]]
        }
      }
      dict set lef_pins [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
    }
    set supply_layer [lindex $power_layers end]
    set signals 0
    set supplies {}
    foreach pin $expected_pins {
      lassign $pin name type shapes
      if {![dict exists $lef_pins $name]} {
        fail "pin $name is missing"
      }
      lassign [dict get $lef_pins $name] lef_type lef_shapes
      dict unset lef_pins $name
      if {$lef_type ne $type} {
        fail "pin $name is $lef_type, in the database $type"
      }
      if {[llength $lef_shapes] != [llength $shapes]} {
        fail "pin $name has [llength $lef_shapes] shapes, in the database [llength $shapes]"
      }
      foreach lef_shape $lef_shapes shape $shapes {
        if {[lindex $lef_shape 0] ne [lindex $shape 0]} {
          fail "pin $name is on [lindex $lef_shape 0], in the database on [lindex $shape 0]"
        }
        foreach lef_value [lrange $lef_shape 1 end] value [lrange $shape 1 end] {
          if {abs($lef_value - $value) > 1e-3} {
            fail "pin $name is at [lrange $lef_shape 1 end], in the database at [lrange $shape 1 end]"
          }
        }
      }
      if {$type in {POWER GROUND}} {
        foreach shape $lef_shapes {
          if {[lindex $shape 0] ne $supply_layer} {
            fail "supply pin $name has a shape on [lindex $shape 0]"
          }
        }
        lappend supplies $name
        continue
      }
      if {[llength $lef_shapes] == 0} {
        fail "pin $name has no shape"
      }
      foreach shape $lef_shapes {
        lassign $shape layer px0 py0 px1 py1
        if {$layer ni $signal_layers} {
          fail "pin $name is on $layer, not a routing layer"
        }
        if {abs($px0 - $x0) > 1e-3 && abs($px1 - $x1) > 1e-3 && abs($py0 - $y0) > 1e-3 && abs($py1 - $y1) > 1e-3} {
          fail "pin $name at [lrange $shape 1 end] touches no edge of the die"
        }
      }
      incr signals
    }
    if {[dict size $lef_pins] > 0} {
      fail "pins not in the database: [lrange [dict keys $lef_pins] 0 9]"
    }
    if {[llength $supplies] == 0} {
      fail "no supply pin"
    }

    # Every routing layer and the lower strap layer are obstructed over the
    # whole die, and no other layer.
    set obstructed {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $obstructed_layers} {
        fail "obstruction on $layer"
      }
      set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $microns}}]
      set whole 1
      foreach value $shape die_value $expected_die {
        if {abs($value - $die_value) > 1e-3} {
          set whole 0
        }
      }
      if {$whole} {
        lappend obstructed $layer
      }
    }
    set open [missing_from $obstructed_layers $obstructed]
    if {[llength $open] > 0} {
      fail "no obstruction over the die on $open"
    }
    puts "lef: $block $width x $height um, $signals signal pins and supplies [lsort $supplies] as in the database,\
      supplies on $supply_layer, obstructions on [lsort -unique $obstructed]"
  }

  netlist {
    read_lefs
    read_db $views_db

    # Fill, decap and taps carry only supply pins.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins == 0} {
          lappend physical_only [$master getName]
        }
      }
    }
    check_net_names
    write_verilog -remove_cells $physical_only $stem.v
  }

  corner {
    set corner $::env(CORNER)
    read_lefs
    read_corner $corner
    read_db $views_db
    check_net_names
    extract_to_spef $stem\_$corner.spef
    read_spef $stem\_$corner.spef

    read_constraints_built $block_dir/views.sdc

    # No driving cell or output load left, as the constraints read
    write_sdc -no_timestamp $check_dir/views_$corner.sdc
    set text [read_file_text $check_dir/views_$corner.sdc]
    set driven [regexp -all -line {^set_driving_cell .*$} $text]
    set loaded [regexp -all -line {^set_load .*$} $text]
    if {$driven > 0 || $loaded > 0} {
      fail "$driven inputs keep a driving cell and $loaded outputs a load"
    }

    write_timing_model -library_name ${block}_$corner -cell_name $block $stem\_$corner.lib

    # The model leaves out the derates, so the early model and the flat
    # figures do too.
    unset_timing_derate

    # Early model
    # write_timing_model keeps only the latest arrival of each clock-to-output
    # arc. The early model is the same file with each of those delay tables
    # moved by the earliest arrival less the latest, for each output edge, as
    # the clocked paths reach the unloaded port here. A top reads it as its
    # min library, so hold sees the block's outputs change as early as they do.
    sta::find_timing
    set latest {}
    set earliest {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]

            # The tag names the launching clock and its edge.
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
              continue
            }
            set clock_object [sta::find_clock $clock]
            if {$clock_object eq "NULL"} {
              continue
            }
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [sta::time_sta_ui [expr {[$path arrival] - [$clock_object time $clock_edge]}]]
            set key [list $name $clock $clock_edge $edge]
            if {$side eq "max"} {
              if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
                dict set latest $key $arrival
              }
            } elseif {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} {
              dict set earliest $key $arrival
            }
          }
          $paths finish
        }
      }
    }

    set lines [split [string trimright [read_file_text $stem\_$corner.lib] \n] \n]
    if {![regsub {^library \((\S+)\)} [lindex $lines 0] "library (\\1_min)" first]} {
      fail "$stem\_$corner.lib does not begin with a library group"
    }
    lset lines 0 $first
    set moves {}
    dict for {number table} [clock_output_tables $lines] {
      if {![dict exists $latest $table] || ![dict exists $earliest $table]} {
        fail "no clocked arrival at [lindex $table 0] for the arc from [lrange $table 1 2], [lindex $table 3] edge"
      }
      set move [expr {[dict get $earliest $table] - [dict get $latest $table]}]
      lappend moves $move
      regexp {^(\s*values\(")([^"]*)(".*)$} [lindex $lines $number] -> head values tail
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $move}]}]
      lset lines $number $head[join $values ,]$tail
    }
    if {[llength $moves] == 0} {
      fail "$stem\_$corner.lib has no clock-to-output arc"
    }
    set channel [open $stem\_$corner\_min.lib w]
    puts $channel [join $lines \n]
    close $channel
    puts [format "early model %s: %d delay tables moved by %.1f to %.1f ps" $corner [llength $moves] \
      [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]

    # Flat figures of the arcs
    set_load $views_output_load [get_ports [arc_outputs]]
    set channel [open $check_dir/arc_$corner.tcl w]
    foreach clock [all_clocks] {
      puts $channel [list set period([get_full_name $clock]) [get_property $clock period]]
    }
    file delete $check_dir/arc_$corner.rpt
    foreach arc $views_arcs {
      lassign $arc clock direction port
      set figures [arc_figures $clock $direction $port]
      puts $channel [list set flat($arc) $figures]
      puts [format "flat %s: %s %s %s %.1f %.1f %.1f %.1f ps" $corner $clock $direction $port {*}$figures]
      if {$direction eq "output"} {
        report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded \
          -fields {slew cap} -digits 1 >> $check_dir/arc_$corner.rpt
      } else {
        report_checks -from [get_ports $port] -path_delay min_max -format full_clock_expanded \
          -fields {slew cap} -digits 1 >> $check_dir/arc_$corner.rpt
      }
    }
    close $channel
  }

  spef_check {
    set corner $::env(CORNER)
    set spef $stem\_$corner.spef
    read_netlist $corner

    # Every net of the file must be a net of the netlist, and every driven
    # net of the netlist must come back annotated.
    set names {}
    set missing {}
    set count 0
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
      } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
        incr count
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        if {[get_nets -quiet [string map {\\ {}} $net]] eq ""} {
          lappend missing $net
        }
      }
    }
    close $channel
    if {[llength $missing] > 0} {
      fail "[llength $missing] of $count nets in $spef are not in the netlist: [lrange $missing 0 4]"
    }

    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report \
        -> unannotated drivers partial]} {
      fail "cannot read the annotation report"
    }

    # A driver with nothing to drive (an unread input, a clock tree's dummy
    # load) has no wire, so it has no place in the SPEF either.
    set unloaded 0
    set lost {}
    foreach name [split [string trim $drivers] \n] {
      set name [string map {\\ {}} [string trim $name]]
      if {[get_ports -quiet $name] ne ""} {
        set nets [get_nets -quiet $name]
      } else {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      set nets [lsearch -all -inline -not -exact $nets NULL]
      set loads 0
      foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend lost $name
      }
    }
    if {[llength $lost] > 0 || $partial > 0} {
      fail "[llength $lost] loaded drivers unannotated ([lrange $lost 0 4]) and $partial partially annotated after reading $spef"
    }
    puts "spef $corner: $count nets, every one in the netlist, every loaded driver annotated\
      ($unloaded drivers without a load have no parasitics)"
  }

  model_check {
    set corner $::env(CORNER)
    source $check_dir/arc_$corner.tcl
    read_lef $tech_lef
    read_lef $stem.lef
    set late_model $stem\_$corner.lib
    set early_model $stem\_$corner\_min.lib

    # The early model differs from the late one in its library name and the
    # delay tables of clock-to-output arcs, and nowhere else.
    set late_lines [split [read_file_text $late_model] \n]
    set early_lines [split [read_file_text $early_model] \n]
    if {[llength $late_lines] != [llength $early_lines]} {
      fail "$early_model has [llength $early_lines] lines, $late_model [llength $late_lines]"
    }
    regsub {^library \((\S+)\)} [lindex $late_lines 0] "library (\\1_min)" early_first
    if {[lindex $early_lines 0] ne $early_first} {
      fail "$early_model begins with '[lindex $early_lines 0]', not '$early_first'"
    }
    set tables [clock_output_tables $late_lines]
    set changed 0
    for {set number 1} {$number < [llength $late_lines]} {incr number} {
      if {[lindex $late_lines $number] eq [lindex $early_lines $number]} {
        continue
      }
      if {![dict exists $tables $number]} {
        fail "$late_model and $early_model differ on line [expr {$number + 1}], outside a clock-to-output delay table"
      }
      incr changed
    }
    puts "model $corner: $early_model is $late_model with $changed of [dict size $tables] clock-to-output delay tables moved"

    # A top reads the late model for setup and the early one for hold.
    read_liberty -max $late_model
    read_liberty -min $early_model
    foreach model [list $late_model $early_model] library [list ${block}_$corner ${block}_$corner\_min] {
      if {[llength [get_lib_cells -quiet $library/$block]] != 1} {
        fail "$model has no cell $library/$block"
      }
    }

    # Liberty pins against the abstract
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${block}_$corner/$block/*] {
      lappend lib_pins [get_property $pin name]
    }
    set lef_pins {}
    foreach mterm [[[ord::get_db] findMaster $block] getMTerms] {
      lappend lef_pins [$mterm getName]
    }
    set missing [missing_from $lef_pins $lib_pins]
    set extra {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins && [lsearch -glob $lef_pins "$pin\\\[*"] < 0} {
        lappend extra $pin
      }
    }
    if {[llength $missing] > 0 || [llength $extra] > 0} {
      fail "pins differ from the abstract: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    }

    # The model inside a wrapper that brings out the clocks and each arc's bus
    set buses {}
    foreach arc $views_arcs {
      lassign $arc clock direction port
      regexp {^([^\[]+)} $port -> bus
      dict set buses $clock input
      dict set buses $bus $direction
    }
    set wrapper $check_dir/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module views_top ([join [dict keys $buses] {, }]);"
    set connections {}
    dict for {bus direction} $buses {
      set width [llength [lsearch -all -glob $lef_pins "$bus\\\[*"]]
      if {$width > 0} {
        puts $channel "  $direction \[[expr {$width - 1}]:0\] $bus;"
      } else {
        puts $channel "  $direction $bus;"
      }
      lappend connections ".$bus\($bus\)"
    }
    puts $channel "  $block block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_top

    # The model carries the tree's insertion delay as clock tree path arcs, which only a propagated clock adds.
    foreach {clock clock_period} [array get period] {
      create_clock -name $clock -period $clock_period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    foreach arc $views_arcs {
      lassign $arc clock direction port
      if {$direction eq "output"} {
        set_load $views_output_load [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
      } else {
        set_input_delay 0 -clock $clock [get_ports $port]
      }
    }

    # Every figure of every arc is held, the early ones on the early model.
    set names(output) {"latest arrival" "earliest arrival"}
    set names(input) {setup hold}
    set failed 0
    set worst {late 0.0 early 0.0}
    set count 0
    foreach arc $views_arcs {
      lassign $arc clock direction port
      set figures [arc_figures $clock $direction $port]
      if {[llength $figures] != 4 || [llength $flat($arc)] != 4} {
        fail "$clock to $port has [llength $figures] figures on the models and [llength $flat($arc)] in flat timing"
      }
      set index 0
      foreach model $figures figure $flat($arc) {
        set side [lindex {late early} [expr {$index / 2}]]
        set name "[lindex $names($direction) [expr {$index / 2}]], [lindex {rise fall} [expr {$index % 2}]]"
        set difference [expr {$model - $figure}]
        puts [format "model %s: %s to %s %s %.1f ps, flat %.1f ps, difference %+.1f ps" \
          $corner $clock $port $name $model $figure $difference]
        if {abs($difference) > abs([dict get $worst $side])} {
          dict set worst $side $difference
        }
        if {abs($difference) > $views_tolerance} {
          puts "ERROR: the $corner model's $clock to $port $name is [format %+.1f $difference] ps off flat timing"
          set failed 1
        }
        incr index
        incr count
      }
    }
    if {$failed} {
      exit 1
    }
    puts [format "model %s: %d figures of %d arcs within %.1f ps, worst late %+.1f ps, worst early %+.1f ps" \
      $corner $count [llength $views_arcs] $views_tolerance [dict get $worst late] [dict get $worst early]]
  }

  sdc {
    set mode $::env(SDC_MODE)
    read_netlist ss
    read_spef $stem\_ss.spef
    read_constraints_built constraints/$mode.sdc
    write_sdc -no_timestamp $stem\_$mode.sdc
  }

  # The view is read onto the netlist alone and written again. Any object that
  # did not match drops out of the second file, so the two must be the same.
  sdc_check {
    set mode $::env(SDC_MODE)
    read_netlist ss
    read_sdc $stem\_$mode.sdc
    write_sdc -no_timestamp $check_dir/sdc_$mode.sdc
    if {[read_file_text $check_dir/sdc_$mode.sdc] ne [read_file_text $stem\_$mode.sdc]} {
      fail "$stem\_$mode.sdc differs once read back onto the netlist, see $check_dir/sdc_$mode.sdc"
    }
    set lines [llength [split [string trim [read_file_text $stem\_$mode.sdc]] \n]]
    puts "sdc $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs,\
      [llength [all_outputs]] outputs, $lines lines, the same once read back"
  }

  default {
    fail "unknown view $view"
  }
}
