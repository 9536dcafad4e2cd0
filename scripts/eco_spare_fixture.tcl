# Copies of a final database with one spare flop put to use, for the spare and scan checks
#
#   FIXTURE_DB=final.odb FIXTURE_OUT=dir [FIXTURE_SPARE=spare_07_sdfh_0] openroad -exit scripts/eco_spare_fixture.tcl
#
# used.odb: the spare flop is clocked from the nearest ungated clk_core leaf,
# its SE goes on that leaf's scan enable net, and it is spliced by SI into
# the nearest clk_core chain. Its D comes from a spare inverter of its own
# cluster. eco_spares.csv lists both spares as they are wired.
# off_chain.odb: the same with the flop's SI and QN left as they were.
# se_tied.odb: the same as used.odb with the flop's SE back on its tie net.

source scripts/scan_chains.tcl

set out $::env(FIXTURE_OUT)
set flop_name [expr {[info exists ::env(FIXTURE_SPARE)] ? $::env(FIXTURE_SPARE) : "spare_07_sdfh_0"}]
file mkdir $out
read_db $::env(FIXTURE_DB)
set block [ord::get_db_block]

# The floorplan check reads the regions beside its database
set regions [file join [file dirname $::env(FIXTURE_DB)] regions.tcl]
if {[file exists $regions]} {
  file copy -force $regions $out/regions.tcl
}

set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  puts "FAIL: no spare $flop_name"
  exit 1
}
regexp "^${spare_prefix}(\[0-9\]+)_" $flop_name -> cluster
set inverter [$block findInst ${spare_prefix}${cluster}_inv_0]
set tie_net [$block findNet ${spare_prefix}${cluster}_low]

# Nearest chain neighbours
# The later flop of the pair must sit on a leaf driven by a tree buffer,
# not by a clock gate.
lassign [$flop getLocation] flop_x flop_y
set best {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set flops [dict get [trace_scan_chain $index] flops]
  if {[llength $flops] == 0 || [scan_clock_of [lindex $flops 0]] ne "clk_core"} {
    continue
  }
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set next [lindex $flops $position]
    set leaf [[$next findITerm CLK] getNet]
    set gated 1
    foreach term [$leaf getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|CKBUF|HB)} [[[$term getInst] getMaster] getName]]} {
        set gated 0
      }
    }
    if {$gated} {
      continue
    }
    lassign [$next getLocation] x y
    lappend best [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $index $position \
      [lindex $flops [expr {$position - 1}]] $next]
  }
}
if {[llength $best] == 0} {
  puts "FAIL: no clk_core chain flop on an ungated leaf"
  exit 1
}
lassign [lindex [lsort -integer -index 0 $best] 0] distance chain position previous next
puts [format "fixture: %s between %s and %s, chain %d position %d, %.1f um away" \
  $flop_name [$previous getName] [$next getName] $chain $position [expr {$distance / 1000.0}]]

# Used wiring
set leaf [[$next findITerm CLK] getNet]
set enable [[$next findITerm SE] getNet]
set chain_in [[$next findITerm SI] getNet]
set data_in [[$next findITerm D] getNet]
set data [odb::dbNet_create $block fixture_spare_d]
set chain_out [odb::dbNet_create $block fixture_spare_qn]

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

rewire $inverter A $data_in
rewire $inverter Y $data
rewire $flop CLK $leaf
rewire $flop D $data
rewire $flop SE $enable
rewire $flop SI $chain_in
rewire $flop QN $chain_out
rewire $next SI $chain_out
write_db $out/used.odb

# Used-spare list
set channel [open $out/eco_spares.csv w]
puts $channel "# Spares used in $out/used.odb, written by scripts/eco_spare_fixture.tcl"
puts $channel "cluster,spare,master,gate,function,pin,net"
foreach {inst gate function pins} [list $inverter fixture_d_n INV {A Y} $flop fixture_flop SDFH {CLK D SE SI QN}] {
  foreach pin $pins {
    puts $channel [join [list $cluster [$inst getName] [[$inst getMaster] getName] $gate $function $pin \
      [[[$inst findITerm $pin] getNet] getName]] ,]
  }
}
close $channel

# Bad copies
rewire $next SI $chain_in
rewire $flop SI $tie_net
rewire $flop QN NULL
write_db $out/off_chain.odb

rewire $flop SI $chain_in
rewire $flop QN $chain_out
rewire $next SI $chain_out
rewire $flop SE $tie_net
write_db $out/se_tied.odb
puts "fixture: used.odb, off_chain.odb, se_tied.odb and eco_spares.csv in $out"
