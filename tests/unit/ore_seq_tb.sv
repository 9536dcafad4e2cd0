// Unit testbench of the sequencer against a reference of the record update
`timescale 1ns/1ps
module ore_seq_tb;
  import ore_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [255:0] ev_data = '0;
  logic        cmd_req = 1'b0;
  command_t    cmd = '0;
  logic        cmd_ack;
  record_t     read_record;
  profile_t    read_profile;
  logic        busy;
  logic        disp_valid;
  dispatch_t   disp;
  logic        disp_ready = 1'b1;
  logic        stall = 1'b0;
  logic        egress_space = 1'b1;
  logic        hold_core = 1'b0;
  logic        egress_hold = 1'b0;
  logic        count_event;
  logic        count_dropped;
  logic        count_hint_miss;
  logic        count_reject;

  always #0.588 clk = ~clk;

  ore_seq dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .cmd_req(cmd_req),
    .cmd(cmd),
    .cmd_ack(cmd_ack),
    .read_record(read_record),
    .read_profile(read_profile),
    .busy(busy),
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

  // Reference state
  record_t   ref_record [SESSIONS];
  profile_t  ref_profile [SESSIONS];
  logic [$bits(dispatch_t)-1:0] expected [$];
  record_t   expected_read_record;
  profile_t  expected_read_profile;
  int        errors = 0;
  int        accepted = 0;
  int        messages = 0;
  int        dropped_expected = 0;
  int        dropped_seen = 0;
  int        misses_expected = 0;
  int        misses_seen = 0;
  int        rejects_expected = 0;
  int        rejects_seen = 0;
  int        events_seen = 0;
  int        waits_in_row = 0;
  int        longest_wait = 0;
  int        most_buffered = 0;
  int        cycles = 0;
  dispatch_t front;
  int        drained_on_hit = 0;
  int        accept_cycle [$];
  int        beat_ready [$];
  int        beat_accept [$];
  int        latency_most = 0;
  logic      latency_check = 1'b0;
  int        from_self = 0;
  int        from_up = 0;
  int        from_wb = 0;
  int        from_copy = 0;

  // Egress model state
  logic      egress_model = 1'b0;
  logic      eg_ready = 1'b1;
  logic      force_low = 1'b0;
  int        model_pending = 0;
  int        model_tag = -1;
  logic      sp_full = 1'b0;
  int        sp_tag = -1;
  logic      ck_full = 1'b0;
  int        ck_tag = -1;
  logic      port_full = 1'b0;
  int        port_tag = -1;
  logic      skid_full = 1'b0;
  int        skid_tag = -1;
  logic      took = 1'b0;
  int        took_beats = 0;
  int        took_tag = -1;
  int        last_low = -1;
  int        set_edge [$];
  int        clear_edge [$];
  int        judged = 0;
  int        judged_most = 0;
  int        stalled_cycles = 0;
  int        held_cycles = 0;
  logic      model_done = 1'b0;
  int        model_events = 8000;
  logic      model_hold = 1'b0;
  logic      lane_busy = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10 || (errors % 1000 == 0))
      $display("ERROR %0t: %s", $time, text);
  endtask

  // Reference record update
  task automatic model_event(input event_t ev);
    record_t     rec;
    profile_t    prof;
    dispatch_t   message;
    logic [11:0] sum;
    rec = ref_record[ev.session];
    prof = ref_profile[ev.session];
    accepted++;
    if (prof.mss == 11'd0) begin
      dropped_expected++;
      return;
    end
    message.ev = ev;
    message.seq = rec.next_seq;
    message.ring = rec.ring;
    message.fill = rec.fill;
    message.mss = prof.mss;
    message.dialect = prof.dialect[1:0];
    message.firm = prof.firm;
    message.length = message_length(ev.ev_type, prof.dialect[1:0]);
    sum = 12'(rec.fill) + 12'(message.length);
    message.seg_end = (sum >= 12'(prof.mss));
    message.split = (sum > 12'(prof.mss));
    message.cut = message.split ? 8'(prof.mss - rec.fill) : message.length;
    expected.push_back(message);
    accept_cycle.push_back(cycles);
    if (message.length > 8'd56 && !ev.long_hint)
      misses_expected++;
    if (ev.ev_type == 2'd2)
      rejects_expected++;
    rec.next_seq = rec.next_seq + 32'd1;
    rec.ring = rec.ring + 21'(message.length);
    rec.fill = message.split ? 11'(sum - 12'(prof.mss)) : (message.seg_end ? 11'd0 : 11'(sum));
    ref_record[ev.session] = rec;
  endtask

  task automatic model_command(input command_t c);
    if (c.read) begin
      expected_read_record = ref_record[c.session];
      expected_read_profile = ref_profile[c.session];
    end else begin
      ref_profile[c.session] = {c.mss, c.dialect, c.firm};
      ref_record[c.session] = {c.first_seq, 21'd0, 11'd0};
    end
  endtask

  // Monitor
  always @(posedge clk) begin
    if (!rst) begin
      cycles++;
      if (beat_ready.size() != 0 && beat_ready[0] <= cycles && !stall) begin
        if (beat_accept[0] >= 0) begin
          if (latency_check && cycles - beat_accept[0] > latency_most)
            latency_most = cycles - beat_accept[0];
          if (latency_check && cycles - beat_accept[0] > 12)
            fail($sformatf("first beat %0d cycles after acceptance", cycles - beat_accept[0]));
        end
        void'(beat_ready.pop_front());
        void'(beat_accept.pop_front());
      end
      took = 1'b0;
      if (ev_valid && ev_ready)
        model_event(event_t'(ev_data));
      if (dut.take_command)
        model_command(cmd);
      if (disp_valid && disp_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected message for session %0d", disp.ev.session));
        end else begin
          front = expected[0];
          if (disp !== front)
            fail($sformatf("session %0d: got seq %0d ring %0d fill %0d cut %0d split %0b end %0b, expected seq %0d ring %0d fill %0d cut %0d split %0b end %0b",
                 disp.ev.session, disp.seq, disp.ring, disp.fill, disp.cut, disp.split, disp.seg_end,
                 front.seq, front.ring, front.fill, front.cut, front.split, front.seg_end));
          void'(expected.pop_front());
          messages++;
          took = 1'b1;
          took_tag = accept_cycle.pop_front();
          took_beats = message_beats(disp);
          queue_beats(disp, took_tag);
        end
      end
      if (count_dropped)
        dropped_seen++;
      if (count_hint_miss)
        misses_seen++;
      if (count_reject)
        rejects_seen++;
      if (count_event)
        events_seen++;
      if ((^{ev_ready, cmd_ack, busy, disp_valid, count_event, count_dropped, count_hint_miss, count_reject}) === 1'bx)
        fail($sformatf("control output unknown after reset: %b", {ev_ready, cmd_ack, busy, disp_valid, count_event, count_dropped, count_hint_miss, count_reject}));
      if (dut.in_wait) begin
        waits_in_row++;
        if (waits_in_row > longest_wait)
          longest_wait = waits_in_row;
      end else begin
        waits_in_row = 0;
      end
      if (32'(dut.buffer_count[dut.in_bank]) > most_buffered)
        most_buffered = 32'(dut.buffer_count[dut.in_bank]);
      if (egress_model)
        egress_step();
    end
  end

  // Egress stand-in: the first beat can leave four edges after the lanes take
  // the message, and one beat leaves per cycle.
  function automatic int message_beats(input dispatch_t message);
    int first_part;
    int second_part;
    first_part = (int'(message.fill[2:0]) + int'(message.cut) + 63) / 64;
    second_part = message.split ? (int'(message.length) - int'(message.cut) + 63) / 64 : 0;
    return first_part + second_part;
  endfunction

  task automatic queue_beats(input dispatch_t message, input int accepted_at);
    for (int k = 0; k < message_beats(message); k++) begin
      beat_ready.push_back(cycles + 4);
      beat_accept.push_back(k == 0 ? accepted_at : -1);
    end
  endtask

  // Egress model
  // The packer takes a message when the skid entry is empty, hold_core is low
  // and at most the last beat of the previous one is still to be cut, and cuts
  // a beat per cycle while the entry is empty. SP and CK follow it, and the
  // port register and its skid entry behave as in ore_egress, so a take at
  // edge n gives a first beat at edge n+4 with eg_ready high. A first beat is
  // judged against the bound when eg_ready was high from the acceptance on
  // and no set of the hold could have kept it back.
  function automatic logic hold_judged(input int accepted, input int first_beat);
    for (int i = 0; i < set_edge.size(); i++) begin
      if ((clear_edge[i] < 0 || accepted <= clear_edge[i]) && first_beat > set_edge[i] + 5)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic egress_step();
    logic space;
    logic cut;
    int   cut_tag;
    logic push;
    logic port_free;

    space = !skid_full;
    if (!eg_ready)
      last_low = cycles;
    if (stall)
      stalled_cycles++;
    if (hold_core)
      held_cycles++;

    // Port and skid entry
    if (port_full && eg_ready && port_tag >= 0) begin
      if (last_low < port_tag && hold_judged(port_tag, cycles)) begin
        judged++;
        if (cycles - port_tag > judged_most)
          judged_most = cycles - port_tag;
        if (cycles - port_tag > 12)
          fail($sformatf("first beat %0d cycles after acceptance at edge %0d, with stalls or the hold", cycles - port_tag, port_tag));
      end
    end
    push = space && ck_full;
    port_free = !port_full || eg_ready;
    if (port_free)
      port_tag = skid_full ? skid_tag : ck_tag;
    if (space && !port_free)
      skid_tag = ck_tag;
    port_full = skid_full || push || (port_full && !eg_ready);
    skid_full = skid_full ? !eg_ready : (push && !port_free);

    // Packer, SP and CK
    cut = space && model_pending > 0;
    cut_tag = cut ? model_tag : -1;
    if (space) begin
      ck_full = sp_full;
      ck_tag = sp_tag;
      sp_full = cut;
      sp_tag = cut_tag;
    end
    if (took) begin
      model_pending = took_beats;
      model_tag = took_tag;
    end else if (cut) begin
      model_pending--;
      model_tag = -1;
    end
    model_hold = egress_hold;
    lane_busy = took;
  endtask

  // Inputs for the next cycle, from the model and from eg_ready
  int stall_left = 0;
  int stall_percent = 3;
  int stall_longest = 8;

  always @(negedge clk) begin
    if (egress_model) begin
      if (stall_left > 0) begin
        stall_left--;
        eg_ready = 1'b0;
      end else if ($urandom % 100 < stall_percent) begin
        stall_left = $urandom % stall_longest;
        eg_ready = 1'b0;
      end else begin
        eg_ready = 1'b1;
      end
      if (force_low)
        eg_ready = 1'b0;
      stall = port_full && !eg_ready;
      egress_space = !skid_full;
      hold_core = model_hold;
      disp_ready = !skid_full && model_pending <= 1 && !model_hold && !(LANES == 1 && lane_busy);
    end
  end

  // Egress hold
  // The bit is set for up to 30 cycles at a time. Half of the sets come with
  // eg_ready low from before the set, and half of those keep it low over the
  // clear, so that the skid entry is full when the hold ends.
  task automatic hold_round();
    logic low_at_set;
    idle(10 + $urandom % 60);
    low_at_set = ($urandom % 2 == 0);
    force_low = low_at_set;
    egress_hold = 1'b1;
    set_edge.push_back(cycles);
    clear_edge.push_back(-1);
    idle($urandom % 30);
    if (!low_at_set || $urandom % 2 == 0)
      force_low = 1'b0;
    egress_hold = 1'b0;
    clear_edge[clear_edge.size() - 1] = cycles;
    idle($urandom % 6);
    force_low = 1'b0;
  endtask

  // Buffer overflow
  for (genvar b = 0; b < BANKS; b++) begin : overflow
    always @(posedge clk) begin
      if (!rst && dut.bank[b].buffer.store && (&dut.bank[b].buffer.valid) && !(|dut.bank[b].buffer.insert_match))
        fail($sformatf("bank %0d buffer overflow", b));
      if (!rst && dut.in_advance && dut.in_bank == 3'(b) && dut.bank[b].buffer.drain && |(dut.bank[b].buffer.drain_select & dut.bank[b].buffer.lookup_match))
        drained_on_hit++;
    end
  end

  // Forwarding sources used
  always @(posedge clk) begin
    if (!rst && dut.mx_valid) begin
      if (dut.mx_self)
        from_self++;
    end
    if (!rst && dut.rd_valid) begin
      if (dut.rd_from_up)
        from_up++;
      else if (dut.rd_from_wb)
        from_wb++;
      else if (dut.rd_from_copy)
        from_copy++;
    end
  end

  // Stimulus
  function automatic logic [255:0] make_event(input int session, input int kind);
    event_t   ev;
    profile_t prof;
    prof = ref_profile[session];
    ev.quantity = $urandom;
    ev.price = $urandom;
    ev.xact_time = {$urandom, $urandom};
    ev.exchange_id = {$urandom, $urandom};
    ev.client_id = {$urandom, $urandom};
    ev.last = $urandom;
    ev.side = $urandom;
    ev.long_hint = (prof.dialect >= 4'd2);
    ev.ev_type = 2'(kind);
    ev.session = 11'(session);
    return ev;
  endfunction

  task automatic send(input int session, input int kind);
    ev_data = make_event(session, kind);
    ev_valid = 1'b1;
    while (ev_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic send_unhinted(input int session, input int kind);
    event_t ev;
    ev = event_t'(make_event(session, kind));
    ev.long_hint = 1'b0;
    ev_data = ev;
    ev_valid = 1'b1;
    while (ev_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic command(input logic read, input int session, input int mss, input int dialect, input int firm, input int first_seq);
    cmd.read = read;
    cmd.session = 11'(session);
    cmd.mss = 11'(mss);
    cmd.dialect = 4'(dialect);
    cmd.firm = 24'(firm);
    cmd.first_seq = 32'(first_seq);
    cmd_req = 1'b1;
    while (cmd_ack !== 1'b1)
      @(negedge clk);
    if (read) begin
      if (read_record !== expected_read_record)
        fail($sformatf("read of session %0d: record %h, expected %h", session, read_record, expected_read_record));
      if (read_profile !== expected_read_profile)
        fail($sformatf("read of session %0d: profile %h, expected %h", session, read_profile, expected_read_profile));
    end
    cmd_req = 1'b0;
    while (cmd_ack !== 1'b0)
      @(negedge clk);
  endtask

  task automatic load(input int session, input int mss, input int dialect, input int first_seq);
    command(1'b0, session, mss, dialect, $urandom % (1 << 24), first_seq);
  endtask

  task automatic read(input int session);
    command(1'b1, session, 0, 0, 0, 0);
  endtask

  // Load, then send the first event in the slot right after it
  task automatic load_then(input int session, input int mss, input int dialect, input int first_seq);
    cmd.read = 1'b0;
    cmd.session = 11'(session);
    cmd.mss = 11'(mss);
    cmd.dialect = 4'(dialect);
    cmd.firm = 24'(session * 3);
    cmd.first_seq = 32'(first_seq);
    cmd_req = 1'b1;
    while (dut.command_taken !== 1'b1)
      @(negedge clk);
    fork
      begin
        while (cmd_ack !== 1'b1)
          @(negedge clk);
        cmd_req = 1'b0;
        while (cmd_ack !== 1'b0)
          @(negedge clk);
      end
    join_none
  endtask

  task automatic settle();
    idle(40);
    if (expected.size() != 0)
      fail($sformatf("%0d messages never left", expected.size()));
  endtask

  int session_a;
  int others [8];
  int start_cycle;
  int start_accepted;
  logic random_phase = 1'b0;

  // Forwarding paths, the backlog test or its stall and hold terms disabled on
  // request, to show that the cases catch them
  initial begin
    if ($test$plusargs("mutate_up"))
      force dut.rd_from_up = 1'b0;
    if ($test$plusargs("mutate_wb"))
      force dut.rd_from_wb = 1'b0;
    if ($test$plusargs("mutate_copy"))
      force dut.rd_from_copy = 1'b0;
    if ($test$plusargs("mutate_self"))
      force dut.mx_self = 1'b0;
    if ($test$plusargs("mutate_backlog")) begin
      force dut.room_none = 1'b1;
      force dut.room_plain = 1'b1;
      force dut.room_hint = 1'b1;
    end
    if ($test$plusargs("mutate_floor"))
      force dut.admission.up_floor = 6'd3;
    if ($test$plusargs("mutate_held")) begin
      force dut.admission.last_run = 6'd12;
      force dut.admission.last_stop = 6'd11;
    end
    if ($test$plusargs("mutate_restart"))
      force dut.admission.last_held = 1'b0;
  end

  initial begin
    for (int s = 0; s < SESSIONS; s++) begin
      ref_record[s] = '0;
      ref_profile[s] = '0;
    end

    // Reset and sweep
    repeat (5) @(negedge clk);
    rst = 1'b0;
    start_cycle = cycles;
    while (busy !== 1'b0) begin
      if (ev_ready !== 1'b0)
        fail("ev_ready high during the sweep");
      @(negedge clk);
    end
    $display("sweep took %0d cycles", cycles - start_cycle);

    // Every record and profile reads back as zero
    for (int s = 0; s < SESSIONS; s++)
      read(s);
    $display("read back %0d sessions after the sweep", SESSIONS);

    // Open sessions in every bank, dialects 0 and 1, MSS 1460
    for (int s = 0; s < 64; s++)
      load(s, 1460, s % 2, 1000 * s);

    // One session at distances 1 to 8, other sessions between
    session_a = 5;
    others = '{12, 19, 26, 33, 40, 13, 21, 29};
    for (int distance = 1; distance <= 8; distance++) begin
      for (int round = 0; round < 3; round++) begin
        send(session_a, round);
        for (int k = 0; k < distance - 1; k++)
          send(others[k], 1);
      end
      send(session_a, 1);
      idle(distance % 3);
    end
    settle();

    // The same after a profile load
    for (int distance = 1; distance <= 8; distance++) begin
      load_then(session_a, 128 + 100 * distance, distance % 4, 77 * distance);
      for (int k = 0; k < distance - 1; k++)
        send(others[k], 0);
      send(session_a, 1);
      for (int k = 0; k < 8 - distance; k++)
        send(others[k], 2);
      send(session_a, 3);
      idle(6);
    end
    settle();
    $display("distance cases done, %0d messages", messages);

    // One session back to back
    load(9, 300, 1, 5);
    for (int k = 0; k < 60; k++)
      send(9, k % 4);
    settle();

    // Every event in one bank
    start_cycle = cycles;
    start_accepted = accepted;
    for (int k = 0; k < 96; k++)
      send(8 * (k % 8), k % 4);
    settle();
    $display("one bank: %0d events in %0d cycles, longest IN wait %0d, most buffered %0d",
             accepted - start_accepted, cycles - start_cycle, longest_wait, most_buffered);
    if (longest_wait > 1)
      fail("an event waited more than one cycle at IN");

    // Buffer entry drained in the cycle its hit skipped the read
    for (int round = 0; round < 4; round++) begin
      send(43, 0);
      send(8, 1);
      send(1, 1);
      send(2, 1);
      send(11 + 8 * round, 0);
      send(43, 2);
      idle(3);
    end
    settle();

    // Closed sessions
    for (int k = 0; k < 20; k++) begin
      send(100 + k, k % 4);
      send(k, 1);
    end
    load(6, 0, 0, 0);
    for (int k = 0; k < 10; k++)
      send(6, 1);
    read(6);
    settle();

    // Long messages with and without the hint
    load(20, 2047, 2, 1);
    load(21, 128, 3, 2);
    for (int k = 0; k < 30; k++) begin
      send(20, k % 4);
      send(21, k % 4);
      send(k % 16, 1);
    end
    send_unhinted(20, 0);
    send_unhinted(20, 2);
    settle();

    // Full rate, unsplit short messages from sessions over every bank
    for (int s = 0; s < 256; s++)
      load(256 + s, 2047, 0, s);
    latency_check = 1'b1;
    latency_most = 0;
    start_cycle = cycles;
    start_accepted = accepted;
    for (int k = 0; k < 400; k++)
      send(256 + (k * 37) % 256, 0);
    $display("workload: %0d events in %0d cycles", accepted - start_accepted, cycles - start_cycle);
    if (cycles - start_cycle > (accepted - start_accepted) + 4)
      fail("short unsplit events did not go at full rate");
    settle();
    $display("workload: longest latency %0d cycles", latency_most);

    // Frequent splits, short messages
    for (int s = 0; s < 16; s++)
      load(600 + s, 128 + s, s % 2, s);
    latency_most = 0;
    start_cycle = cycles;
    start_accepted = accepted;
    for (int k = 0; k < 400; k++)
      send(600 + (k * 7) % 16, k % 4);
    settle();
    $display("splits: %0d events in %0d cycles, longest latency %0d cycles",
             accepted - start_accepted, cycles - start_cycle - 40, latency_most);

    // Bursts of long hinted messages, some split
    for (int s = 0; s < 16; s++)
      load(700 + s, (s % 2 == 0) ? 2047 : 300, 2 + s % 2, s);
    latency_most = 0;
    start_cycle = cycles;
    start_accepted = accepted;
    for (int k = 0; k < 400; k++) begin
      if (k % 40 < 20)
        send(700 + (k * 5) % 16, k % 4);
      else
        send(256 + (k * 37) % 256, 0);
    end
    settle();
    $display("long messages: %0d events in %0d cycles, longest latency %0d cycles",
             accepted - start_accepted, cycles - start_cycle - 40, latency_most);

    // Random mix with correct hints
    latency_most = 0;
    for (int k = 0; k < 2000; k++)
      send(($urandom % 2) ? 600 + $urandom % 16 : (($urandom % 2) ? 700 + $urandom % 16 : 256 + $urandom % 256), $urandom % 4);
    settle();
    $display("mixed: longest latency %0d cycles", latency_most);
    latency_check = 1'b0;

    // Stalls and the egress hold, against the egress model
    for (int s = 0; s < 16; s++)
      load(800 + s, (s % 2 == 0) ? 128 + s : 128 + 120 * s, s % 4, s);
    settle();
    start_accepted = accepted;
    egress_model = 1'b1;
    stall_percent = 10;
    stall_longest = 4;
    void'($value$plusargs("model_events=%d", model_events));
    for (int k = 0; k < model_events / 2; k++) begin
      send(800 + $urandom % 16, $urandom % 4);
      if ($urandom % 2 == 0)
        idle($urandom % 4);
    end
    stall_percent = 3;
    stall_longest = 8;
    fork
      begin
        for (int k = 0; k < model_events; k++) begin
          send(800 + $urandom % 16, $urandom % 4);
          if ($urandom % 4 == 0)
            idle($urandom % 6);
        end
        model_done = 1'b1;
      end
      begin
        while (!model_done)
          hold_round();
      end
    join
    idle(200);
    if (expected.size() != 0 || model_pending != 0 || port_full)
      fail("messages still owed after the stall and hold phase");
    egress_model = 1'b0;
    eg_ready = 1'b1;
    disp_ready = 1'b1;
    stall = 1'b0;
    egress_space = 1'b1;
    hold_core = 1'b0;
    $display("stalls and hold: %0d events, %0d sets, %0d stalled and %0d held cycles, %0d first beats judged, longest %0d cycles",
             accepted - start_accepted, set_edge.size(), stalled_cycles, held_cycles, judged, judged_most);

    // Random traffic with commands and lane backpressure
    random_phase = 1'b1;
    fork
      begin
        while (random_phase) begin
          @(negedge clk);
          disp_ready = ($urandom % 4 != 0);
          stall = ($urandom % 6 == 0);
        end
        disp_ready = 1'b1;
        stall = 1'b0;
      end
    join_none
    fork
      begin
        for (int k = 0; k < 6000; k++) begin
          send($urandom % 24, $urandom % 4);
          if ($urandom % 8 == 0)
            idle($urandom % 3);
        end
      end
      begin
        for (int k = 0; k < 60; k++) begin
          idle($urandom % 100);
          if ($urandom % 3 == 0)
            read($urandom % 24);
          else if ($urandom % 5 == 0)
            load($urandom % 24, 0, 0, 0);
          else
            load($urandom % 24, 128 + $urandom % 1920, $urandom % 4, $urandom);
        end
      end
    join
    random_phase = 1'b0;
    idle(10);
    settle();

    // Every session touched reads back as the reference has it
    for (int s = 0; s < 512; s++)
      read(s);

    if (dropped_seen != dropped_expected)
      fail($sformatf("dropped count %0d, expected %0d", dropped_seen, dropped_expected));
    if (misses_seen != misses_expected)
      fail($sformatf("hint-miss count %0d, expected %0d", misses_seen, misses_expected));
    if (rejects_seen != rejects_expected)
      fail($sformatf("reject count %0d, expected %0d", rejects_seen, rejects_expected));
    if (events_seen != accepted)
      fail($sformatf("event count %0d, expected %0d", events_seen, accepted));

    $display("%0d events, %0d messages, %0d dropped, %0d hint misses, %0d rejects", accepted, messages, dropped_seen,
             misses_seen, rejects_seen);
    $display("records taken from UP itself %0d, UP %0d, WB %0d, IN copy %0d, entry drained at its hit %0d",
             from_self, from_up, from_wb, from_copy, drained_on_hit);
    if (from_self == 0 || from_up == 0 || from_wb == 0 || from_copy == 0 || drained_on_hit == 0)
      fail("a forwarding path or the drain hazard was never exercised");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
