// AXI4-Lite slave with the control registers and the control side of the command crossing.
// A write is carried out once both its address and its data are held. A COMMAND write
// raises cmd_req and keeps its write response back until the core acknowledges (OKAY) or
// goes busy (SLVERR). A read is sampled into the read-data flop in the cycle after its
// address handshake, counters included. CONTROL holds the egress hold bit, which a
// clk_core flop beside the packer samples (revision 3).
module ore_ctrl
  import ore_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        cmd_req,
  output command_t    cmd,
  input  logic        cmd_ack,
  input  record_t     read_record,
  input  profile_t    read_profile,
  input  logic        core_busy,

  input  logic [31:0] events,
  input  logic [31:0] messages,
  input  logic [31:0] beats,
  input  logic [31:0] dropped,
  input  logic [31:0] stalls,
  input  logic [31:0] hint_misses,
  input  logic [31:0] rejects,

  output logic        egress_hold
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_LOAD_PROFILE = 10'h004;
  localparam logic [9:0] ADDR_LOAD_FIRM = 10'h005;
  localparam logic [9:0] ADDR_LOAD_SEQ = 10'h006;
  localparam logic [9:0] ADDR_COMMAND = 10'h007;
  localparam logic [9:0] ADDR_READ_SEQ = 10'h008;
  localparam logic [9:0] ADDR_READ_RING = 10'h009;
  localparam logic [9:0] ADDR_READ_FILL = 10'h00A;
  localparam logic [9:0] ADDR_READ_PROFILE = 10'h00B;
  localparam logic [9:0] ADDR_READ_FIRM = 10'h00C;
  localparam logic [9:0] ADDR_EVENTS = 10'h040;
  localparam logic [9:0] ADDR_MESSAGES = 10'h041;
  localparam logic [9:0] ADDR_BEATS = 10'h042;
  localparam logic [9:0] ADDR_DROPPED = 10'h043;
  localparam logic [9:0] ADDR_STALLS = 10'h044;
  localparam logic [9:0] ADDR_HINT_MISSES = 10'h045;
  localparam logic [9:0] ADDR_REJECTS = 10'h046;

  localparam logic [31:0] ID_VALUE = 32'h4F52_4503;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(QUEUE_DEPTH), 4'd0, 4'(LANES)};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [9:0]  write_addr;
  logic        write_addr_held;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_data_held;

  logic [10:0] load_mss;
  logic [3:0]  load_dialect;
  logic [23:0] load_firm;
  logic [31:0] load_seq;

  logic [31:0] last_seq;
  logic [20:0] last_ring;
  logic [10:0] last_fill;
  logic [10:0] last_mss;
  logic [3:0]  last_dialect;
  logic [23:0] last_firm;

  logic        load_refused;
  logic        command_issue;
  logic        command_staged;
  logic        command_done;
  logic        write_finish;
  logic [1:0]  write_resp;
  logic        write_profile;
  logic        write_firm;
  logic        write_seq;
  logic        write_control;

  logic [9:0]  read_addr;
  logic        read_pending;
  logic [31:0] read_value;
  logic        read_error;

  // write address and data capture
  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      write_addr <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_addr_held <= 1'b1;
      end else if (write_finish) begin
        write_addr_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_finish) begin
        write_data_held <= 1'b0;
      end
      axi_awready <= !core_busy && !axi_bvalid && !write_addr_held && !(axi_awvalid && axi_awready);
      axi_wready <= !core_busy && !axi_bvalid && !write_data_held && !(axi_wvalid && axi_wready);
    end
  end

  // write decision
  assign load_refused = !write_data[31] && ((load_mss[10:7] == 4'd0 && load_mss[6:0] != 7'd0) || load_dialect[3:2] != 2'd0);
  assign command_done = cmd_req && cmd_ack && !core_busy;

  always_comb begin
    command_issue = 1'b0;
    write_finish = 1'b0;
    write_resp = RESP_OKAY;
    write_profile = 1'b0;
    write_firm = 1'b0;
    write_seq = 1'b0;
    write_control = 1'b0;
    if (cmd_req) begin
      if (core_busy) begin
        write_finish = 1'b1;
        write_resp = RESP_SLVERR;
      end else if (cmd_ack) begin
        write_finish = 1'b1;
      end
    end else if (write_addr_held && write_data_held) begin
      case (write_addr)
        ADDR_LOAD_PROFILE: begin
          write_finish = 1'b1;
          write_profile = 1'b1;
        end
        ADDR_LOAD_FIRM: begin
          write_finish = 1'b1;
          write_firm = 1'b1;
        end
        ADDR_LOAD_SEQ: begin
          write_finish = 1'b1;
          write_seq = 1'b1;
        end
        ADDR_CONTROL: begin
          write_finish = 1'b1;
          write_control = 1'b1;
        end
        ADDR_COMMAND: begin
          // A new command waits for cmd_ack from the previous one to fall.
          if (load_refused || core_busy) begin
            write_finish = 1'b1;
            write_resp = RESP_SLVERR;
          end else if (!cmd_ack) begin
            command_issue = 1'b1;
          end
        end
        default: begin
          write_finish = 1'b1;
          write_resp = RESP_SLVERR;
        end
      endcase
    end
  end

  // staging registers
  always_ff @(posedge clk) begin
    if (rst) begin
      load_mss <= '0;
      load_dialect <= '0;
      load_firm <= '0;
      load_seq <= '0;
    end else begin
      if (write_profile && write_strb[0]) begin
        load_mss[7:0] <= write_data[7:0];
      end
      if (write_profile && write_strb[1]) begin
        load_mss[10:8] <= write_data[10:8];
      end
      if (write_profile && write_strb[2]) begin
        load_dialect <= write_data[19:16];
      end
      for (int i = 0; i < 3; i++) begin
        if (write_firm && write_strb[i]) begin
          load_firm[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (write_seq && write_strb[i]) begin
          load_seq[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
    end
  end

  // Egress hold. Only a control reset clears it; the core samples it beside the packer.
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_hold <= 1'b0;
    end else if (write_control && write_strb[0]) begin
      egress_hold <= write_data[0];
    end
  end

  // command towards the core
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_req <= 1'b0;
    end else if (command_issue) begin
      cmd_req <= 1'b1;
    end else if (write_finish) begin
      cmd_req <= 1'b0;
    end
  end

  // The command keeps its own copy rather than reading the staging registers, because a
  // control reset clears those while the core may still be working on a command it took.
  // It loads on control state alone to keep cmd_ack and core_busy off its 83 enables.
  assign command_staged = write_addr_held && write_data_held && !cmd_req && write_addr == ADDR_COMMAND;

  always_ff @(posedge clk) begin
    if (command_staged) begin
      cmd.read <= write_data[31];
      cmd.session <= write_data[10:0];
      cmd.mss <= load_mss;
      cmd.dialect <= load_dialect;
      cmd.firm <= load_firm;
      cmd.first_seq <= load_seq;
    end
  end

  // read command result
  always_ff @(posedge clk) begin
    if (rst) begin
      last_seq <= '0;
      last_ring <= '0;
      last_fill <= '0;
      last_mss <= '0;
      last_dialect <= '0;
      last_firm <= '0;
    end else if (command_done && cmd.read) begin
      last_seq <= read_record.next_seq;
      last_ring <= read_record.ring;
      last_fill <= read_record.fill;
      last_mss <= read_profile.mss;
      last_dialect <= read_profile.dialect;
      last_firm <= read_profile.firm;
    end
  end

  // axi_bready clears bvalid directly so that a response leaves exactly once. With one write
  // in progress at a time the response register never needs a skid entry behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_finish) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_resp;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      read_addr <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      read_pending <= axi_arvalid && axi_arready;
      axi_arready <= !core_busy && !axi_rvalid && !read_pending && !(axi_arvalid && axi_arready);
    end
  end

  // The counters are clk_core flops read without a synchronizer. The clocks are related, so
  // this is an ordinary path of one core period into axi_rdata.
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CONTROL: read_value = {31'd0, egress_hold};
      ADDR_LOAD_PROFILE: read_value = {12'd0, load_dialect, 5'd0, load_mss};
      ADDR_LOAD_FIRM: read_value = {8'd0, load_firm};
      ADDR_LOAD_SEQ: read_value = load_seq;
      ADDR_READ_SEQ: read_value = last_seq;
      ADDR_READ_RING: read_value = {11'd0, last_ring};
      ADDR_READ_FILL: read_value = {21'd0, last_fill};
      ADDR_READ_PROFILE: read_value = {12'd0, last_dialect, 5'd0, last_mss};
      ADDR_READ_FIRM: read_value = {8'd0, last_firm};
      ADDR_EVENTS: read_value = events;
      ADDR_MESSAGES: read_value = messages;
      ADDR_BEATS: read_value = beats;
      ADDR_DROPPED: read_value = dropped;
      ADDR_STALLS: read_value = stalls;
      ADDR_HINT_MISSES: read_value = hint_misses;
      ADDR_REJECTS: read_value = rejects;
      default: read_error = 1'b1;
    endcase
  end

  // read response, axi_rready on the load enable as for B
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (read_pending) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
