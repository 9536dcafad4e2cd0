# Fill and final database

source [file dirname [info script]]/common.tcl

read_stage eco

# Fill
# The filler placer fills each gap with cells of its neighbours' threshold
# voltage, so every flavour of each fill cell is offered: the clock gates are
# RVT and repair may use SLVT beside the LVT majority.
set fill_masters {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fill_masters [regsub {_L$} $cell _$flavour]
  }
}
# An ECO's fill takes a prefix of its own, so that no new filler takes the
# name of one that the start database placed or removed.
set fill_prefix [expr {[info exists ::env(FILL_PREFIX)] ? $::env(FILL_PREFIX) : "FILLER_"}]
filler_placement -prefix $fill_prefix [lsort -unique $fill_masters]
check_placement -verbose

# Supplies
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected after fill"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
