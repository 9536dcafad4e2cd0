// Packer miter, original funnel against a mutated copy
module packer_miter
  import ore_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     space,
  input  logic                     egress_hold,
  input  logic                     disp_valid,
  input  logic [10:0]              disp_session,
  input  logic [1:0]               disp_type,
  input  logic [20:0]              disp_ring,
  input  logic [10:0]              disp_fill,
  input  logic [7:0]               disp_length,
  input  logic [7:0]               disp_cut,
  input  logic                     disp_split,
  input  logic                     disp_seg_end,
  input  logic [LANES-1:0]         lane_busy,
  input  logic [LANES-1:0][1023:0] lane_message
);

  logic             gold_ready, mutant_ready;
  logic [LANES-1:0] gold_take, mutant_take;
  logic             gold_valid, mutant_valid;
  logic [511:0]     gold_data, mutant_data;
  side_t            gold_side, mutant_side;
  logic             gold_carry, mutant_carry;
  logic             gold_hold, mutant_hold;

  ore_packer u_gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .space(space),
    .egress_hold(egress_hold),
    .hold_core(gold_hold),
    .disp_valid(disp_valid),
    .disp_session(disp_session),
    .disp_type(disp_type),
    .disp_ring(disp_ring),
    .disp_fill(disp_fill),
    .disp_length(disp_length),
    .disp_cut(disp_cut),
    .disp_split(disp_split),
    .disp_seg_end(disp_seg_end),
    .disp_ready(gold_ready),
    .take(gold_take),
    .lane_busy(lane_busy),
    .lane_message(lane_message),
    .sp_valid(gold_valid),
    .sp_data(gold_data),
    .sp_side(gold_side),
    .sp_ring_carry(gold_carry)
  );

  ore_packer_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .space(space),
    .egress_hold(egress_hold),
    .hold_core(mutant_hold),
    .disp_valid(disp_valid),
    .disp_session(disp_session),
    .disp_type(disp_type),
    .disp_ring(disp_ring),
    .disp_fill(disp_fill),
    .disp_length(disp_length),
    .disp_cut(disp_cut),
    .disp_split(disp_split),
    .disp_seg_end(disp_seg_end),
    .disp_ready(mutant_ready),
    .take(mutant_take),
    .lane_busy(lane_busy),
    .lane_message(lane_message),
    .sp_valid(mutant_valid),
    .sp_data(mutant_data),
    .sp_side(mutant_side),
    .sp_ring_carry(mutant_carry)
  );

  // Power-up reset
  // The clock is free in this model, so a cycle is any step where clk rises.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Environment
  always_comb begin
    if (!started) begin
      assume (rst);
    end

    assume (!scan_en);

    // UP bounds both fields, as cut_bound shows
    if (disp_valid && gold_ready) begin
      assume (disp_length <= 8'd128);
      assume (disp_cut <= disp_length);
    end
  end

  // Auxiliary invariants
  // These are proved along with the outputs and halve the PDR run. While a
  // message is owed, both copies hold the same beat, cut <= length <= 128, the
  // next beat starts at or below the length and no kept lane reaches window
  // byte 136.
  logic [8:0] gold_reach;

  assign gold_reach = {1'b0, u_gold.beat.shift} + {2'b00, u_gold.beat.end_lane};

  always_comb begin
    if (started) begin
      assert (u_mutant.take_lane == u_gold.take_lane);
      assert (u_mutant.pack_lane == u_gold.pack_lane);
      assert (u_mutant.pending == u_gold.pending);
      assert (u_mutant.current == u_gold.current);
    end

    if (started && u_gold.pending) begin
      assert (u_mutant.beat == u_gold.beat);
      assert (u_gold.current.length <= 8'd128);
      assert (u_gold.current.cut <= u_gold.current.length);
      assert (u_gold.beat.after <= u_gold.current.length);
      assert (u_gold.beat.end_lane <= 7'd64);
      assert (u_gold.beat.end_lane == 7'd0 || gold_reach <= 9'd136);
    end
  end

  // Every packer output
  always_comb begin
    if (started) begin
      assert (mutant_hold == gold_hold);
      assert (mutant_ready == gold_ready);
      assert (mutant_take == gold_take);
      assert (mutant_valid == gold_valid);
      assert (mutant_data == gold_data);
      assert (mutant_side == gold_side);
      assert (mutant_carry == gold_carry);
    end
  end

endmodule
