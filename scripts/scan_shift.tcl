# Netlist and chain table of a flow database for the shift simulation

source [file join [file dirname [info script]] scan_chains.tcl]

read_db $::env(SHIFT_DB)
set out $::env(SHIFT_DIR)
write_verilog $out/netlist.v

set block [ord::get_db_block]
set spares [dict create]
foreach inst [spare_flops] {
  dict set spares $inst 1
}
set used [dict create]
set broken 0
foreach name [used_spare_flops] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "trace: used spare flop $name is not in the database"
    incr broken
  } else {
    dict set used $inst $name
  }
}
set used_chained [dict create]
set table [open $out/chains.txt w]
set chained_spares 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set chain [trace_scan_chain $index]
  set flops [dict get $chain flops]
  puts $table "$index [llength $flops] [dict get $chain inversions]"
  if {[dict get $chain source] ne "scan_in\[$index\]"} {
    puts "trace: chain $index runs from [dict get $chain source]"
    incr broken
  }
  foreach inst $flops {
    if {[dict exists $spares $inst]} {
      puts "trace: chain $index holds spare flop [$inst getName]"
      incr chained_spares
      incr broken
    }
    if {[dict exists $used $inst]} {
      puts "trace: chain $index holds used spare flop [$inst getName]"
      dict set used_chained $inst $index
    }
  }
}
close $table
dict for {inst name} $used {
  if {![dict exists $used_chained $inst]} {
    puts "trace: used spare flop $name is on no chain"
    incr broken
  }
}
puts "trace: [dict size $spares] spare flops, $chained_spares of them on a chain"
puts "trace: $index chains, $broken broken"
