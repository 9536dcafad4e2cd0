// UP segment arithmetic, the bounds that the packer proof assumes at a take
module cut_bound
  import ore_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mx_valid,
  input  logic        mx_event,
  input  logic        mx_load,
  input  logic        mx_read,
  input  logic        mx_self,
  input  event_t      mx_ev,
  input  record_t     mx_record,
  input  profile_t    mx_profile,
  input  logic [31:0] first_seq
);

  // MX registers both from the same event and profile
  logic [7:0]  mx_length;
  logic [12:0] mx_excess;

  assign mx_length = message_length(mx_ev.ev_type, mx_profile.dialect[1:0]);
  assign mx_excess = {5'd0, mx_length} - {2'b00, mx_profile.mss};

  ore_record_update update (
    .clk(clk),
    .rst(rst),
    .mx_valid(mx_valid),
    .mx_event(mx_event),
    .mx_load(mx_load),
    .mx_read(mx_read),
    .mx_self(mx_self),
    .mx_ev(mx_ev),
    .mx_record(mx_record),
    .mx_profile(mx_profile),
    .mx_length(mx_length),
    .mx_excess(mx_excess),
    .first_seq(first_seq),
    .up_valid(),
    .up_load(),
    .up_read(),
    .up_message(),
    .up_write(),
    .up_record(),
    .up_profile(),
    .up_disp(),
    .up_dropped(),
    .up_hint_miss()
  );

  logic open_session;

  assign open_session = (mx_profile.mss != 11'd0);

  // Record and profile as an event sees them
  // The small-MSS run leaves out the load refusal, to show the check failing.
  always_comb begin
`ifndef SMALL_MSS
    assume (!open_session || mx_profile.mss >= 11'd128);
`endif
    if (open_session) begin
      assume (update.current.fill < mx_profile.mss);
    end
  end

  // Cut and next fill of a message
  always_comb begin
    if (mx_event && open_session) begin
      assert (mx_length <= 8'd128);
      assert (update.cut <= mx_length);
      assert (update.updated.fill < mx_profile.mss);
    end
  end

endmodule
