// Release 1.1 patch: the REJECTS counter, its strobe and its register read.
// It is added to the release 1.0 netlist as it stands. Each input taps a pin
// of that netlist (named in the block's ECO settings), and each output takes
// over the D pin of a read-data or response flop, whose old D logic comes in
// as the matching *_old input. Inputs ending in _n tap a flop's QN.
module eco_rejects (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        message_next,
  input  logic        ev_type_low_n,
  input  logic        ev_type_high_n,
  input  logic        rst_ctrl,
  input  logic        read_pending_n,
  input  logic [9:0]  read_addr_n,
  input  logic [31:0] rdata_old,
  input  logic        rresp_error_old,
  output logic [31:0] rdata_next,
  output logic        rresp_error_next
);

  logic        up_reject;
  logic [31:0] rejects;
  logic [9:0]  read_addr;
  logic        read_taken;

  // Reject strobe
  // message_next is the D of the UP stage's message flop: an event of an open
  // session in a valid slot, already gated by the core reset.
  always_ff @(posedge clk_core) begin
    up_reject <= message_next && !ev_type_high_n && ev_type_low_n;
  end

  // Counter
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rejects <= '0;
    end else if (up_reject) begin
      rejects <= rejects + 32'd1;
    end
  end

  // Read mux ahead of the old D logic
  assign read_addr = ~read_addr_n;
  assign read_taken = !read_pending_n && !rst_ctrl;

  always_comb begin
    rdata_next = rdata_old;
    rresp_error_next = rresp_error_old;
    if (read_taken && read_addr == 10'h046) begin
      rdata_next = rejects;
      rresp_error_next = 1'b0;
    end
    if (read_taken && read_addr == 10'h000) begin
      rdata_next[1:0] = 2'b10;
    end
  end

endmodule
