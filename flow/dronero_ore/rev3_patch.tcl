# Revision 3 patch on release 1.2's final database, in spare cells
#
# Each gate is one spare of its function. A source is a pin of the start
# database (reg: a register by its RTL name; inst: any instance) or the
# output of another patch gate. Every patch output goes to a pin that it
# takes over, listed under eco_rewires; the start net on that pin stays on
# its driver and comes into the patch as the old value.
#
# Start nets used inside the control and core logic were found by their
# function over the register states (scripts/eco_logic.py signatures); the
# equivalence check of the sign-off run proves the result.
#   _83705_/Y  write_addr_held & write_data_held & ~cmd_req
#   _83026_/Y  write_addr[9:4] != 0
#   _80947_/Y  read_addr[9:8] != 0
#   _85723_    the OA211 whose output is the packer's disp_ready
#              (A1 | A2) & B & C, with B and C on its critical paths
#   _83208_    the AO21 (A1 & A2) | stall of the backlog's tail register
#   place9336/Y  stall (eg_valid & ~eg_ready), on the tail's bit 0 XNOR
# The hold enters on the inputs with slack, each through one AO22 beside
# its gate: disp_ready becomes (A1 & ~hold_core | A2 & ~hold_core) & B & C
# with both A pins on one net, the AO21 (A1 & A2 | hold_core) | stall
# likewise, and bit 0's XNOR takes ~(stall | hold_core). The other stall
# loads (ev_ready, the egress) keep the port's stall, as the specification
# has it.

# function, drive and pins of each gate
# The core's gates come first, so that they take the spares nearest to the
# packer and the backlog; the control logic has a 2.352 ns period.
# CONTROL write: X = ~cmd_req & both halves held & write_addr == 0x008/4
set eco_gates {
  core_hold     SDFH  1 {D {gate hold_rep2}}
  take_free     AO22  1 {A1 {inst _85723_ A1} A2 {gate core_hold} B1 {inst _85723_ A2} B2 {gate core_hold}}
  hold_far      INV   4 {A {gate core_hold}}
  hold_far2     BUF   4 {A {gate hold_far}}
  tail_keep     AO22  1 {A1 {inst _83208_ A1} A2 {inst _83208_ A2} B1 {gate hold_far2} B2 {gate hold_far2}}
  stall_held_n  NOR2  1 {A {inst place9336 Y} B {gate hold_far2}}
  w_addr_hi     NOR2  1 {A {inst _83026_ Y} B {reg u_ctrl.write_addr[1] QN}}
  w_addr_mid    NAND2 1 {A {reg u_ctrl.write_addr[3] QN} B {reg u_ctrl.write_addr[2] QN}}
  w_addr_low    NAND2 1 {A {reg u_ctrl.write_addr[0] QN} B {inst _83705_ Y}}
  w_addr_rest   NOR2  1 {A {gate w_addr_mid} B {gate w_addr_low}}
  w_control_n   NAND2 1 {A {gate w_addr_hi} B {gate w_addr_rest}}
  bresp_keep_n  NAND2 1 {A {old u_ctrl.axi_bresp[1] D} B {gate w_control_n}}
  bresp_next    INV   1 {A {gate bresp_keep_n}}
  hold_load     NOR2  1 {A {gate w_control_n} B {reg u_ctrl.write_strb[0] QN}}
  hold_keep     INV   1 {A {gate hold_load}}
  hold_mux_n    AO22  1 {A1 {gate hold_load} A2 {reg u_ctrl.write_data[0] QN} B1 {gate hold_keep} B2 {gate ctrl_hold}}
  hold_next     NOR2  1 {A {reg u_sync_ctrl.q QN} B {gate hold_mux_n}}
  ctrl_hold     SDFH  1 {D {gate hold_next}}
  hold          INV   4 {A {gate ctrl_hold}}
  hold_rep1     BUF   4 {A {gate hold}}
  hold_rep2     BUF   4 {A {gate hold_rep1}}
  r_76          NAND2 1 {A {reg u_ctrl.read_addr[7] QN} B {reg u_ctrl.read_addr[6] QN}}
  r_54          NAND2 1 {A {reg u_ctrl.read_addr[5] QN} B {reg u_ctrl.read_addr[4] QN}}
  r_32          NAND2 1 {A {reg u_ctrl.read_addr[3] QN} B {reg u_ctrl.read_addr[2] QN}}
  r_hi          NOR2  1 {A {gate r_76} B {gate r_54}}
  r_lo          NOR2  1 {A {gate r_32} B {inst _80947_ Y}}
  r_pend        NOR2  1 {A {reg u_ctrl.read_pending QN} B {reg u_sync_ctrl.q QN}}
  r_zero_n      NAND2 1 {A {gate r_hi} B {gate r_lo}}
  r_go_n        NAND2 1 {A {reg u_ctrl.read_addr[0] QN} B {gate r_pend}}
  r_sel         NOR2  1 {A {gate r_zero_n} B {gate r_go_n}}
  r_set_n       OAI21 1 {A1 {reg u_ctrl.read_addr[1] QN} A2 {gate hold} B {gate r_sel}}
  rdata_old_n   INV   1 {A {old u_ctrl.axi_rdata[0] D}}
  rdata_next    NAND2 1 {A {gate rdata_old_n} B {gate r_set_n}}
  r_sel_n       INV   1 {A {gate r_sel}}
  rresp_keep_n  OAI21 1 {A1 {gate r_sel_n} A2 {reg u_ctrl.read_addr[1] QN} B {old u_ctrl.axi_rresp[1] D}}
  rresp_next    INV   1 {A {gate rresp_keep_n}}
}

# Places that the wiring decides rather than the neighbours: the core flop
# beside the packer's take, and repeaters spread along the two long nets,
# from the control flop to the core one and from there to the backlog
set eco_anchors {
  core_hold     {near take_free}
  hold_far      {near core_hold}
  hold_far2     {between core_hold tail_keep 0.5}
  stall_held_n  {near tail_keep}
  hold_rep1     {between hold core_hold 0.33}
  hold_rep2     {between hold core_hold 0.67}
}

# clock of each patch flop
set eco_flop_clocks {ctrl_hold clk_ctrl core_hold clk_core}

# pins taken over: pin, then the gate that drives it
set eco_rewires {
  {reg u_ctrl.axi_bresp[1] D}   bresp_next
  {reg u_ctrl.axi_rdata[0] D}   rdata_next
  {reg u_ctrl.axi_rresp[1] D}   rresp_next
  {inst _85723_ A1}             take_free
  {inst _85723_ A2}             take_free
  {inst _83208_ A1}             tail_keep
  {inst _83208_ A2}             tail_keep
  {inst _83231_ A}              stall_held_n
}
