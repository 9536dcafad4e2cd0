# Dronero-ORE timing ECO settings

# margins in ps
set eco_setup_margin 5
set eco_hold_margin 3

# A hold fix may not take a path's setup slack below this guard at any
# corner. For a delay cell the extracted wires can cost a few ps more than the
# estimate that the repair sees; a slower flavour of a cell changes no wire.
set eco_hold_setup_guard 10

# The detailed route of the ECO works on gcells this many times as wide as
# global route's (0.57 um), to keep its memory under 18 GB on this die.
set eco_gcell_scale 2

# Each iteration of the ECO's detailed route sweeps the whole die (about
# 4.5 minutes for the first two, under a minute after), so it stops after
# this many; the rehearsal in runs/eco-03.rst reached 0 markers in its
# sixth. Sign-off's routing and drc checks judge what is left.
set eco_route_iterations 12

# Release 1.1 patch
# The REJECTS counter and its read, added to release 1.0's final database.
# Each patch input taps a pin of a start register (by its RTL name), each
# output takes over the D pin of a read-data or response flop, and the old
# logic at that pin comes in as the matching *_old input.
set eco_patch_top eco_rejects
set eco_clocks [dict create clk_core {u_counters.events[0]}]
set eco_inputs [dict create \
  rst_core {u_sync_core.q QN} \
  message_next {u_seq.update.up_message D} \
  ev_type_low_n {u_seq.mx_ev[11] QN} \
  ev_type_high_n {u_seq.mx_ev[12] QN} \
  rst_ctrl {u_sync_ctrl.q QN} \
  read_pending_n {u_ctrl.read_pending QN} \
  rresp_error_old {u_ctrl.axi_rresp[1] D}]
set eco_outputs [dict create rresp_error_next {u_ctrl.axi_rresp[1] D}]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set eco_inputs "read_addr_n\[$bit\]" [list "u_ctrl.read_addr\[$bit\]" QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set eco_inputs "rdata_old\[$bit\]" [list "u_ctrl.axi_rdata\[$bit\]" D]
  dict set eco_outputs "rdata_next\[$bit\]" [list "u_ctrl.axi_rdata\[$bit\]" D]
}

# The new flops start beside these registers, the counters in the south-west
# control region, and the rest of the patch between them and its taps.
set eco_flop_anchor {u_counters.*}

# Fillers this far (um) from a new cell's target are lifted for the legaliser.
set eco_window 6.0

# The new flops are spread over this many of the nearest clk_core chains.
set eco_scan_chains 3

# Hold at the patch's endpoints, ps. The control-domain reads of a core
# counter need about 80 ps of data delay, as the existing counter reads have.
set eco_patch_hold_margin 15
set eco_hold_cells_max 12

# A pad buffer (the tree's root buffer) adds about this much, ps, at SS.
set eco_pad_delay 20
