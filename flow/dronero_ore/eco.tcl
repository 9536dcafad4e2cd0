# Dronero-ORE timing ECO settings

# setup moves, in the resizer's order
set eco_setup_moves vt_swap,sizeup

# margins in ps
set eco_setup_margin 5
set eco_hold_margin 3

# A hold fix may not take a path's setup slack below this guard at any
# corner. For a delay cell the extracted wires can cost a few ps more than the
# estimate that the repair sees; a slower flavour of a cell changes no wire.
set eco_hold_setup_guard 10

# Endpoints that repair_timing leaves (RSZ-0064) get one delay cell at the
# load pin, at most this many in one run.
set eco_endpoint_fix_limit 200

# The detailed route of the ECO works on gcells this many times as wide as
# global route's (0.57 um), to keep its memory under 18 GB on this die.
set eco_gcell_scale 2

# Each iteration of the ECO's detailed route sweeps the whole die (about
# 3.5 minutes after the first three), so a route that keeps a few violations
# stops after this many and fails the stage.
set eco_route_iterations 12

# repair limits
set eco_max_buffer_percent 1
set eco_max_utilization 75

# Sign-off modes, each with its own constraints
set eco_modes {func constraints/func.sdc shift constraints/shift.sdc}
