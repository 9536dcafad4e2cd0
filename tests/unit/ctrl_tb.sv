// Unit testbench for ore_ctrl and ore_counters
`timescale 1ps/1ps

module ctrl_tb;
  import ore_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk_core;
  logic clk_ctrl;
  logic rst_core;
  logic rst_ctrl;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        cmd_req;
  command_t    cmd;
  logic        cmd_ack;
  record_t     read_record;
  profile_t    read_profile;
  logic        core_busy;

  logic        count_event;
  logic        count_message;
  logic        count_beat;
  logic        count_dropped;
  logic        count_stall;
  logic        count_hint_miss;
  logic        count_reject;
  logic [31:0] events;
  logic [31:0] messages;
  logic [31:0] beats;
  logic [31:0] dropped;
  logic [31:0] stalls;
  logic [31:0] hint_misses;
  logic [31:0] rejects;
  logic        egress_hold;

  int errors = 0;
  int checks = 0;
  logic [31:0] expected_id = 32'h4F52_4503;

  ore_ctrl u_ctrl (.*, .clk(clk_ctrl), .rst(rst_ctrl));

  ore_counters u_counters (.*, .clk(clk_core), .rst(rst_core));

  // clk_ctrl rises with every other clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #588;
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #588;
      clk_core = 1'b0;
      #588;
      clk_core = 1'b1;
      #588;
      clk_core = 1'b0;
      clk_ctrl = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("CTRL FAIL at %0t: %s", $time, message);
  endtask

  task automatic expect32(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %08h, expected %08h", what, got, want));
    end
  endtask

  // core-side model of ore_seq's command port
  logic [63:0] store_record [0:2047];
  logic [38:0] store_profile [0:2047];
  int          ack_delay = 4;
  int          takes = 0;
  command_t    taken;
  logic        working;
  int          countdown;
  logic        prev_req;
  command_t    prev_cmd;

  initial begin
    for (int s = 0; s < 2048; s++) begin
      store_record[s] = {32'hA000_0000 + 32'(s), 21'(s * 7 + 1), 11'(s + 3)};
      store_profile[s] = {11'(200 + s % 1000), 4'(s % 4), 24'h100000 + 24'(s)};
    end
  end

  always @(posedge clk_core) begin
    if (rst_core || core_busy) begin
      working <= 1'b0;
      cmd_ack <= 1'b0;
    end else if (working) begin
      if (countdown == 0) begin
        working <= 1'b0;
        cmd_ack <= 1'b1;
        if (taken.read) begin
          read_record <= store_record[taken.session];
          read_profile <= store_profile[taken.session];
        end else begin
          store_record[taken.session] <= {taken.first_seq, 21'd0, 11'd0};
          store_profile[taken.session] <= {taken.mss, taken.dialect, taken.firm};
        end
      end else begin
        countdown <= countdown - 1;
      end
    end else if (cmd_req && !cmd_ack) begin
      working <= 1'b1;
      countdown <= ack_delay;
      taken <= cmd;
      takes <= takes + 1;
    end else if (cmd_ack && !cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  // cmd must hold while cmd_req is high
  always @(posedge clk_core) begin
    if (prev_req && cmd_req && cmd !== prev_cmd) begin
      fail("cmd changed while cmd_req was high");
    end
    prev_req <= cmd_req;
    prev_cmd <= cmd;
  end

  // response monitor and protocol checks
  int          b_count = 0;
  int          b_at_reset = 0;
  int          r_count = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        held_b;
  logic        held_r;
  logic [1:0]  held_bresp;
  logic [31:0] held_rdata;

  always @(posedge clk_ctrl) begin
    if (held_b && !(axi_bvalid && axi_bresp === held_bresp)) begin
      fail("B response dropped or changed before bready");
    end
    if (held_r && !(axi_rvalid && axi_rdata === held_rdata)) begin
      fail("R response dropped or changed before rready");
    end
    held_b = axi_bvalid && !axi_bready && !rst_ctrl;
    held_r = axi_rvalid && !axi_rready && !rst_ctrl;
    held_bresp = axi_bresp;
    held_rdata = axi_rdata;
    if (axi_bvalid && axi_bready) begin
      b_count++;
      last_bresp = axi_bresp;
    end
    if (axi_rvalid && axi_rready) begin
      r_count++;
      last_rresp = axi_rresp;
      last_rdata = axi_rdata;
    end
  end

  // The egress hold may change only at the clk_ctrl edge where a write response
  // rises, which is when a CONTROL write takes effect, or in a control reset.
  logic hold_before;
  logic bvalid_before = 1'b0;

  always @(posedge clk_ctrl) begin
    #1;
    if (egress_hold !== hold_before && !(axi_bvalid && !bvalid_before) && !rst_ctrl) begin
      fail($sformatf("egress_hold went %b away from a write response", egress_hold));
    end
    hold_before = egress_hold;
    bvalid_before = axi_bvalid;
  end

  task automatic expect_hold(input string when, input logic want);
    checks++;
    if (egress_hold !== want) begin
      fail($sformatf("egress_hold %b %s, expected %b", egress_hold, when, want));
    end
  endtask

  // ready patterns: 0 held high, 1 toggling, 2 random
  int   ready_mode = 0;
  logic ready_phase = 1'b0;

  always @(posedge clk_ctrl) begin
    #100;
    ready_phase = !ready_phase;
    case (ready_mode)
      0: begin
        axi_bready = 1'b1;
        axi_rready = 1'b1;
      end
      1: begin
        axi_bready = ready_phase;
        axi_rready = !ready_phase;
      end
      default: begin
        axi_bready = 1'($urandom);
        axi_rready = 1'($urandom);
      end
    endcase
  end

  task automatic section(input string name);
    $display("CTRL %0t ps: %s", $time, name);
  endtask

  task automatic ctrl_cycles(input int n);
    repeat (n) @(posedge clk_ctrl);
    #100;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    int start;
    logic aw_done;
    logic w_done;
    start = b_count;
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_ctrl);
      aw_done = axi_awready;
      w_done = axi_wready;
      #100;
      if (aw_done) begin
        axi_awvalid = 1'b0;
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
      end
    end
    while (b_count == start) begin
      @(posedge clk_ctrl);
      #100;
    end
    resp = last_bresp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int start;
    start = r_count;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    do begin
      @(posedge clk_ctrl);
    end while (!axi_arready);
    #100 axi_arvalid = 1'b0;
    while (r_count == start) begin
      @(posedge clk_ctrl);
      #100;
    end
    data = last_rdata;
    resp = last_rresp;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    checks++;
    if (resp !== want) begin
      fail($sformatf("write %03h: bresp %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    expect32($sformatf("read %03h", addr), data, want);
    checks++;
    if (resp !== want_resp) begin
      fail($sformatf("read %03h: rresp %0d, expected %0d", addr, resp, want_resp));
    end
  endtask

  task automatic reset_ctrl(input int cycles);
    rst_ctrl = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    ctrl_cycles(1);
    b_at_reset = b_count;
    ctrl_cycles(cycles - 1);
    rst_ctrl = 1'b0;
  endtask

  task automatic check_outputs_known(input string when);
    checks++;
    if ((^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp, cmd_req, egress_hold}) === 1'bx) begin
      fail($sformatf("control output unknown %s: %b %b %b %b %b %b %h %b %b %b", when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp, cmd_req, egress_hold));
    end
  endtask

  // core-domain count pulses and their reference
  logic        counting = 1'b0;
  logic        force_beat = 1'b0;
  logic        force_reject = 1'b0;
  logic [31:0] model_counts [0:6];

  always @(posedge clk_core) begin
    if (rst_core) begin
      for (int k = 0; k < 7; k++) begin
        model_counts[k] <= '0;
      end
    end else begin
      model_counts[0] <= model_counts[0] + 32'(count_event);
      model_counts[1] <= model_counts[1] + 32'(count_message);
      model_counts[2] <= model_counts[2] + 32'(count_beat);
      model_counts[3] <= model_counts[3] + 32'(count_dropped);
      model_counts[4] <= model_counts[4] + 32'(count_stall);
      model_counts[5] <= model_counts[5] + 32'(count_hint_miss);
      model_counts[6] <= model_counts[6] + 32'(count_reject);
    end
    #50;
    count_event = counting && 1'($urandom);
    count_message = counting && 1'($urandom);
    count_beat = force_beat || (counting && ($urandom % 4 != 0));
    count_dropped = counting && ($urandom % 8 == 0);
    count_stall = counting && ($urandom % 3 == 0);
    count_hint_miss = counting && ($urandom % 16 == 0);
    count_reject = force_reject || (counting && ($urandom % 4 == 0));
  end

  function automatic logic [31:0] counter_value(input int k);
    case (k)
      0: counter_value = events;
      1: counter_value = messages;
      2: counter_value = beats;
      3: counter_value = dropped;
      4: counter_value = stalls;
      5: counter_value = hint_misses;
      default: counter_value = rejects;
    endcase
  endfunction

  // counter read against counting: between the count at AR and at the end of the first R cycle
  task automatic counter_read_bounded(input int k);
    logic [31:0] low;
    logic [31:0] high;
    int start;
    start = r_count;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h100 + 12'(4 * k);
    do begin
      @(posedge clk_ctrl);
      low = counter_value(k);
    end while (!axi_arready);
    #100 axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      @(posedge clk_ctrl);
      #100;
    end
    @(posedge clk_core);
    @(posedge clk_core);
    high = counter_value(k);
    while (r_count == start) begin
      @(posedge clk_ctrl);
      #100;
    end
    checks++;
    if (last_rdata < low || last_rdata > high) begin
      fail($sformatf("counter %0d read %0d outside [%0d, %0d]", k, last_rdata, low, high));
    end
  endtask

  task automatic issue_command(input logic [31:0] word, input logic [1:0] want);
    write_ok(12'h01C, word, 4'hF, want);
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  int          takes_before;
  int          b_before;
  logic        aw_done;
  logic        w_done;
  int          outcome_answered = 0;
  int          outcome_taken = 0;
  int          outcome_dropped = 0;

  initial begin
    if ($test$plusargs("wrong_id")) begin
      expected_id = 32'h4F52_4501;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    core_busy = 1'b0;
    rst_core = 1'b1;
    rst_ctrl = 1'b1;
    count_event = 1'b0;
    count_message = 1'b0;
    count_beat = 1'b0;
    count_dropped = 1'b0;
    count_stall = 1'b0;
    count_hint_miss = 1'b0;
    count_reject = 1'b0;
    prev_req = 1'b0;

    // reset both domains
    section("reset both domains");
    ctrl_cycles(4);
    checks++;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      fail("ready high during reset");
    end
    rst_core = 1'b0;
    rst_ctrl = 1'b0;
    check_outputs_known("after reset");
    expect32("events after reset", events, 32'd0);
    expect32("hint_misses after reset", hint_misses, 32'd0);
    expect32("rejects after reset", rejects, 32'd0);

    // first access in the first cycle of arready
    section("first access in the first cycle of arready");
    @(posedge clk_ctrl);
    #100;
    checks++;
    if (axi_arready !== 1'b1) begin
      fail("arready not high one cycle after reset");
    end

    // read-only registers and reset values
    section("read-only registers and reset values");
    read_check(12'h000, expected_id, OKAY);
    read_check(12'h004, 32'h0000_0802, OKAY);
    read_check(12'h008, 32'd0, OKAY);
    expect_hold("after reset", 1'b0);
    read_check(12'h010, 32'd0, OKAY);
    read_check(12'h014, 32'd0, OKAY);
    read_check(12'h018, 32'd0, OKAY);
    for (int a = 12'h020; a <= 12'h030; a += 4) begin
      read_check(12'(a), 32'd0, OKAY);
    end
    for (int a = 12'h100; a <= 12'h118; a += 4) begin
      read_check(12'(a), 32'd0, OKAY);
    end

    // write-only and unmapped reads
    section("write-only and unmapped reads");
    read_check(12'h01C, 32'd0, SLVERR);
    read_check(12'h034, 32'd0, SLVERR);
    read_check(12'h0FC, 32'd0, SLVERR);
    read_check(12'h11C, 32'd0, SLVERR);
    read_check(12'hFFC, 32'd0, SLVERR);

    // RW registers, unnamed bits read as zero, low address bits ignored
    section("RW registers, unnamed bits read as zero, low address bits ignored");
    write_ok(12'h010, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(12'h010, 32'h000F_07FF, OKAY);
    write_ok(12'h014, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(12'h014, 32'h00FF_FFFF, OKAY);
    write_ok(12'h018, 32'h1234_5678, 4'hF, OKAY);
    read_check(12'h018, 32'h1234_5678, OKAY);
    write_ok(12'h013, 32'h0003_0000, 4'hF, OKAY);
    read_check(12'h012, 32'h0003_0000, OKAY);

    // write strobes by byte
    section("write strobes by byte");
    write_ok(12'h018, 32'hAABB_CCDD, 4'b0101, OKAY);
    read_check(12'h018, 32'h12BB_56DD, OKAY);
    write_ok(12'h018, 32'h0000_0000, 4'b0000, OKAY);
    read_check(12'h018, 32'h12BB_56DD, OKAY);
    write_ok(12'h014, 32'h0011_2233, 4'b0010, OKAY);
    read_check(12'h014, 32'h00FF_22FF, OKAY);
    write_ok(12'h010, 32'h0002_0580, 4'b0001, OKAY);
    read_check(12'h010, 32'h0003_0080, OKAY);
    write_ok(12'h010, 32'h0002_0580, 4'b0110, OKAY);
    read_check(12'h010, 32'h0002_0580, OKAY);

    // CONTROL bit 0 with wstrb[0], OKAY both ways
    section("CONTROL bit 0 with wstrb[0], OKAY both ways");
    write_ok(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(12'h008, 32'h0000_0001, OKAY);
    expect_hold("after writing all ones", 1'b1);
    write_ok(12'h008, 32'h0000_0000, 4'b1110, OKAY);
    read_check(12'h008, 32'h0000_0001, OKAY);
    write_ok(12'h008, 32'h0000_0000, 4'b0000, OKAY);
    read_check(12'h00B, 32'h0000_0001, OKAY);
    expect_hold("after writes without wstrb[0]", 1'b1);
    write_ok(12'h00A, 32'hFFFF_FFFE, 4'b0001, OKAY);
    read_check(12'h008, 32'd0, OKAY);
    expect_hold("after clearing", 1'b0);
    write_ok(12'h008, 32'h0000_0001, 4'b0001, OKAY);
    read_check(12'h008, 32'h0000_0001, OKAY);
    write_ok(12'h008, 32'hFFFF_FFFE, 4'hF, OKAY);
    read_check(12'h008, 32'd0, OKAY);
    expect_hold("after writing bit 0 low", 1'b0);

    // writes to read-only and unmapped addresses change nothing
    section("writes to read-only and unmapped addresses change nothing");
    write_ok(12'h000, 32'h0, 4'hF, SLVERR);
    write_ok(12'h004, 32'h0, 4'hF, SLVERR);
    write_ok(12'h024, 32'h1, 4'hF, SLVERR);
    write_ok(12'h100, 32'h55, 4'hF, SLVERR);
    write_ok(12'h114, 32'h55, 4'hF, SLVERR);
    write_ok(12'h118, 32'h55, 4'hF, SLVERR);
    write_ok(12'h11C, 32'h55, 4'hF, SLVERR);
    write_ok(12'h00C, 32'h55, 4'hF, SLVERR);
    write_ok(12'h800, 32'h55, 4'hF, SLVERR);
    read_check(12'h000, expected_id, OKAY);
    read_check(12'h004, 32'h0000_0802, OKAY);
    read_check(12'h024, 32'd0, OKAY);
    read_check(12'h100, 32'd0, OKAY);
    read_check(12'h118, 32'd0, OKAY);
    read_check(12'h11C, 32'd0, SLVERR);
    read_check(12'h010, 32'h0002_0580, OKAY);

    // load, then read back the same session
    section("load, then read back the same session");
    write_ok(12'h010, {12'd0, 4'd2, 5'd0, 11'd1460}, 4'hF, OKAY);
    write_ok(12'h014, 32'h00AB_CDEF, 4'hF, OKAY);
    write_ok(12'h018, 32'hFFFF_FFF0, 4'hF, OKAY);
    takes_before = takes;
    issue_command(32'd1234, OKAY);
    checks++;
    if (takes != takes_before + 1 || taken.read || taken.session != 11'd1234 || taken.mss != 11'd1460 ||
        taken.dialect != 4'd2 || taken.firm != 24'hABCDEF || taken.first_seq != 32'hFFFF_FFF0) begin
      fail("load command not carried whole");
    end
    issue_command(32'h8000_0000 | 32'd1234, OKAY);
    read_check(12'h020, 32'hFFFF_FFF0, OKAY);
    read_check(12'h024, 32'd0, OKAY);
    read_check(12'h028, 32'd0, OKAY);
    read_check(12'h02C, {12'd0, 4'd2, 5'd0, 11'd1460}, OKAY);
    read_check(12'h030, 32'h00AB_CDEF, OKAY);

    // read of an untouched session, upper command bits ignored
    section("read of an untouched session, upper command bits ignored");
    issue_command(32'hFFFF_F800 | 32'd77, OKAY);
    read_check(12'h020, 32'hA000_0000 + 32'd77, OKAY);
    read_check(12'h024, 32'(77 * 7 + 1), OKAY);
    read_check(12'h028, 32'(77 + 3), OKAY);
    read_check(12'h02C, {12'd0, 4'(77 % 4), 5'd0, 11'(200 + 77)}, OKAY);
    read_check(12'h030, 32'h100000 + 32'd77, OKAY);

    // refused loads are never sent
    section("refused loads are never sent");
    takes_before = takes;
    write_ok(12'h010, {12'd0, 4'd0, 5'd0, 11'd1}, 4'hF, OKAY);
    issue_command(32'd5, SLVERR);
    write_ok(12'h010, {12'd0, 4'd0, 5'd0, 11'd127}, 4'hF, OKAY);
    issue_command(32'd5, SLVERR);
    write_ok(12'h010, {12'd0, 4'd4, 5'd0, 11'd536}, 4'hF, OKAY);
    issue_command(32'd5, SLVERR);
    write_ok(12'h010, {12'd0, 4'd15, 5'd0, 11'd0}, 4'hF, OKAY);
    issue_command(32'd5, SLVERR);
    checks++;
    if (takes != takes_before) begin
      fail("refused load reached the core");
    end
    write_ok(12'h010, {12'd0, 4'd3, 5'd0, 11'd128}, 4'hF, OKAY);
    issue_command(32'd5, OKAY);
    write_ok(12'h010, 32'd0, 4'hF, OKAY);
    issue_command(32'd6, OKAY);
    write_ok(12'h010, {12'd0, 4'd0, 5'd0, 11'd2047}, 4'hF, OKAY);
    issue_command(32'h8000_0005, OKAY);
    read_check(12'h02C, {12'd0, 4'd3, 5'd0, 11'd128}, OKAY);
    checks++;
    if (takes != takes_before + 3) begin
      fail("accepted loads not all sent");
    end

    // busy before the command: refused and not sent, ports closed
    section("busy before the command: refused and not sent, ports closed");
    @(posedge clk_core);
    #100 core_busy = 1'b1;
    ctrl_cycles(2);
    checks++;
    if (axi_awready || axi_wready || axi_arready) begin
      fail("ready high while core_busy");
    end
    core_busy = 1'b0;
    ctrl_cycles(2);

    // busy rising while a command is outstanding
    section("busy rising while a command is outstanding");
    ack_delay = 30;
    takes_before = takes;
    b_before = b_count;
    fork
      issue_command(32'd9, SLVERR);
      begin
        ctrl_cycles(8);
        checks++;
        if (!cmd_req || takes != takes_before + 1) begin
          fail("command not outstanding before busy");
        end
        #100 core_busy = 1'b1;
        ctrl_cycles(3);
        checks++;
        if (cmd_req) begin
          fail("cmd_req still high with core_busy");
        end
      end
    join
    ctrl_cycles(4);
    core_busy = 1'b0;
    ack_delay = 4;
    ctrl_cycles(2);
    issue_command(32'd9, OKAY);

    // busy caught at the command handshake (address and data already held)
    section("busy caught at the command handshake (address and data already held)");
    takes_before = takes;
    fork
      issue_command(32'd10, SLVERR);
      begin
        while (!(axi_wvalid && axi_wready)) begin
          @(posedge clk_ctrl);
        end
        #1 core_busy = 1'b1;
      end
    join
    checks++;
    if (takes != takes_before) begin
      fail("command sent while core_busy");
    end
    ctrl_cycles(2);
    core_busy = 1'b0;
    ctrl_cycles(2);

    // control reset in each cycle of a command handshake
    section("control reset in each cycle of a command handshake");
    for (int delay = 1; delay < 3; delay++) begin
      ack_delay = delay * 3;
      for (int offset = 0; offset < 14; offset++) begin
        write_ok(12'h010, {12'd0, 4'(offset % 4), 5'd0, 11'(300 + offset)}, 4'hF, OKAY);
        write_ok(12'h014, 32'(offset), 4'hF, OKAY);
        write_ok(12'h018, 32'h5000_0000 + 32'(offset), 4'hF, OKAY);
        takes_before = takes;
        b_before = b_count;
        axi_awvalid = 1'b1;
        axi_awaddr = 12'h01C;
        axi_wvalid = 1'b1;
        axi_wdata = 32'(1000 + offset);
        axi_wstrb = 4'hF;
        while (axi_awvalid || axi_wvalid) begin
          @(posedge clk_ctrl);
          aw_done = axi_awready;
          w_done = axi_wready;
          #100;
          if (aw_done) begin
            axi_awvalid = 1'b0;
          end
          if (w_done) begin
            axi_wvalid = 1'b0;
          end
        end
        repeat (offset) @(posedge clk_ctrl);
        #100 reset_ctrl(4);
        issue_command(32'd33, OKAY);
        check_outputs_known("after control reset");
        checks++;
        if (b_at_reset != b_before) begin
          outcome_answered++;
          if (takes != takes_before + 2) begin
            fail($sformatf("offset %0d: answered command not taken once", offset));
          end
        end else if (takes == takes_before + 2) begin
          outcome_taken++;
        end else if (takes == takes_before + 1) begin
          outcome_dropped++;
        end else begin
          fail($sformatf("offset %0d: %0d takes", offset, takes - takes_before));
        end
        checks++;
        if (b_count != b_at_reset + 1) begin
          fail($sformatf("offset %0d: response sent for the command cut by the control reset", offset));
        end
        checks++;
        if (taken.session != 11'd33 || taken.mss != 11'd0 || taken.dialect != 4'd0 || taken.firm != 24'd0 || taken.first_seq != 32'd0) begin
          fail($sformatf("offset %0d: command after control reset not sent whole", offset));
        end
        read_check(12'h020, 32'd0, OKAY);
      end
    end
    checks++;
    if (outcome_answered == 0 || outcome_taken == 0 || outcome_dropped == 0) begin
      fail("control reset did not meet every phase of the command handshake");
    end
    $display("CTRL control reset outcomes: %0d answered, %0d taken without answer, %0d dropped", outcome_answered, outcome_taken, outcome_dropped);
    ack_delay = 4;

    // every response exactly once with bready and rready toggling
    section("every response exactly once with bready and rready toggling");
    for (int mode = 1; mode <= 2; mode++) begin
      int reads_before;
      int writes_before;
      ready_mode = mode;
      reads_before = r_count;
      writes_before = b_count;
      for (int n = 0; n < 20; n++) begin
        write_ok(12'h018, 32'(n * 3 + mode), 4'hF, OKAY);
        read_check(12'h018, 32'(n * 3 + mode), OKAY);
        read_check(12'h01C, 32'd0, SLVERR);
      end
      write_ok(12'h010, {12'd0, 4'd1, 5'd0, 11'd600}, 4'hF, OKAY);
      issue_command(32'd44, OKAY);
      issue_command(32'h8000_002C, OKAY);
      read_check(12'h02C, {12'd0, 4'd1, 5'd0, 11'd600}, OKAY);
      checks++;
      if (r_count != reads_before + 41 || b_count != writes_before + 23) begin
        fail($sformatf("mode %0d: %0d reads and %0d writes answered", mode, r_count - reads_before, b_count - writes_before));
      end
    end
    ready_mode = 0;

    // read and write in progress at the same time
    section("read and write in progress at the same time");
    fork
      write_ok(12'h014, 32'h0012_3456, 4'hF, OKAY);
      read_check(12'h000, expected_id, OKAY);
    join
    read_check(12'h014, 32'h0012_3456, OKAY);

    // counters against counting
    section("counters against counting");
    counting = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 7; k++) begin
        counter_read_bounded(k);
      end
    end
    counting = 1'b0;
    ctrl_cycles(2);
    for (int k = 0; k < 7; k++) begin
      expect32($sformatf("counter %0d against reference", k), counter_value(k), model_counts[k]);
      read_check(12'h100 + 12'(4 * k), model_counts[k], OKAY);
    end
    checks++;
    if (model_counts[6] == 32'd0) begin
      fail("no reject counted");
    end
    write_ok(12'h118, 32'h0, 4'hF, SLVERR);
    write_ok(12'h118, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect32("rejects after writes", rejects, model_counts[6]);
    read_check(12'h118, model_counts[6], OKAY);

    // control reset leaves the counters and clears CONTROL, core reset clears them and keeps CONTROL
    section("control reset leaves the counters and clears CONTROL, core reset clears them and keeps CONTROL");
    write_ok(12'h008, 32'h0000_0001, 4'h1, OKAY);
    expect_hold("before control reset", 1'b1);
    data = events;
    reset_ctrl(4);
    expect32("events after control reset", events, data);
    expect_hold("after control reset", 1'b0);
    read_check(12'h008, 32'd0, OKAY);
    write_ok(12'h008, 32'h0000_0001, 4'h1, OKAY);
    @(posedge clk_core);
    #100 rst_core = 1'b1;
    core_busy = 1'b1;
    repeat (4) @(posedge clk_core);
    #100 rst_core = 1'b0;
    core_busy = 1'b0;
    for (int k = 0; k < 7; k++) begin
      expect32($sformatf("counter %0d after core reset", k), counter_value(k), 32'd0);
    end
    expect_hold("after core reset", 1'b1);
    read_check(12'h008, 32'h0000_0001, OKAY);

    // wrap at 2^32
    section("wrap at 2^32");
    @(posedge clk_core);
    #100 u_counters.beats = 32'hFFFF_FFFE;
    force_beat = 1'b1;
    count_beat = 1'b1;
    repeat (3) @(posedge clk_core);
    #100 expect32("beats wrap", beats, 32'd1);
    force_beat = 1'b0;
    count_beat = 1'b0;
    @(posedge clk_core);
    #100 u_counters.rejects = 32'hFFFF_FFFF;
    force_reject = 1'b1;
    count_reject = 1'b1;
    repeat (2) @(posedge clk_core);
    #100 expect32("rejects wrap", rejects, 32'd1);
    force_reject = 1'b0;
    count_reject = 1'b0;

    ctrl_cycles(2);
    if (errors == 0) begin
      $display("CTRL PASS %0d checks", checks);
    end else begin
      $display("CTRL FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #400_000_000;
    $display("CTRL FAIL watchdog");
    $finish;
  end

endmodule
