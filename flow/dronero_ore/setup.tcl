# Dronero-ORE place-and-route settings

# floorplan
set core_utilization 0.53
set core_aspect 1.6

# Outline frozen at RTL freeze from the two targets above (die 143.424 x
# 228.96 um), so that a later netlist change cannot move it
set core_size {139.104 224.64}
set core_margin 2.16
set ingress_width 5.4
set channel_width 25.0
set profile_gap 5.0
set bank_gap 0.54

# Macro corners go on a 0.432 by 2.16 um grid, which is both the placement
# grid (0.054 by 0.27) and the M4/M5 track grid, so pins land on tracks.
set macro_grid {0.432 2.16}

set bank_master fakeram_256x64
set bank_pattern *
set profile_master fakeram7_2048x39
set profile_pattern *

# halo left, bottom, right, top in um; the pin side gets the wide one
set halo_pin_side 2.16
set halo_other 0.54

set mouth_depth 5.4
set packer_max_density 60

# pins
set pin_layers_west {M4}
set pin_layers_east {M4 M6}
set pin_layers_south {M5}
set pin_layers_north {M5}
set clock_corner_width 12.0

# grid
# M8 straps sit one on each rail, so their pitch is the rows'. Stacks rise
# under every second M9 strap of their net.
set m8_width 0.144
set m9_width 1.6
set m9_pitch 5.4
set stack_pitch 10.8
# One column on every M4 supply pin of a macro: the pins are fed at one point
# each, and with 48 of a bank's 55 pins the far end of a pin added up to 3.3
# mV to the column's own 4 mV at 3 mW.
set macro_columns [list $bank_master 55 $profile_master 217]

# placement
set place_density 0.50
set region_density_limit 0.60

# Setup margins are the worst losses to sign-off that the last whole run
# measured (release 1.2's layout, signoff-08) among endpoints within a fifth
# of the period at each stage. The tree and global-route margins are set in
# clock.tcl.
set place_setup_margin 175

# scan
set scan_chains_by_clock {clk_core 15 clk_ctrl 1}
set scan_chains [tcl::mathop::+ {*}[dict values $scan_chains_by_clock]]
set scan_chains_ctrl [dict get $scan_chains_by_clock clk_ctrl]
set scan_stitch 1
set scan_band_rows 10
set sync_first_pattern *sync*.first*
