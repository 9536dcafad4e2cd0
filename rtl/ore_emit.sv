// Formatter lanes, segment packer, checksum and egress.
// A message taken from disp at edge n is in F1 at n, its first beat is cut
// into SP at n+1 while pass 2 runs, CK adds it up at n+2 and EG drives the
// port from n+3, so the beat can leave at n+4. SP, CK and EG move whenever the
// skid entry is empty, and the lanes also wait while the packer still owes
// beats of a longer message.
module ore_emit
  import ore_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         disp_valid,
  input  dispatch_t    disp,
  output logic         disp_ready,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [63:0]  eg_side,
  output logic         stall,
  output logic         space,
  input  logic         egress_hold,
  output logic         hold_core,
  output logic         count_beat,
  output logic         count_message
);

  logic [LANES-1:0]         take;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0][1023:0] lane_message;

  // Formatter lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ore_format u_format (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(take[lane]),
      .disp_ev(disp.ev),
      .disp_seq(disp.seq),
      .disp_ring(disp.ring),
      .disp_fill(disp.fill),
      .disp_mss(disp.mss),
      .disp_dialect(disp.dialect),
      .disp_firm(disp.firm),
      .disp_length(disp.length),
      .busy(lane_busy[lane]),
      .message(lane_message[lane])
    );
  end

  // Packer
  logic         sp_valid;
  logic [511:0] sp_data;
  side_t        sp_side;
  logic         sp_ring_carry;

  ore_packer u_packer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .space(space),
    .egress_hold(egress_hold),
    .hold_core(hold_core),
    .disp_valid(disp_valid),
    .disp_session(disp.ev.session),
    .disp_type(disp.ev.ev_type),
    .disp_ring(disp.ring),
    .disp_fill(disp.fill),
    .disp_length(disp.length),
    .disp_cut(disp.cut),
    .disp_split(disp.split),
    .disp_seg_end(disp.seg_end),
    .disp_ready(disp_ready),
    .take(take),
    .lane_busy(lane_busy),
    .lane_message(lane_message),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_side(sp_side),
    .sp_ring_carry(sp_ring_carry)
  );

  // Checksum
  logic         ck_valid;
  logic [511:0] ck_data;
  side_t        ck_side;

  ore_checksum u_checksum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(space),
    .sp_valid(sp_valid),
    .sp_data(sp_data),
    .sp_side(sp_side),
    .sp_ring_carry(sp_ring_carry),
    .ck_valid(ck_valid),
    .ck_data(ck_data),
    .ck_side(ck_side)
  );

  // Egress
  // Admission needs the stall of the current cycle, so it comes from the port
  // signals and not from a flop.
  assign stall = eg_valid & ~eg_ready;

  ore_egress u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .space(space),
    .ck_valid(ck_valid),
    .ck_data(ck_data),
    .ck_side(ck_side),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_side(eg_side),
    .count_beat(count_beat),
    .count_message(count_message)
  );

endmodule
