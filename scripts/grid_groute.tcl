# Global route alone on a placed database, to compare the routing resources that two grids leave
#
# GROUTE_DB=... with the flow's BLOCK, BLOCK_DIR, PNR_DIR and TECH_TCL: openroad -threads 4 scripts/grid_groute.tcl

source flow/lib/common.tcl

read_views
read_db $::env(GROUTE_DB)
set_parasitics

# Same layers, adjustment and pin access as the flow's global route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose
