# ECO's final database and DEF: the routed database as it is, since no cell
# was added and the start's fill stays

source [file dirname [info script]]/common.tcl

read_db $out_dir/route.odb
write_db $out_dir/final.odb
write_def $out_dir/final.def
