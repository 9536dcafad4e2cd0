# Dronero-ORE timing ECO settings

# margins in ps
set eco_setup_margin 5
set eco_hold_margin 3

# Our clock report holds every clock pin to 60 ps; the ECO moves the driver
# of a pin over this limit at SS to a faster flavour. 2 ps under the report's
# limit, since the report reads the same extraction and the swap's own
# change of the driver's input capacitance moves the upstream slews by a
# fraction of a ps.
set eco_clock_slew_limit 58

# Hold buffer of the ECO: the kit permits it, and RVT gives the most delay.
# An endpoint gets as many as its hold margin needs at the gain below, if its
# setup slack keeps the guard after the cost below for each. On the release
# 1.4 candidate's routed database one buffer ahead of a flop's D pin gained
# 15.3 and 11.9 ps of hold at FF and cost 27.3 ps of setup at SS, routed
# (runs/eco-hold-01.rst); the gain is taken low, so that an endpoint gets
# one buffer too many rather than one too few, and the cost high.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_gain 8
set eco_hold_buffer_cost 30

# A hold fix may not take a path's setup slack below this guard at any
# corner. For a delay cell the extracted wires can cost a few ps more than the
# estimate that the repair sees; a slower flavour of a cell changes no wire.
set eco_hold_setup_guard 10

# Leakage recovery keeps a cell's move to RVT only if the worst setup slack
# through it at SS stays above this margin. 45 ps is the global-route stage
# margin of the release 1.1 run (40 ps) plus the ECO setup margin, so every
# path that the swaps slow keeps what an endpoint needs at global route to
# pass sign-off, and the ECO's own margin on top.
set eco_leakage_margin 45

# The leakage step is left out of release 1.2's build. On a routed database
# of the same tree it moved 7,457 cells to RVT in 34 minutes and took leakage
# at TT from 1.2215 to 1.2138 mW (0.6%; the SRAMs hold 1.160 mW), and the
# power target is met without it (eco-04, trial-01). Set to 1 to run it.
set eco_leakage_step 0
