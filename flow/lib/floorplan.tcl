# Floorplan stage: outline, scan twins, block floorplan, taps

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $block
set_parasitics
apply_dont_use

# Core size from synthesis area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A block with a frozen outline sets core_size; otherwise the core follows
# the synthesized area.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] [lindex $macro_grid 0]]
  set core_height [snap_up [expr {$core_width * $core_aspect}] [lindex $macro_grid 1]]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

odb::dbDoubleProperty_create [ord::get_db_block] synthesis_cell_area $cell_area

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

# Scan twins
# scan_replace does not map onto this kit, so each DFFHQN is rebuilt as the
# SDFH of the same drive under the same name. Until the chains are stitched
# SI takes the flop's own QN, since a tie cell for every flop added 12,700
# cells.
set scan_enable [[ord::get_db_block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(.*)$} $master_name -> drive suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    fail "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [ord::get_db_block] $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] ${name}_qn]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [$output getNet]
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan twins"
repair_tie_fanout -separation 2.0 $tie_lo/$tie_lo_pin
repair_tie_fanout -separation 2.0 $tie_hi/$tie_hi_pin

# Block floorplan
source $block_dir/floorplan.tcl

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $out_dir/floorplan.odb
write_verilog $out_dir/floorplan.v
