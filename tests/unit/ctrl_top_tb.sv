// Control path through the full block: commands against the real sequencer, counters, resets
`timescale 1ps/1ps

module ctrl_top_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk_core;
  logic         clk_ctrl;
  logic         rst_core_n;
  logic         rst_ctrl_n;
  logic         ev_valid;
  logic         ev_ready;
  logic [255:0] ev_data;
  logic         eg_valid;
  logic         eg_ready;
  logic [511:0] eg_data;
  logic [63:0]  eg_side;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int errors = 0;
  int checks = 0;
  int b_count = 0;
  int r_count = 0;
  int beats_seen = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  dronero_ore dut (.*);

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

  always @(posedge clk_ctrl) begin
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

  always @(posedge clk_core) begin
    if (eg_valid && eg_ready) begin
      beats_seen++;
    end
  end

  task automatic ctrl_cycles(input int n);
    repeat (n) @(posedge clk_ctrl);
    #100;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int start;
    logic aw_done;
    logic w_done;
    start = b_count;
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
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
    while (b_count == start) begin
      @(posedge clk_ctrl);
      #100;
    end
    resp = last_bresp;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    checks++;
    if (resp !== want) begin
      fail($sformatf("write %03h: bresp %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] want);
    // want of all ones only fetches the value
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
    if (want !== -1) begin
      expect32($sformatf("read %03h", addr), last_rdata, want);
    end
  endtask

  task automatic read_okay(input logic [11:0] addr, input logic [31:0] want);
    read_check(addr, want);
    checks++;
    if (last_rresp !== OKAY) begin
      fail($sformatf("read %03h: rresp %0d, expected %0d", addr, last_rresp, OKAY));
    end
  endtask

  task automatic wait_ready;
    while (!axi_awready) begin
      @(posedge clk_ctrl);
      #100;
    end
  endtask

  task automatic send_event(input logic [10:0] session, input logic [1:0] ev_type = 2'd0);
    ev_valid = 1'b1;
    ev_data = '0;
    ev_data[10:0] = session;
    ev_data[12:11] = ev_type;
    ev_data[79:16] = 64'h1111_2222_3333_4444;
    do begin
      @(posedge clk_core);
    end while (!ev_ready);
    #100 ev_valid = 1'b0;
  endtask

  task automatic check_known(input string when);
    checks++;
    if ((^{ev_ready, eg_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, scan_out}) === 1'bx) begin
      fail($sformatf("control output unknown %s", when));
    end
  endtask

  logic [1:0]  resp;
  logic [31:0] cut_profile;

  initial begin
    ev_valid = 1'b0;
    ev_data = '0;
    eg_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;

    // both resets, then the sweep
    ctrl_cycles(6);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    ctrl_cycles(4);
    check_known("after reset");
    checks++;
    if (axi_awready || axi_arready) begin
      fail("AXI ready during the sweep");
    end
    wait_ready;
    check_known("after the sweep");
    read_check(12'h000, 32'h4F52_4503);
    read_okay(12'h008, 32'd0);

    // load session 100, then read it back
    write_ok(12'h010, {12'd0, 4'd1, 5'd0, 11'd1460}, OKAY);
    write_ok(12'h014, 32'h0077_8899, OKAY);
    write_ok(12'h018, 32'd1000, OKAY);
    write_ok(12'h01C, 32'd100, OKAY);
    write_ok(12'h01C, 32'h8000_0064, OKAY);
    read_check(12'h020, 32'd1000);
    read_check(12'h024, 32'd0);
    read_check(12'h028, 32'd0);
    read_check(12'h02C, {12'd0, 4'd1, 5'd0, 11'd1460});
    read_check(12'h030, 32'h0077_8899);

    // five events, dialect 1 acknowledgments of 48 bytes
    for (int n = 0; n < 5; n++) begin
      send_event(11'd100);
    end
    send_event(11'd7);
    ctrl_cycles(12);
    write_ok(12'h01C, 32'h8000_0064, OKAY);
    read_check(12'h020, 32'd1005);
    read_check(12'h024, 32'd240);
    read_check(12'h028, 32'd240);
    read_check(12'h100, 32'd6);
    read_check(12'h104, 32'd5);
    read_check(12'h108, 32'(beats_seen));
    read_check(12'h10C, 32'd1);
    read_check(12'h110, 32'd0);
    read_check(12'h114, 32'd0);
    read_check(12'h118, 32'd0);

    // rejects of an open session, a closed one and a dialect 2 session without the hint
    write_ok(12'h010, {12'd0, 4'd2, 5'd0, 11'd1460}, OKAY);
    write_ok(12'h01C, 32'd101, OKAY);
    send_event(11'd100, 2'd2);
    send_event(11'd100, 2'd2);
    send_event(11'd7, 2'd2);
    send_event(11'd101, 2'd2);
    send_event(11'd101, 2'd3);
    ctrl_cycles(12);
    read_check(12'h118, 32'd3);
    read_check(12'h10C, 32'd2);
    read_check(12'h114, 32'd2);
    write_ok(12'h118, 32'd0, SLVERR);
    read_check(12'h118, 32'd3);

    // a refused load is answered without reaching the core
    write_ok(12'h010, {12'd0, 4'd0, 5'd0, 11'd100}, OKAY);
    write_ok(12'h01C, 32'd100, SLVERR);
    write_ok(12'h01C, 32'h8000_0064, OKAY);
    read_check(12'h02C, {12'd0, 4'd1, 5'd0, 11'd1460});

    // core reset alone during a command answers SLVERR and closes the port, and keeps CONTROL
    write_ok(12'h008, 32'h0000_0001, OKAY);
    write_ok(12'h010, {12'd0, 4'd2, 5'd0, 11'd536}, OKAY);
    fork
      write_ok(12'h01C, 32'd200, SLVERR);
      begin
        while (!(axi_wvalid && axi_wready)) begin
          @(posedge clk_ctrl);
        end
        #100 rst_core_n = 1'b0;
        ctrl_cycles(3);
        rst_core_n = 1'b1;
      end
    join
    check_known("after core reset");
    wait_ready;
    read_okay(12'h008, 32'h0000_0001);
    read_check(12'h100, 32'd0);
    write_ok(12'h01C, 32'h8000_0064, OKAY);
    read_check(12'h020, 32'd0);
    read_check(12'h02C, 32'd0);

    // control reset alone in the middle of a command, which also clears CONTROL
    write_ok(12'h018, 32'd77, OKAY);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h01C;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd300;
    ctrl_cycles(2);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    rst_ctrl_n = 1'b0;
    ctrl_cycles(4);
    rst_ctrl_n = 1'b1;
    ctrl_cycles(2);
    check_known("after control reset");
    checks++;
    if (axi_bvalid) begin
      fail("response after control reset");
    end
    read_check(12'h018, 32'd0);
    read_okay(12'h008, 32'd0);

    // the cut load of session 300 is either whole or absent
    write_ok(12'h01C, 32'h8000_012C, OKAY);
    read_check(12'h02C, -1);
    cut_profile = last_rdata;
    read_check(12'h020, cut_profile == 32'd0 ? 32'd0 : 32'd77);
    checks++;
    if (cut_profile != 32'd0 && cut_profile != {12'd0, 4'd2, 5'd0, 11'd536}) begin
      fail("cut load taken in part");
    end
    $display("CTRL control reset cut a load that was %s", cut_profile == 32'd0 ? "dropped" : "taken whole");

    if (errors == 0) begin
      $display("CTRL PASS %0d checks", checks);
    end else begin
      $display("CTRL FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("CTRL FAIL watchdog");
    $finish;
  end

endmodule
