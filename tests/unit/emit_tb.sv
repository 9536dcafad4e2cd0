// Unit testbench for ore_emit

module emit_tb;
  import ore_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         disp_valid = 1'b0;
  dispatch_t    disp = 'x;
  logic         disp_ready;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic [511:0] eg_data;
  logic [63:0]  eg_side;
  logic         stall;
  logic         space;
  logic         egress_hold = 1'b0;
  logic         hold_core;
  logic         count_beat;
  logic         count_message;

  ore_emit dut (.*);

  always #1 clk = ~clk;

  // Reference message, written from the layout tables
  function automatic logic [7:0] reference_length(input logic [1:0] ev_type, input logic [1:0] dialect);
    int base;
    base = (ev_type == TYPE_FILL) ? 48 : 40;
    case (dialect)
      2'd0: return 8'(base);
      2'd1: return 8'(base + 8);
      2'd2: return 8'(base + 40);
      default: return 8'd128;
    endcase
  endfunction

  function automatic logic [1023:0] put(input logic [1023:0] message, input int offset, input int bytes, input logic [255:0] value);
    logic [1023:0] result;
    result = message;
    for (int i = 0; i < bytes; i++) begin
      result[8*(offset+i) +: 8] = value[8*i +: 8];
    end
    return result;
  endfunction

  function automatic logic [1023:0] reference_message(input dispatch_t d);
    logic [1023:0] m;
    logic [7:0]    code;
    int            base;

    m = '0;
    case (d.ev.ev_type)
      TYPE_ACK: code = 8'h41;
      TYPE_FILL: code = 8'h46;
      TYPE_REJECT: code = 8'h4A;
      default: code = 8'h43;
    endcase
    m = put(m, 0, 2, 256'(reference_length(d.ev.ev_type, d.dialect)));
    m = put(m, 2, 1, 256'(code));
    m = put(m, 3, 1, 256'(d.dialect));
    m = put(m, 4, 4, 256'(d.seq));
    m = put(m, 8, 2, 256'(d.ev.session));
    m = put(m, 10, 3, 256'(d.firm));
    m = put(m, 13, 1, 256'({d.ev.last, d.ev.side}));
    m = put(m, 14, 8, 256'(d.ev.client_id));
    case (d.ev.ev_type)
      TYPE_ACK: begin
        m = put(m, 22, 8, 256'(d.ev.exchange_id));
        m = put(m, 30, 4, 256'(d.ev.price));
        m = put(m, 34, 4, 256'(d.ev.quantity));
        base = 40;
      end
      TYPE_FILL: begin
        m = put(m, 22, 8, 256'(d.ev.exchange_id));
        m = put(m, 30, 6, 256'(d.ev.xact_time));
        m = put(m, 36, 4, 256'(d.ev.price));
        m = put(m, 40, 4, 256'(d.ev.quantity));
        base = 48;
      end
      TYPE_REJECT: begin
        m = put(m, 22, 6, 256'(d.ev.xact_time));
        m = put(m, 28, 4, 256'(d.ev.quantity));
        base = 40;
      end
      default: begin
        m = put(m, 22, 8, 256'(d.ev.exchange_id));
        m = put(m, 30, 6, 256'(d.ev.xact_time));
        m = put(m, 36, 4, 256'(d.ev.quantity));
        base = 40;
      end
    endcase
    if (d.dialect >= 2'd1) begin
      m = put(m, base, 4, 256'(d.ring));
      m = put(m, base + 4, 2, 256'(d.mss));
      m = put(m, base + 6, 2, 256'(d.fill));
    end
    if (d.dialect >= 2'd2) begin
      m = put(m, base + 8, 32, d.ev);
    end
    return m;
  endfunction

  function automatic logic [15:0] reference_checksum(input logic [511:0] data);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 32; i++) begin
      sum = sum + {16'd0, data[16*i +: 8], data[16*i+8 +: 8]};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    end
    return sum[15:0];
  endfunction

  // Expected beats and scoreboard
  logic [511:0] expected_data[$];
  logic [63:0]  expected_side[$];
  longint       expected_first[$];
  longint       cycle = 0;
  int           errors = 0;
  int           beats_seen = 0;
  int           messages_taken = 0;
  int           beats_owed = 0;
  int           inject_at = -1;
  logic         exact_latency = 1'b1;
  logic         hold_seen = 1'b0;
  longint       last_take = -1;
  logic         beat_waiting = 1'b0;
  logic [511:0] waiting_data;
  logic [63:0]  waiting_side;

  task automatic expect_beat(input dispatch_t d, input logic [1023:0] m, input int position, input int first_lane, input int count,
                             input logic seg_start, input logic seg_end);
    logic [511:0] data;
    side_t        side;
    data = '0;
    for (int k = 0; k < count; k++) begin
      data[8*(first_lane+k) +: 8] = m[8*(position+k) +: 8];
    end
    side.session = d.ev.session;
    side.count = 7'(count);
    side.first_lane = 3'(first_lane);
    side.seg_start = seg_start;
    side.seg_end = seg_end;
    side.msg_start = (position == 0);
    side.msg_end = (position + count == int'(d.length));
    side.msg_type = d.ev.ev_type;
    side.checksum = reference_checksum(data);
    side.ring = d.ring + 21'(position);
    expected_data.push_back(data);
    expected_side.push_back(side);
  endtask

  task automatic expect_message(input dispatch_t d);
    logic [1023:0] m;
    int            length;
    int            cut;
    int            position;
    int            lane;
    int            count;
    m = reference_message(d);
    length = int'(d.length);
    cut = int'(d.cut);
    position = 0;
    lane = int'(d.fill) % 8;
    while (position < cut) begin
      count = (64 - lane < cut - position) ? 64 - lane : cut - position;
      expect_beat(d, m, position, lane, count, position == 0 && d.fill == 0, position + count == cut && d.seg_end);
      position += count;
      lane = 0;
    end
    while (position < length) begin
      count = (64 < length - position) ? 64 : length - position;
      expect_beat(d, m, position, 0, count, position == cut, 1'b0);
      position += count;
    end
  endtask

  // Record the way the sequencer would hand it over
  function automatic dispatch_t make_record(input logic [1:0] ev_type, input logic [1:0] dialect, input int mss, input int fill);
    dispatch_t d;
    int        length;
    int        total;
    d.ev = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    d.ev.ev_type = ev_type;
    d.ev.long_hint = dialect[1];
    d.seq = $urandom;
    d.ring = 21'($urandom);
    d.fill = 11'(fill);
    d.mss = 11'(mss);
    d.dialect = dialect;
    d.firm = 24'($urandom);
    length = int'(reference_length(ev_type, dialect));
    total = fill + length;
    d.length = 8'(length);
    d.split = (total > mss);
    d.seg_end = (total >= mss);
    d.cut = d.split ? 8'(mss - fill) : 8'(length);
    return d;
  endfunction

  // Stimulus queue
  logic [$bits(dispatch_t)-1:0] stimulus[$];
  int        valid_percent = 100;
  int        ready_mode = 0;

  logic disp_taken = 1'b0;

  always @(negedge clk) begin
    if (!rst && (!disp_valid || disp_taken)) begin
      if (stimulus.size() > 0 && ($urandom % 100) < valid_percent) begin
        disp = stimulus.pop_front();
        disp_valid = 1'b1;
      end else begin
        disp_valid = 1'b0;
      end
    end
    case (ready_mode)
      0: eg_ready = 1'b1;
      1: eg_ready = ~eg_ready;
      default: eg_ready = ($urandom % 100) < 60;
    endcase
  end

  // Takes, transfers and checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    disp_taken = !rst && disp_valid && disp_ready;
    if (disp_taken) begin
      expect_message(disp);
      expected_first.push_back(cycle + 4);
      messages_taken++;
      last_take = cycle;
    end

    // Egress hold
    // hold_core is the bit one core cycle late, and no message may be taken
    // while it is high. Counted from the edge at which the bit changes, that
    // allows a take at edge 1 after a set and none again before edge 2 after
    // the clear.
    if (!rst && hold_core !== hold_seen) begin
      $display("ERROR cycle %0d: hold_core %b with the bit %b a cycle earlier", cycle, hold_core, hold_seen);
      errors++;
    end
    if (disp_taken && (hold_core || hold_seen)) begin
      $display("ERROR cycle %0d: message taken while held", cycle);
      errors++;
    end
    hold_seen <= egress_hold;

    // A beat on the port stays as it is until it is transferred
    if (!rst && beat_waiting && !(eg_valid && eg_data === waiting_data && eg_side === waiting_side)) begin
      $display("ERROR cycle %0d: beat withdrawn or changed before eg_ready", cycle);
      errors++;
    end
    beat_waiting <= !rst && eg_valid && !eg_ready;
    waiting_data <= eg_data;
    waiting_side <= eg_side;

    if (!rst && eg_valid && eg_ready) begin
      beats_seen++;
      if (expected_data.size() == 0) begin
        $display("ERROR cycle %0d: beat with none expected", cycle);
        errors++;
      end else begin
        logic [511:0] want_data;
        logic [63:0]  want_side;
        want_data = expected_data.pop_front();
        want_side = expected_side.pop_front();
        if (beats_seen == inject_at) begin
          want_data[0] = ~want_data[0];
        end
        if (eg_data !== want_data || eg_side !== want_side) begin
          $display("ERROR cycle %0d: beat %0d data %0s side got %h want %h", cycle, beats_seen,
                   (eg_data === want_data) ? "ok" : "wrong", eg_side, want_side);
          errors++;
        end
        if (eg_side[23]) begin
          longint due;
          due = expected_first.pop_front();
          if (exact_latency ? (cycle != due) : (cycle < due)) begin
            $display("ERROR cycle %0d: first beat due at %0d", cycle, due);
            errors++;
          end
        end
      end
    end
    // Icarus misreads $isunknown of one wide concatenation, so each output is checked alone
    if (!rst && ($isunknown(disp_ready) || $isunknown(eg_valid) || $isunknown(eg_data) || $isunknown(eg_side)
                 || $isunknown(stall) || $isunknown(space) || $isunknown(count_beat) || $isunknown(count_message)
                 || $isunknown(hold_core))) begin
      $display("ERROR cycle %0d: unknown output, ready %b valid %b stall %b counts %b%b hold %b side %h", cycle,
               disp_ready, eg_valid, stall, count_beat, count_message, hold_core, eg_side);
      errors++;
    end
  end

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((stimulus.size() > 0 || expected_data.size() > 0 || disp_valid) && wait_cycles < 100000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (8) @(posedge clk);
    if (expected_data.size() != 0 || stimulus.size() != 0) begin
      $display("ERROR: %0d beats still owed", expected_data.size());
      errors++;
    end
  endtask

  // Scenarios
  task automatic layouts();
    for (int t = 0; t < 4; t++) begin
      for (int dialect = 0; dialect < 4; dialect++) begin
        for (int offset = 0; offset < 8; offset++) begin
          stimulus.push_back(make_record(2'(t), 2'(dialect), 2047, 8 * ($urandom % 100) + offset));
        end
      end
    end
  endtask

  task automatic splits();
    for (int m = 0; m < 2; m++) begin
      int mss;
      mss = (m == 0) ? 128 : 2047;
      for (int t = 0; t < 4; t++) begin
        for (int dialect = 0; dialect < 4; dialect++) begin
          for (int delta = -1; delta <= 1; delta++) begin
            int fill;
            fill = mss + delta - int'(reference_length(2'(t), 2'(dialect)));
            if (fill >= 0 && fill < mss) begin
              stimulus.push_back(make_record(2'(t), 2'(dialect), mss, fill));
            end
          end
        end
      end
    end
  endtask

  task automatic long_messages();
    for (int fill = 0; fill < 128; fill++) begin
      stimulus.push_back(make_record(2'($urandom), 2'd3, 128, fill));
    end
    // Ring offsets that wrap inside the message
    for (int offset = 0; offset < 8; offset++) begin
      dispatch_t d;
      d = make_record(2'($urandom), 2'd3, 2047, 8 + offset);
      d.ring = 21'h1FFFFF - 21'(offset * 9);
      stimulus.push_back(d);
    end
  endtask

  // Beats whose sum is 0x0000 and 0xFFFF: the second part of a 128-byte
  // acknowledgment at fill 50 holds event bytes 30 and 31, then padding.
  task automatic checksum_corners();
    dispatch_t d;
    if (reference_checksum({496'd0, 16'hFFFF}) != 16'hFFFF || reference_checksum({480'd0, 16'h0080, 16'h0080}) != 16'h0001) begin
      $display("ERROR: reference checksum");
      errors++;
    end
    for (int value = 0; value < 2; value++) begin
      d = make_record(TYPE_ACK, 2'd3, 128, 50);
      d.ev.quantity[31:16] = value ? 16'hFFFF : 16'h0000;
      stimulus.push_back(d);
    end
  endtask

  task automatic random_mix(input int count);
    for (int i = 0; i < count; i++) begin
      int mss;
      mss = 128 + ($urandom % 1920);
      stimulus.push_back(make_record(2'($urandom), 2'($urandom), mss, $urandom % mss));
    end
  endtask

  // Reset with the port held low and the skid entry full
  task automatic reset_held();
    ready_mode = 3;
    valid_percent = 100;
    random_mix(20);
    force eg_ready = 1'b0;
    repeat (30) @(posedge clk);
    if (!eg_valid || !dut.u_egress.skid_valid) begin
      $display("ERROR: skid entry not full before reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b1;
    stimulus.delete();
    disp_valid = 1'b0;
    disp = 'x;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    expected_data.delete();
    expected_side.delete();
    expected_first.delete();
    if (eg_valid !== 1'b0 || $isunknown(eg_data) || $isunknown(eg_side)) begin
      $display("ERROR: egress not cleared by reset");
      errors++;
    end
    release eg_ready;
    ready_mode = 0;
    exact_latency = 1'b1;
    random_mix(200);
    drain();
    $display("reset with port held: %0d messages, %0d beats, %0d errors", messages_taken, beats_seen, errors);
  endtask

  // Egress hold set at a different point of a message stream in each round,
  // kept until the taken messages have left, then cleared with a message
  // waiting. Odd rounds set it with a beat waiting on the port and eg_ready
  // held low, and go on with eg_ready random.
  task automatic hold_cases(input int rounds);
    int owed_at_sets;
    int waiting_at_sets;
    owed_at_sets = 0;
    waiting_at_sets = 0;
    for (int round = 0; round < rounds; round++) begin
      int     taken_at_set;
      longint clear_at;

      ready_mode = (round % 2 == 0) ? 0 : 2;
      exact_latency = (ready_mode == 0);
      valid_percent = 100;
      random_mix(60);
      repeat (3 * round + 2) @(negedge clk);
      if (round % 2 == 1) begin
        force eg_ready = 1'b0;
        repeat (2) @(negedge clk);
        if (!eg_valid) begin
          $display("ERROR round %0d: no beat waiting on the port at the set", round);
          errors++;
        end
        waiting_at_sets++;
      end
      egress_hold = 1'b1;
      taken_at_set = messages_taken;
      owed_at_sets += expected_data.size();
      repeat (8) @(negedge clk);
      if (round % 2 == 1) begin
        release eg_ready;
      end
      repeat (52) @(negedge clk);
      if (messages_taken > taken_at_set + 1) begin
        $display("ERROR round %0d: %0d messages taken after the set", round, messages_taken - taken_at_set);
        errors++;
      end
      if (expected_data.size() != 0 || eg_valid) begin
        $display("ERROR round %0d: %0d beats of taken messages still owed while held", round, expected_data.size());
        errors++;
      end
      if (!disp_valid) begin
        $display("ERROR round %0d: no message waiting at the clear", round);
        errors++;
      end

      ready_mode = 0;
      repeat (2) @(negedge clk);
      exact_latency = 1'b1;
      egress_hold = 1'b0;
      clear_at = cycle;
      repeat (2) @(negedge clk);
      if (last_take != clear_at + 1) begin
        $display("ERROR round %0d: take expected at cycle %0d, edge 2 of the clear, last take at cycle %0d", round,
                 clear_at + 1, last_take);
        errors++;
      end
      drain();
    end
    $display("hold: %0d rounds, %0d beats owed at the sets, %0d sets with a beat waiting on the port, %0d messages, %0d beats, %0d errors",
             rounds, owed_at_sets, waiting_at_sets, messages_taken, beats_seen, errors);
  endtask

  task automatic finish();
    $display("total: %0d messages, %0d beats, %0d errors", messages_taken, beats_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endtask

  int   taken_before;
  int   seen_before;
  int   window;
  int   rate_expected;

  initial begin
    if (!$value$plusargs("inject=%d", inject_at)) begin
      inject_at = -1;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Layouts, fill mod 8, splits and long messages, each message at edge + 4
    layouts();
    splits();
    long_messages();
    checksum_corners();
    drain();
    $display("directed: %0d messages, %0d beats, %0d errors", messages_taken, beats_seen, errors);

    // Short run for the four-state simulator
    if ($test$plusargs("short")) begin
      hold_cases(2);
      reset_held();
      finish();
    end

    // Sustained rate for short unsplit messages
    for (int i = 0; i < 400; i++) begin
      stimulus.push_back(make_record(2'($urandom), 2'($urandom % 2), 2047, 8 * ($urandom % 200)));
    end
    repeat (50) @(posedge clk);
    taken_before = messages_taken;
    seen_before = beats_seen;
    window = 200;
    repeat (window) @(posedge clk);
    rate_expected = (LANES > 1) ? window : window / 2;
    $display("rate: %0d messages and %0d beats in %0d cycles, lanes %0d", messages_taken - taken_before,
             beats_seen - seen_before, window, LANES);
    if (messages_taken - taken_before < rate_expected - 1) begin
      $display("ERROR: rate below %0d", rate_expected);
      errors++;
    end
    drain();

    // Backpressure
    exact_latency = 1'b0;
    for (int mode = 1; mode <= 2; mode++) begin
      ready_mode = mode;
      valid_percent = 70;
      layouts();
      splits();
      long_messages();
      random_mix(1000);
      drain();
      $display("ready mode %0d: %0d messages, %0d beats, %0d errors", mode, messages_taken, beats_seen, errors);
    end

    hold_cases(8);
    reset_held();
    finish();
  end

  initial begin
    #400000;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
