# Text dump of one database for comparing two builds: the DEF (components,
# nets, routed wires) and every net's global-route guides, written to
# DUMP_OUT.def and DUMP_OUT.guides. Reads DUMP_DB.

foreach name {DUMP_DB DUMP_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(DUMP_DB)]} {
  puts "ERROR: $::env(DUMP_DB) not found"
  exit 1
}
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
write_def $::env(DUMP_OUT).def
set channel [open $::env(DUMP_OUT).guides w]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr guides
  }
}
close $channel
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $guides guides"
