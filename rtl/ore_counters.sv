// Event and egress counters, clk_core domain
module ore_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_event,
  input  logic        count_message,
  input  logic        count_beat,
  input  logic        count_dropped,
  input  logic        count_stall,
  input  logic        count_hint_miss,
  input  logic        count_reject,
  output logic [31:0] events,
  output logic [31:0] messages,
  output logic [31:0] beats,
  output logic [31:0] dropped,
  output logic [31:0] stalls,
  output logic [31:0] hint_misses,
  output logic [31:0] rejects
);

  // The stall strobe comes straight from eg_ready, which leaves too little of
  // the cycle for a 32-bit increment, so the stall count lags by one cycle.
  logic stall_seen;

  always_ff @(posedge clk) begin
    if (rst)
      stall_seen <= 1'b0;
    else
      stall_seen <= count_stall;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      messages <= '0;
      beats <= '0;
      dropped <= '0;
      stalls <= '0;
      hint_misses <= '0;
      rejects <= '0;
    end else begin
      if (count_event) begin
        events <= events + 32'd1;
      end
      if (count_message) begin
        messages <= messages + 32'd1;
      end
      if (count_beat) begin
        beats <= beats + 32'd1;
      end
      if (count_dropped) begin
        dropped <= dropped + 32'd1;
      end
      if (stall_seen) begin
        stalls <= stalls + 32'd1;
      end
      if (count_hint_miss) begin
        hint_misses <= hint_misses + 32'd1;
      end
      if (count_reject) begin
        rejects <= rejects + 32'd1;
      end
    end
  end

endmodule
