# Dronero-ORE clock structure

# clocks, in ps at the slow corner
set core_clock clk_core
set ctrl_clock clk_ctrl
set insertion_target [dict create clk_core 350 clk_ctrl 420]
set skew_target 80
set insertion_tolerance 15
# The tree stage aims at the target less the change that routing brings to
# the mean over the placement estimate. With the own trunk the routed and
# extracted tree was 38 ps faster than the estimate for clk_core and 20 ps
# for clk_ctrl (cts-05).
set insertion_drift [dict create clk_core -38 clk_ctrl -20]
# Taps and leaves are padded to within skew_goal of the latest on the
# placement estimate. A pad adds about pad_delay at SS, so a leaf with less
# room than that is left alone.
set skew_goal 30
set pad_delay 15

# tree cells
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L
# Root pads drive the wire from the clock pin to the first tree cell.
set root_pad_buffer BUFx4_ASAP7_75t_L
# Drivers of clock nets over clock_slew_goal at SS step up this list. At
# 55 ps on the estimate, 13 tree pins routed to between 60.2 and 65.4 ps
# (trial-01); at 50 ps, 12 still routed to up to 67.5 ps, at other pins
# (trial-01's second run), so the estimate alone does not settle them.
set driver_sizes {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_goal 50
# Global route sizes the drivers again on its own wires. On trial-01's second
# run the routed and extracted slew at tree pins over 40 ps lay between -9.6
# and +5.9 ps of the global-route estimate (median -3.0), and every one of
# its 12 pins over 60 ps read 56.7 ps or more there, so 52 ps on that
# estimate leaves the worst seen difference and 2 ps.
set groute_clock_slew_goal 52
set cluster_size 25
# The same run had 82 register clock pins over 60 ps behind BUFx12 leaves
# (worst 114 ps), on leaf nets up to 50 um across.
set cluster_diameter 35

set buffer_distance 60
set gate_group_size 8
set gate_group_diameter 40

# stage clock gates
# Gates are the ICG cells inside ore_icg. Each is split into clones of at
# most gate_cluster_max flops, grouped by location, and every clone drives
# its flops directly. Sign-off holds clock pins to 60 ps of slew at the
# typical corner: with 25 flops on an RVT ICGx5, the first whole run had
# 1,642 gated clock pins over that (worst 124 ps, mean 50 ps on the routed
# wires), so clones now take 12 flops and are the faster LVT ICGx5.
set gate_master ICGx1_ASAP7_75t_R
set gate_pattern *.u_cell
set gate_cluster_max 12
set gate_cluster_diameter 60
set clone_master ICGx5_ASAP7_75t_L

# SRAM clock pins, moved onto the register tree once it is built
set sram_masters [list $bank_master $profile_master]
set sram_clock_pin clk

# trunk
# Clones and plain registers get taps of their own: 28 gate taps of about 43
# clones, whose subtrees the builder makes two levels deep, and 4 register
# taps of about 390 flops, one level deep. The trunk forks eight ways at the
# top and four ways below. A BUFx12f drove 100 um of single wire at 61 to 63
# ps at SS on the placement estimate (cts-03), so a hop is held to 85 um, and
# a fork's branches share 120 um before their first repeater.
set trunk_gate_taps 28
set trunk_register_taps 4
set trunk_fanout {8 4}
set trunk_master BUFx12f_ASAP7_75t_L
set trunk_fork_wire 120.0
set trunk_hop_wire 85.0
set trunk_keepout 1.0

# post-tree repair
# The setup margin is the worst loss from the tree to sign-off that the last
# whole run measured (signoff-08) among endpoints within a fifth of the
# period there. Hold drifted by up to 12 ps from global route to sign-off in
# the second whole run, on paths with no cell to slow down (flop-to-flop scan
# stitches and clk_core to clk_ctrl crossings), so the tree and global route
# both repair to a 15 ps hold margin at every corner.
set setup_margin 140
set hold_margin 15
set hold_buffer_percent 40

# Scan-in pins drifted from the tree to sign-off by -8.8 ps at SS at their
# 1st percentile, and by -9.4 ps from global route (hold-01), against 15 ps
# and more for data pins. A shift path inside one clock leaf has no logic to
# slow and captures no later than it launches, so those pins are repaired to
# 8 ps, and the few that drift further are left to the timing ECO's flavour
# swaps. Shift paths between leaves keep the data margin: at 8 ps, one of
# them ended trial-01's second run at -1.2 ps at FF after the ECO.
set si_hold_margin 8
set groute_si_hold_margin 8

# clk_core to clk_ctrl reads drifted by up to -23.5 ps at FF from global
# route to sign-off on trial-01's second run (u_seq.read_record[22] to
# u_ctrl.last_ring[11]: the core trunk 19.5 ps faster on extracted wires, the
# control pads 5.4 ps, the read's own wire 9.6 ps), and left 2 endpoints at
# -3.1 ps at sign-off after a 15 ps repair. They are repaired to 30 ps at the
# tree and at global route, ahead of every other endpoint.
set crossing_hold_margin 30
set groute_crossing_hold_margin 30

# global-route repair
# The worst loss from global route to sign-off among endpoints within a fifth
# of the period, measured on the last whole run (signoff-08).
set groute_setup_margin 50

# Hold keeps the tree's 15 ps: at 25 ps the repair at global route found
# 8,119 endpoints under the margin (447 at 15 ps) and had not finished its
# first pass after half an hour. The third whole run's routed wires took the
# scan-enable nets of the gate clones from within a 20% slew margin to 327 ps
# against the 320 ps limit (2% over), so that margin widens.
set groute_hold_margin 15
set groute_slew_margin 30
