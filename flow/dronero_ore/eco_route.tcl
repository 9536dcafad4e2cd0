# Dronero-ORE ECO route settings

# The detailed route of the ECO works on gcells this many times as wide as
# global route's (0.57 um), to keep its memory under 18 GB on this die.
set eco_gcell_scale 2

# Each iteration of the ECO's detailed route sweeps the whole die, so a route
# that keeps a few violations stops after this many. The step reports the
# router's markers left and does not judge them; sign-off's routing and drc
# checks judge the route.
set eco_route_iterations 12
