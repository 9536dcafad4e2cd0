# Copies of a placed database that the scan and timing checks must refuse
#
#   CASE=chain CASE_DB=build/pnr/place.odb CASE_OUT=dir openroad -exit tests/cases/spare_scan.tcl
#
# chain: spare flop spare_00_sdfh_0 is spliced into scan chain 0 after its
# first flop, for the floorplan check and the scan shift trace.
# unclocked: the first flop of chain 1 takes its clock from cluster 0's TIELO
# net, for the placed-timing report, which may pass only spare clock pins.

source flow/lib/common.tcl
source scripts/scan_chains.tcl

set case $::env(CASE)
set out $::env(CASE_OUT)
file mkdir $out
read_db $::env(CASE_DB)
set block [ord::get_db_block]

switch $case {
  chain {
    set flops [dict get [trace_scan_chain 0] flops]
    lassign $flops first second
    set spare [$block findInst spare_00_sdfh_0]
    set input [$spare findITerm SI]
    $input disconnect
    $input connect [[$first findITerm QN] getNet]
    set output [odb::dbNet_create $block case_spare_chain]
    [$spare findITerm QN] connect $output
    set next [$second findITerm SI]
    $next disconnect
    $next connect $output
    puts "case: [$spare getName] between [$first getName] and [$second getName]"
  }
  unclocked {
    set flop [lindex [dict get [trace_scan_chain 1] flops] 0]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet spare_00_low]
    puts "case: [$flop getName] clocked from spare_00_low"
  }
  default {
    fail "CASE is chain or unclocked, not $case"
  }
}
write_db $out/$case.odb
