# Dronero-ORE spare cells

set spare_prefix spare_
set spare_pattern ${spare_prefix}*
set spare_list [file join [file dirname [info script]] spares.csv]

# cluster grid, in um
# One column of the grid runs down the middle of the sequencer channel, since
# the channel is the busiest logic and is only 25 um wide.
set spare_pitch 25.0
set spare_row_width 3.24
set spare_search 5.0

# cells of one cluster, in placement order
# Logic is RVT, the netlist's most common flavour, and the flops are the
# SDFH master of every other flop. The kit has no two-input mux, so AO22
# with a spare inverter on the select stands in for it.
set spare_cells {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 2
  INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
}

# NOR2 and OAI21 inputs go to the cluster's TIEHI and all others to its
# TIELO, so each NAND2 and NOR2 rests with its series stack off.
set spare_tied_high {NOR2* OAI21*}

# Clock metal over spares, trials left off in release 1.2's flow (spares-02)
# spare_m2_cut 1: global route gets no M2 capacity over each cluster,
# widened by spare_m2_margin um.
set spare_m2_cut 0
set spare_m2_margin 0.6
# spare_ring {x y}: hard placement blockage x um beside and y um above and
# below each cluster; {0 0} places no blockage.
set spare_ring {0 0}
