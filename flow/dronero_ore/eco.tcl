# Dronero-ORE timing ECO settings

# margins in ps
set eco_setup_margin 5
set eco_hold_margin 3

# A hold fix may not take a path's setup slack below this guard at any
# corner. For a delay cell the extracted wires can cost a few ps more than the
# estimate that the repair sees; a slower flavour of a cell changes no wire.
set eco_hold_setup_guard 10
