// Segment packer, SP stage.
// The lanes take messages in turn and the packer cuts their beats in the same
// order, one beat per cycle while the egress has space. A lane takes a message
// only on an edge that leaves no earlier beats owed, so at most one message is
// in the lanes and the packer starts on it at once. The beat register holds the
// next beat's descriptor, loaded from disp at the take and stepped at each cut,
// so the funnel selects and the byte mask come straight from flops.
// The egress hold from the control registers is sampled by a clk_core flop
// here, and that flop alone holds back the take, so no message starts while
// it is set and a message already taken is packed to its end.
module ore_packer
  import ore_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      space,
  input  logic                      egress_hold,
  output logic                      hold_core,
  input  logic                      disp_valid,
  input  logic [10:0]               disp_session,
  input  logic [1:0]                disp_type,
  input  logic [20:0]               disp_ring,
  input  logic [10:0]               disp_fill,
  input  logic [7:0]                disp_length,
  input  logic [7:0]                disp_cut,
  input  logic                      disp_split,
  input  logic                      disp_seg_end,
  output logic                      disp_ready,
  output logic [LANES-1:0]          take,
  input  logic [LANES-1:0]          lane_busy,
  input  logic [LANES-1:0][1023:0]  lane_message,
  output logic                      sp_valid,
  output logic [511:0]              sp_data,
  output side_t                     sp_side,
  output logic                      sp_ring_carry
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef struct packed {
    logic [7:0] shift;
    logic [2:0] first_lane;
    logic [6:0] count;
    logic [6:0] end_lane;
    logic [6:0] start;
    logic [7:0] after;
    logic       seg_start;
    logic       seg_end;
    logic       msg_start;
    logic       msg_end;
  } beat_t;

  typedef struct packed {
    logic [10:0] session;
    logic [1:0]  msg_type;
    logic [20:0] ring;
    logic [7:0]  length;
    logic [7:0]  cut;
    logic        split;
    logic        seg_end;
  } message_t;

  // First beat of a message
  function automatic beat_t first_beat(
    input logic [10:0] fill,
    input logic [7:0]  cut,
    input logic        split,
    input logic        seg_end
  );
    logic [6:0] room;
    logic       fits;
    beat_t      b;

    room = 7'd64 - {4'd0, fill[2:0]};
    fits = cut <= {1'b0, room};

    b.shift = 8'd8 - {5'd0, fill[2:0]};
    b.first_lane = fill[2:0];
    b.count = fits ? cut[6:0] : room;
    b.end_lane = fits ? {4'd0, fill[2:0]} + cut[6:0] : 7'd64;
    b.start = 7'd0;
    b.after = fits ? cut : {1'b0, room};
    b.seg_start = (fill == 11'd0);
    b.seg_end = fits & seg_end;
    b.msg_start = 1'b1;
    b.msg_end = fits & ~split;
    return b;
  endfunction

  // Beat starting at message byte after, at lane 0
  function automatic beat_t next_beat(
    input logic [7:0] after,
    input logic [7:0] cut,
    input logic [7:0] length,
    input logic       split,
    input logic       seg_end
  );
    logic       first_part;
    logic [7:0] to_cut;
    logic [7:0] to_end;
    logic [7:0] remaining;
    logic       fits;
    beat_t      n;

    first_part = after < cut;
    to_cut = cut - after;
    to_end = length - after;
    remaining = first_part ? to_cut : to_end;
    fits = remaining <= 8'd64;

    n.shift = after + 8'd8;
    n.first_lane = 3'd0;
    n.count = fits ? remaining[6:0] : 7'd64;
    n.end_lane = n.count;
    n.start = after[6:0];
    n.after = fits ? (first_part ? cut : length) : after + 8'd64;
    n.seg_start = (after == cut);
    n.seg_end = fits & first_part & seg_end;
    n.msg_start = 1'b0;
    n.msg_end = fits & (~first_part | ~split);
    return n;
  endfunction

  // Control state
  logic [LANE_BITS-1:0] take_lane;
  logic [LANE_BITS-1:0] pack_lane;
  logic                 pending;
  logic                 cut;
  logic                 taken;
  message_t             current;
  beat_t                beat;

  assign cut = space & pending & ~rst;

  // Egress hold, from the clk_ctrl domain. The clocks are related, so this is an
  // ordinary path of one core period into a D pin, as for the counters read
  // the other way. It needs no reset: a control reset clears the bit itself.
  always_ff @(posedge clk) begin
    hold_core <= egress_hold;
  end

  // Take only when the lanes will be empty after this edge, and not while held
  assign disp_ready = ~rst & space & (~pending | beat.msg_end) & ~lane_busy[take_lane] & ~hold_core;
  assign taken = disp_valid & disp_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign take[lane] = taken & (take_lane == LANE_BITS'(lane));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_lane <= '0;
      pack_lane <= '0;
      pending <= 1'b0;
      sp_valid <= 1'b0;
    end else begin
      if (taken) begin
        take_lane <= (take_lane == LANE_BITS'(LANES - 1)) ? '0 : take_lane + 1'b1;
        pack_lane <= take_lane;
      end

      pending <= taken | (pending & ~(cut & beat.msg_end));

      if (space) begin
        sp_valid <= cut;
      end
    end
  end

  // Message fields, loaded at the take
  logic message_clk;

  ore_icg u_message_gate (
    .clk(clk),
    .enable(taken | rst),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    current.session <= disp_session;
    current.msg_type <= disp_type;
    current.ring <= disp_ring;
    current.length <= disp_length;
    current.cut <= disp_cut;
    current.split <= disp_split;
    current.seg_end <= disp_seg_end;
  end

  // Beat register
  logic beat_clk;

  ore_icg u_beat_gate (
    .clk(clk),
    .enable(taken | cut | rst),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (taken) begin
      beat <= first_beat(disp_fill, disp_cut, disp_split, disp_seg_end);
    end else begin
      beat <= next_beat(beat.after, current.cut, current.length, current.split, current.seg_end);
    end
  end

  // Funnel and byte mask
  logic [511:0] aligned;
  logic [63:0]  lane_on;

  ore_funnel u_funnel (
    .message(lane_message[pack_lane]),
    .shift(beat.shift),
    .beat(aligned)
  );

  // Lanes below first_lane are already zero from the window
  for (genvar k = 0; k < 64; k++) begin : g_mask
    assign lane_on[k] = cut & (7'(k) < beat.end_lane);
  end

  // Beat sideband
  // Only the low seven bits of the ring offset are added here. The carry goes
  // to CK with the beat, which finishes the add where the side path is short.
  side_t      side;
  logic [7:0] ring_low;

  assign ring_low = {1'b0, current.ring[6:0]} + {1'b0, beat.start};

  always_comb begin
    side.session = current.session;
    side.count = beat.count;
    side.first_lane = beat.first_lane;
    side.seg_start = beat.seg_start;
    side.seg_end = beat.seg_end;
    side.msg_start = beat.msg_start;
    side.msg_end = beat.msg_end;
    side.msg_type = current.msg_type;
    side.checksum = 16'd0;
    side.ring = {current.ring[20:7], ring_low[6:0]};
  end

  // SP register
  logic sp_clk;

  ore_icg u_sp_gate (
    .clk(clk),
    .enable(space | rst),
    .test_enable(scan_en),
    .gated_clk(sp_clk)
  );

  // Data is masked rather than reset, so it is known after reset.
  always_ff @(posedge sp_clk) begin
    for (int k = 0; k < 64; k++) begin
      sp_data[8*k +: 8] <= aligned[8*k +: 8] & {8{lane_on[k]}};
    end
    sp_side <= side & {64{cut}};
    sp_ring_carry <= ring_low[7] & cut;
  end

endmodule
