// Dronero-ORE top level
module dronero_ore
  import ore_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [255:0] ev_data,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [63:0]  eg_side,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic rst_core_sync_n;
  logic rst_ctrl_sync_n;
  logic rst_core;
  logic rst_ctrl;

  logic      cmd_req;
  command_t  cmd;
  logic      cmd_ack;
  record_t   read_record;
  profile_t  read_profile;
  logic      core_busy;

  logic      disp_valid;
  dispatch_t disp;
  logic      disp_ready;
  logic      stall;
  logic      egress_space;
  logic      egress_hold;
  logic      hold_core;

  logic      count_event;
  logic      count_dropped;
  logic      count_hint_miss;
  logic      count_reject;
  logic      count_beat;
  logic      count_message;

  logic [31:0] events;
  logic [31:0] messages;
  logic [31:0] beats;
  logic [31:0] dropped;
  logic [31:0] stalls;
  logic [31:0] hint_misses;
  logic [31:0] rejects;

  // Scan insertion rewires these after synthesis.
  assign scan_out = '0;

  // reset synchronizers
  ore_sync u_sync_core (
    .clk(clk_core),
    .d(rst_core_n),
    .q(rst_core_sync_n)
  );

  ore_sync u_sync_ctrl (
    .clk(clk_ctrl),
    .d(rst_ctrl_n),
    .q(rst_ctrl_sync_n)
  );

  assign rst_core = !rst_core_sync_n;
  assign rst_ctrl = !rst_ctrl_sync_n;

  // core domain
  ore_seq u_seq (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .cmd_req(cmd_req),
    .cmd(cmd),
    .cmd_ack(cmd_ack),
    .read_record(read_record),
    .read_profile(read_profile),
    .busy(core_busy),
    .disp_valid(disp_valid),
    .disp(disp),
    .disp_ready(disp_ready),
    .stall(stall),
    .egress_space(egress_space),
    .hold_core(hold_core),
    .egress_hold(egress_hold),
    .count_event(count_event),
    .count_dropped(count_dropped),
    .count_hint_miss(count_hint_miss),
    .count_reject(count_reject)
  );

  ore_emit u_emit (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp(disp),
    .disp_ready(disp_ready),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_side(eg_side),
    .stall(stall),
    .space(egress_space),
    .egress_hold(egress_hold),
    .hold_core(hold_core),
    .count_beat(count_beat),
    .count_message(count_message)
  );

  ore_counters u_counters (
    .clk(clk_core),
    .rst(rst_core),
    .count_event(count_event),
    .count_message(count_message),
    .count_beat(count_beat),
    .count_dropped(count_dropped),
    .count_stall(stall),
    .count_hint_miss(count_hint_miss),
    .count_reject(count_reject),
    .events(events),
    .messages(messages),
    .beats(beats),
    .dropped(dropped),
    .stalls(stalls),
    .hint_misses(hint_misses),
    .rejects(rejects)
  );

  // control domain
  ore_ctrl u_ctrl (
    .clk(clk_ctrl),
    .rst(rst_ctrl),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cmd_req(cmd_req),
    .cmd(cmd),
    .cmd_ack(cmd_ack),
    .read_record(read_record),
    .read_profile(read_profile),
    .core_busy(core_busy),
    .events(events),
    .messages(messages),
    .beats(beats),
    .dropped(dropped),
    .stalls(stalls),
    .hint_misses(hint_misses),
    .rejects(rejects),
    .egress_hold(egress_hold)
  );

endmodule
