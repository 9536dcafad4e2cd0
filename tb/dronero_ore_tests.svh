// Dronero-ORE testbench runs, included in dronero_ore_tb

  // ---------------------------------------------------------------------------
  // shared steps

  // A latency group stops taking new cases after this many misses, so that the groups after it
  // still run before the bench stops at 20 errors
  localparam int GROUP_MISSES = 6;

  function automatic int random_type();
    return $urandom_range(3);
  endfunction

  // insert an event ahead of the queued stream
  function automatic void push_front_event(int session, int ev_type);
    source_item_t item;
    item.data = make_event(session, ev_type, profile_long(accept_profile[session]));
    item.gap = 0;
    source_q.push_front(item);
  endfunction

  task automatic wait_issue(int id);
    while (!write_issue_at.exists(id) && write_state[id] == PENDING) @(ticked);
  endtask

  // REJECTS, DROPPED and HINT_MISSES at idle against the counts that the test keeps
  task automatic expect_counts(int unsigned rejects, int unsigned dropped, int unsigned misses);
    logic [31:0] value;
    axi_read(ADDR_REJECTS, value);
    if (value != rejects) fail($sformatf("REJECTS reads %0d, expected %0d", value, rejects));
    axi_read(ADDR_DROPPED, value);
    if (value != dropped) fail($sformatf("DROPPED reads %0d, expected %0d", value, dropped));
    axi_read(ADDR_HINT_MISSES, value);
    if (value != misses) fail($sformatf("HINT_MISSES reads %0d, expected %0d", value, misses));
  endtask

  function automatic bit has_open_command(int session);
    foreach (open_commands[i]) begin
      if (open_commands[i].session == session) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every run ends with rejects of an open and a closed session, so that each run judges REJECTS.
  task automatic reject_probe();
    int open_session;
    int closed_session [$];
    logic [31:0] rejects;
    logic [31:0] dropped;
    logic [31:0] misses;
    open_session = -1;
    for (int s = SESSIONS - 1; s >= 0 && (open_session < 0 || closed_session.size() < 2); s--) begin
      if (has_open_command(s)) continue;
      if (accept_profile[s].mss != 0) begin
        if (open_session < 0) open_session = s;
      end else if (closed_session.size() < 2) closed_session.push_back(s);
    end
    if (closed_session.size() < 2) begin
      fail("bench: no closed session left for the reject probe");
      return;
    end
    if (open_session < 0) begin
      open_session = closed_session.pop_back();
      load_session(open_session, 2047, 0, 24'h0, 32'h0);
    end

    axi_read(ADDR_REJECTS, rejects);
    axi_read(ADDR_DROPPED, dropped);
    axi_read(ADDR_HINT_MISSES, misses);
    for (int t = 0; t < 4; t++) begin
      push_event(open_session, t);
      push_event(closed_session[0], t);
    end
    push_event(open_session, TYPE_REJECT);
    wait_idle();
    expect_counts(rejects + 2, dropped + 4, misses);
  endtask

  task automatic wait_accepts(int count);
    int target;
    target = accept_total + count;
    while (accept_total < target && (source_q.size() > 0 || ev_valid)) @(ticked);
  endtask

  // Settle loads that a control reset cut, from a read command of each session.
  task automatic resolve_maybe();
    command_record pending [$];
    foreach (open_commands[i]) begin
      if (open_commands[i].maybe) pending.push_back(open_commands[i]);
    end
    foreach (pending[i]) begin
      command_record command;
      logic [31:0] value [5];
      logic [31:0] applied [5];
      logic [31:0] kept [5];
      int session;
      int last;
      command = pending[i];
      session = command.session;
      last = read_session_start(session);
      wait_read(last);
      for (int k = 0; k < 5; k++) value[k] = read_data.exists(last - 4 + k) ? read_data[last - 4 + k] : 32'h0;
      applied[0] = command.seq;
      applied[1] = 32'h0;
      applied[2] = 32'h0;
      applied[3] = profile_word(command.profile.mss, command.profile.dialect);
      applied[4] = {8'h0, command.profile.firm};
      kept[0] = ref_record[session].seq;
      kept[1] = {11'h0, ref_record[session].ring};
      kept[2] = {21'h0, ref_record[session].fill};
      kept[3] = profile_word(ref_profile[session].mss, ref_profile[session].dialect);
      kept[4] = {8'h0, ref_profile[session].firm};
      if (same_values(value, kept)) begin
        maybe_kept++;
      end else if (same_values(value, applied)) begin
        maybe_applied++;
        apply_command(command);
        accept_profile[session] = command.profile;
      end else begin
        fail($sformatf("load of session %0d cut by the control reset was taken in part: seq %h ring %h fill %h profile %h firm %h",
                       session, value[0], value[1], value[2], value[3], value[4]));
      end
      command.placed = 1'b1;
      remove_open(command);
    end
    step(4);
  endtask

  function automatic bit same_values(logic [31:0] left [5], logic [31:0] right [5]);
    for (int i = 0; i < 5; i++) begin
      if (left[i] != right[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // load sessions with one profile each, sorted to save staging writes
  task automatic load_group(int sessions [$], int mss, int dialect);
    foreach (sessions[i]) load_session(sessions[i], mss, dialect, 24'(32'hA50000 + dialect), $urandom());
  endtask

  // Event types that bring the fill of a new session to fill + length = target.
  function automatic void plan_fill(int mss, int dialect, int target, ref int types [$]);
    int previous [2048];
    int via [2048];
    bit seen [2048];
    int search [$];
    types.delete();
    for (int f = 0; f < 2048; f++) seen[f] = 1'b0;
    seen[0] = 1'b1;
    search.push_back(0);
    while (search.size() > 0) begin
      int fill;
      fill = search.pop_front();
      for (int t = 0; t < 2; t++) begin
        int length;
        int next;
        length = message_length(t, dialect);
        if (fill + length == target) begin
          types.push_front(t);
          while (fill != 0) begin
            types.push_front(via[fill]);
            fill = previous[fill];
          end
          return;
        end
        next = (fill + length < mss) ? fill + length : (fill + length == mss) ? 0 : fill + length - mss;
        if (!seen[next]) begin
          seen[next] = 1'b1;
          previous[next] = fill;
          via[next] = t;
          search.push_back(next);
        end
      end
    end
    fail($sformatf("bench: fill + length %0d cannot be reached at MSS %0d, dialect %0d", target, mss, dialect));
  endfunction

  // Events of one type that leave the session where its next message of that type takes the given beats.
  function automatic void prime_beats(int session, int ev_type, int beats);
    session_record_t record;
    message_t message;
    record = ref_record[session];
    for (int count = 0; count < 64; count++) begin
      message = build_message(make_event(session, ev_type, 1'b0), record, ref_profile[session]);
      if (message.beats == beats) return;
      push_event(session, ev_type);
      record = message.next;
    end
    fail($sformatf("bench: no %0d-beat message of session %0d within 64 events", beats, session));
  endfunction

  // ---------------------------------------------------------------------------
  // egress hold

  task automatic write_control(logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_write(ADDR_CONTROL, data, strb);
  endtask

  task automatic expect_control(logic expected, string when);
    logic [31:0] value;
    axi_read(ADDR_CONTROL, value);
    if (value != {31'h0, expected}) fail($sformatf("CONTROL reads %h %s, expected %0d", value, when, expected));
  endtask

  // CONTROL by itself: bit 0 alone, taken only with wstrb[0], low address bits ignored
  task automatic control_register_cases();
    logic [31:0] patterns [6];
    patterns = '{32'hFFFF_FFFE, 32'h0000_0001, 32'hAAAA_AAAB, 32'h5555_5554, 32'h8000_0001, 32'h0000_0002};
    foreach (patterns[i]) begin
      write_control(patterns[i]);
      expect_control(patterns[i][0], $sformatf("after writing %h", patterns[i]));
    end

    write_control(32'h0);
    for (int strb = 0; strb < 16; strb++) begin
      if (strb[0]) continue;
      write_control(32'hFFFF_FFFF, 4'(strb));
      expect_control(1'b0, $sformatf("after writing ones with strobes %b", 4'(strb)));
    end
    write_control(32'h1, 4'b0001);
    expect_control(1'b1, "after writing 1 with strobe 0001");
    for (int strb = 0; strb < 16; strb++) begin
      if (strb[0]) continue;
      write_control(32'h0, 4'(strb));
      expect_control(1'b1, $sformatf("after writing zero with strobes %b", 4'(strb)));
    end
    write_control(32'hFFFF_FFFE, 4'b0001);
    expect_control(1'b0, "after writing FFFFFFFE with strobe 0001");

    for (int offset = 1; offset < 4; offset++) begin
      axi_write(ADDR_CONTROL + 12'(offset), 32'(offset % 2));
      expect_control(1'(offset % 2), $sformatf("after writing %0d at byte %0d", offset % 2, offset));
    end
    write_control(32'h0);
  endtask

  // sessions of 1 to 4 beats, some splitting, for the hold in traffic
  task automatic hold_sessions(ref int sessions [$]);
    sessions.delete();
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 3; r++) sessions.push_back(spread_session(b, 140 + r));
    end
    foreach (sessions[i]) load_session(sessions[i], (i % 3 == 0) ? 130 : (i % 3 == 1) ? 300 : 2047, i % 4,
                                      24'h401D00 + 24'(i), $urandom());
  endtask

  // hold set and cleared in traffic, with eg_ready high, toggling and random
  task automatic hold_traffic();
    int sessions [$];
    int modes [3];
    hold_sessions(sessions);
    modes = '{READY_HIGH, READY_TOGGLE, READY_RANDOM};
    eg_ready_percent = 60;
    for (int k = 0; k < 12; k++) begin
      eg_ready_mode = modes[k % 3];
      for (int i = 0; i < 120; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
      step(10 + 7 * k);
      write_control(32'h1);
      step(30 + 15 * k);
      if (k % 4 == 1) read_counters();
      write_control(32'h0);
      $display("hold %0d in traffic, eg_ready mode %0d: %0d messages started while held", k, modes[k % 3],
               hold_spans[$].starts);
    end
    eg_ready_mode = READY_HIGH;
    wait_idle();
  endtask

  // eg_ready held low from before the setting write until after its response
  task automatic hold_ready_low();
    int sessions [$];
    hold_sessions(sessions);
    for (int k = 0; k < 8; k++) begin
      int id;
      eg_ready_mode = READY_HIGH;
      for (int i = 0; i < 100; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
      step(20 + k);
      eg_ready_mode = READY_LOW;
      step(k % 4);
      id = write_start(ADDR_CONTROL, 32'h1);
      wait_write(id);
      step(3 * k);
      if (hold_spans[$].starts != 0) fail("bench: a message started with eg_ready low");
      eg_ready_mode = (k % 2) ? READY_TOGGLE : READY_HIGH;
      step(40);
      eg_ready_mode = READY_HIGH;
      step(30);
      if (current_beat >= 0) fail("a message taken before the hold was not sent whole");
      $display("eg_ready low across the set %0d: %0d messages taken before it were sent", k, hold_spans[$].starts);
      write_control(32'h0);
    end
    wait_idle();
  endtask

  // Split 56-byte fills held and released. Each takes the two beats counted for an event without
  // the hint, so the backlog estimate has no slack when the hold ends. The estimate stops taking
  // fills after a few, so in the last two rounds one-beat acks fill the queue while held and the
  // fills follow the release.
  task automatic hold_split_queue();
    int sessions [$];
    int short_sessions [$];
    for (int r = 0; r < 6; r++) begin
      for (int b = 0; b < 8; b++) sessions.push_back(spread_session(b, 200 + r));
    end
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 8; b++) short_sessions.push_back(spread_session(b, 210 + r));
    end
    load_group(sessions, 600, 1);
    load_group(short_sessions, 2047, 0);
    eg_ready_mode = READY_HIGH;
    for (int round = 0; round < 6; round++) begin
      int accepted_at_set;
      int owed;
      foreach (sessions[i]) prime_beats(sessions[i], 1, 2);
      wait_idle();
      split_count = 0;

      // on an idle block, with the fills already streaming, or behind a queue of acks
      if (round == 0 || round >= 4) write_control(32'h1);
      if (round >= 4) foreach (short_sessions[i]) push_event(short_sessions[i], 0);
      foreach (sessions[i]) push_event(sessions[i], 1);
      if (round > 0 && round < 4) begin
        wait_accepts(4 * round);
        write_control(32'h1);
      end
      accepted_at_set = accept_total;
      step(100 + 100 * round);
      if ((round == 0 || round >= 4) && accept_total == accepted_at_set)
        fail("no event accepted while held on an idle block");
      if (edge_index - last_accept_edge < 60) fail("events still accepted 60 cycles into the hold");
      owed = 0;
      foreach (accepted_q[i]) begin
        if (ref_profile[event_session(accepted_q[i].data)].mss != 0) owed++;
      end
      read_counters();
      write_control(32'h0);
      wait_idle();
      $display("split fills held %0d: %0d messages waited; first event after the release at edge %0d, latency %0d; worst %0d over %0d events",
               round, owed, release_first_accept, release_first_latency, release_worst, release_checked);
      if (split_count != sessions.size()) fail($sformatf("bench: %0d of %0d held fills split", split_count, sessions.size()));
      if (release_checked < sessions.size() / 2) fail("too few events judged against the bound after the release");
      if (release_first_latency > LATENCY_BOUND || release_worst > LATENCY_BOUND)
        fail($sformatf("latency %0d after the release", release_worst));
    end
  endtask

  // Latency just after a clearing write
  // Long two-beat messages wait in the dispatch queue while held. The events accepted from
  // edge 1 of the clear are held to the bound like any other.
  task automatic hold_clear_cases();
    int sessions [$];
    int cases;
    int checked_before;
    int misses_before;
    for (int b = 0; b < 8; b++) sessions.push_back(spread_session(b, 110));
    for (int i = 0; i < 4; i++) load_session(sessions[i], 1024, 3, 24'hC1EA03, $urandom());
    for (int i = 4; i < 8; i++) load_session(sessions[i], 2000, 2, 24'hC1EA02, $urandom());
    eg_ready_mode = READY_HIGH;
    checked_before = clear_end_checked;
    misses_before = latency_misses;
    cases = 0;
    for (int offset = 0; offset <= 5; offset++) begin
      for (int held = 2; held <= 8; held++) begin
        if (latency_misses - misses_before >= GROUP_MISSES) continue;
        wait_idle();
        for (int i = 0; i < 16; i++) push_event(sessions[i % 8], (i % 8 < 4) ? 1 : 0);
        step(offset);
        write_control(32'h1);
        step(held);
        write_control(32'h0);
        cases++;
      end
    end
    wait_idle();
    $display("hold cleared with long messages queued: %0d cases, %0d events judged at edges 1 and 2 of the clear, %0d over the bound",
             cases, clear_end_checked - checked_before, latency_misses - misses_before);
    if (latency_misses == misses_before && clear_end_checked == checked_before)
      fail("no event judged at edge 1 or 2 of a clearing write");
  endtask

  // The same with eg_ready low from the set until after the clear, a message taken before the
  // set on the port and 11 beats waiting. The 48-byte acknowledgment is offered in the cycle
  // eg_ready rises.
  task automatic hold_clear_stalled();
    int queued [$];
    int lead;
    int split_fill;
    int last_ack;
    int cases;
    int judged;
    int misses_before;
    for (int b = 0; b < 4; b++) queued.push_back(spread_session(b, 110));
    split_fill = spread_session(0, 111);
    last_ack = spread_session(1, 111);
    lead = spread_session(2, 111);
    load_session(split_fill, 136, 3, 24'hC1EA04, $urandom());
    load_session(last_ack, 2047, 1, 24'hC1EA05, $urandom());
    load_session(lead, 1024, 3, 24'hC1EA06, $urandom());
    misses_before = latency_misses;
    cases = 0;
    judged = 0;
    for (int offset = 5; offset >= 0; offset--)
      for (int low_after = 0; low_after <= 1; low_after++)
        for (int held = 8; held <= 12; held += 4)
          for (int high_after = 0; high_after <= 6; high_after += 2) begin
            if (latency_misses - misses_before >= GROUP_MISSES) continue;
            eg_ready_mode = READY_HIGH;
            prime_beats(split_fill, 1, 3);
            wait_idle();
            push_event(lead, 1);
            push_event(split_fill, 1);
            foreach (queued[i]) push_event(queued[i], 1);
            step(offset);
            write_control(32'h1);
            step(low_after);
            eg_ready_mode = READY_LOW;
            step(held);
            write_control(32'h0);
            step(high_after);
            eg_ready_mode = READY_HIGH;
            push_event(last_ack, 0);
            wait_idle();
            if (release_checked > 0) judged++;
            cases++;
          end
    $display("hold cleared under a stall: %0d cases, %0d with events judged after the clear, %0d over the bound",
             cases, judged, latency_misses - misses_before);
    if (judged < cases)
      fail($sformatf("no event judged after the clear in %0d of %0d cases under a stall", cases - judged, cases));
  endtask

  // The same queue with the stall ending at any edge from -3 to 11 of the clear. The clear's
  // edge 0 is seen only at its response, so eg_ready rises a set number of cycles after the
  // clearing write starts, which is 3 cycles before its edge 0. The 48-byte acknowledgment is
  // offered as eg_ready rises, or four of them wait from the start of the write.
  task automatic hold_clear_stall_end();
    int queued [$];
    int lead;
    int split_fill;
    int last_ack;
    int cases;
    int expected;
    int judged;
    int misses_before;
    for (int b = 0; b < 4; b++) queued.push_back(spread_session(b, 110));
    split_fill = spread_session(0, 111);
    last_ack = spread_session(1, 111);
    lead = spread_session(2, 111);
    misses_before = latency_misses;
    cases = 0;
    expected = 0;
    judged = 0;
    for (int offset = 1; offset <= 5; offset++)
      for (int waiting = 0; waiting <= 1; waiting++)
        for (int rise = 0; rise <= 14; rise++) begin
          int id;
          if (latency_misses - misses_before >= GROUP_MISSES) continue;
          eg_ready_mode = READY_HIGH;
          prime_beats(split_fill, 1, 3);
          wait_idle();
          push_event(lead, 1);
          push_event(split_fill, 1);
          foreach (queued[i]) push_event(queued[i], 1);
          step(offset);
          write_control(32'h1);
          eg_ready_mode = READY_LOW;
          step(6);
          id = write_start(ADDR_CONTROL, 32'h0);
          if (waiting) for (int i = 0; i < 4; i++) push_event(last_ack, 0);
          for (int k = 0; k <= 16; k++) begin
            if (k == rise) begin
              eg_ready_mode = READY_HIGH;
              if (!waiting) push_event(last_ack, 0);
            end
            step();
          end
          wait_write(id);
          wait_idle();

          // an acknowledgment offered from edge 1 of the clear on is always judged
          if (!waiting && rise >= 4) begin
            expected++;
            if (release_checked > 0) judged++;
          end
          cases++;
        end
    $display("hold cleared with the stall ending near it: %0d cases, %0d over the bound",
             cases, latency_misses - misses_before);
    if (judged < expected)
      fail($sformatf("acknowledgment not judged after the clear in %0d of %0d cases with the stall ending near it",
                     expected - judged, expected));
  endtask

  // rst_core_n leaves the hold set: nothing starts after the sweep until it is cleared
  task automatic hold_core_reset(int sessions [$]);
    int beats_after_sweep;
    eg_ready_mode = READY_HIGH;
    for (int i = 0; i < 200; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
    step(50);
    write_control(32'h1);
    step(30);
    core_reset();
    source_q.delete();
    wait_sweep();
    expect_control(1'b1, "after the core reset");
    foreach (sessions[i]) begin
      if (i % 4 == 0) load_session(sessions[i], 600, 1, 24'hC0EE60, $urandom());
    end
    beats_after_sweep = count_beats;
    for (int i = 0; i < 40; i++) push_event(sessions[4 * $urandom_range(sessions.size() / 4 - 1)], random_type());
    step(150);
    if (count_beats != beats_after_sweep) fail("a beat left after the core reset with EGRESS_HOLD set");
    write_control(32'h0);
    wait_idle();
  endtask

  // rst_ctrl_n clears the hold and egress goes on, the pin falling in either phase of clk_ctrl
  task automatic hold_ctrl_reset(int sessions [$]);
    for (int k = 0; k < 6; k++) begin
      eg_ready_mode = (k == 5) ? READY_TOGGLE : READY_HIGH;
      for (int i = 0; i < 150; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
      step(20 + k);
      write_control(32'h1);
      step(60 + 20 * k + k % 2);
      ctrl_reset(4 + k % 3);
      expect_control(1'b0, "after the control reset");
      eg_ready_mode = READY_HIGH;
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] value;
    int rows [16];
    int total;
    int start_accepts;
    axi_read(ADDR_CONFIG, value);
    $display("FIGURE lanes %0d", lanes);

    // 128 sessions, 16 in every bank
    for (int r = 0; r < 16; r++) rows[r] = 17 * r;
    for (int dialect = 0; dialect < 2; dialect++) begin
      int group [$];
      for (int r = dialect; r < 16; r += 2) begin
        for (int b = 0; b < 8; b++) group.push_back(spread_session(b, rows[r]));
      end
      load_group(group, 2047, dialect);
    end

    // back to back, banks in turn, every session equally often
    total = 3000;
    for (int i = 0; i < total; i++) begin
      int bank;
      bank = i % 8;
      push_event(spread_session(bank, rows[(i / 8 + 5 * bank) % 16]), random_type());
    end
    start_accepts = accept_total;
    wait_accepts(200);
    window_start = edge_index;
    window_end = edge_index + 2000;
    while (edge_index < window_end + 2 * LATENCY_BOUND) step();
    if (split_count != 0) fail("bench: a workload message split");

    $display("FIGURE events_per_kcycle %0d", window_events / 2);
    $display("FIGURE beats_per_kcycle %0d", window_beats / 2);
    $display("FIGURE latency_cycles %0d", window_latency);
    $display("FIGURE window_start_ns %0d", int'((window_start + 0.5) * period_ns));
    $display("FIGURE window_end_ns %0d", int'((window_end + 0.5) * period_ns));
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_same_session();
    int target;
    int others [$];
    int other_banks [$];
    int next_other;
    int distance;
    int position;
    int round;
    int exact_five;
    target = spread_session(3, 77);
    load_session(target, 1500, 1, 24'h51E551, 32'hFFFF_FFF0);
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 2; r++) others.push_back(spread_session(b, 10 + 40 * r));
    end
    load_group(others, 2047, 1);
    foreach (others[i]) begin
      if (others[i] % 8 != target % 8) other_banks.push_back(others[i]);
    end

    // distances 1 to 8, six times each, sequence wrapping through zero
    next_other = 0;
    distance = 1;
    position = 0;
    round = 0;
    for (int i = 0; i < 216; i++) begin
      if (position == 0) push_event(target, random_type());
      else begin
        push_event(others[next_other], random_type());
        next_other = (next_other + 1) % others.size();
      end
      position++;
      if (position == distance) begin
        position = 0;
        round++;
        if (round == 6) begin
          round = 0;
          distance++;
        end
      end
    end
    wait_idle();
    read_session(target);

    // an event of the session just after a load, with traffic around it
    for (int k = 0; k < 12; k++) begin
      int id;
      for (int i = 0; i < 60; i++) push_event(others[$urandom_range(others.size() - 1)], random_type());
      axi_write(ADDR_LOAD_SEQ, 32'h1000_0000 * (k + 1) + $urandom_range(1000));
      step(2);
      id = write_start(ADDR_COMMAND, {21'h0, 11'(target)});
      wait_issue(id);
      step(k);
      push_front_event(target, random_type());
      wait_write(id);
      push_front_event(target, random_type());
      step(1 + k % 3);
      push_front_event(target, random_type());
      wait_source();
    end
    wait_idle();

    // and just after a read command
    for (int k = 0; k < 12; k++) begin
      int id;
      for (int i = 0; i < 60; i++) push_event(others[$urandom_range(others.size() - 1)], random_type());
      step(4);
      push_front_event(target, random_type());
      id = write_start(ADDR_COMMAND, {1'b1, 20'h0, 11'(target)});
      wait_issue(id);
      step(k);
      push_front_event(target, random_type());
      wait_write(id);
      push_front_event(target, random_type());
      for (int r = 0; r < 5; r++) id = read_start(ADDR_READ_SEQ + 12'(4 * r));
      wait_read(id);
      wait_source();
    end
    wait_idle();

    // the session again after 2 to 5 cycles, other banks between
    log_accepts = 1'b1;
    log_session.delete();
    log_edge.delete();
    for (int spacing = 2; spacing <= 5; spacing++) begin
      for (int round = 0; round < 20; round++) begin
        push_event(target, random_type());
        for (int k = 1; k < spacing; k++) push_event(other_banks[$urandom_range(other_banks.size() - 1)], random_type());
      end
    end
    wait_idle();
    log_accepts = 1'b0;
    exact_five = 0;
    for (int i = 0; i < log_session.size(); i++) begin
      if (log_session[i] != target) continue;
      for (int j = i + 1; j < log_session.size() && log_edge[j] <= log_edge[i] + 5; j++) begin
        if (log_session[j] == target) begin
          if (log_edge[j] == log_edge[i] + 5 && j == i + 5) exact_five++;
          break;
        end
      end
    end
    $display("events of the session accepted exactly five cycles apart: %0d", exact_five);
    if (exact_five == 0) fail("no event of the session was accepted exactly five cycles after the one before");
    read_session(target);
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_one_bank();
    int target;
    int bank_sessions [$];
    int split_sessions [$];
    int long_sessions [$];
    int quiet;
    int previous;
    target = spread_session(5, 200);
    load_session(target, 2047, 1, 24'h0BA4C5, 32'h7FFF_FF00);
    for (int i = 0; i < 300; i++) push_event(target, random_type());
    wait_idle();
    read_session(target);

    // every event in one bank, each bank in turn, with runs of one session
    for (int bank = 0; bank < 8; bank++) begin
      bank_sessions.delete();
      for (int r = 0; r < 24; r++) bank_sessions.push_back(spread_session(bank, 10 * r + bank));
      foreach (bank_sessions[i]) load_session(bank_sessions[i], 600, i % 2, 24'h0BA4C0, $urandom());
      previous = bank_sessions[0];
      for (int i = 0; i < 150; i++) begin
        int session;
        session = ($urandom_range(99) < 30) ? previous : bank_sessions[$urandom_range(23)];
        push_event(session, random_type());
        previous = session;
      end
      wait_idle();

      // strict rotation, so every event reads the bank
      for (int i = 0; i < 96; i++) push_event(bank_sessions[i % 24], random_type());
      wait_idle();
      read_session(bank_sessions[$urandom_range(23)]);

      // A read command reads the bank without waiting for the write buffer, so one issued
      // mid-burst lets the buffer take a third and fourth record. Every session then gets
      // another event, which shows a record that was lost or written to the wrong row.
      quiet = spread_session(bank, 250);
      load_session(quiet, 600, 1, 24'h0BA4C1, $urandom());
      for (int offset = 0; offset < 8; offset++) begin
        for (int i = 0; i < 12; i++) push_event(bank_sessions[(12 * offset + i) % 24], random_type());
        step(offset);
        void'(read_session_start(quiet));
        wait_idle();
      end
      foreach (bank_sessions[i]) push_event(bank_sessions[i], random_type());
      wait_idle();

      // backlog estimate with no slack
      // Split acks take exactly the two beats counted for an event without the hint, and these
      // 128-byte messages the four counted with it, so ev_ready high one cycle too early
      // breaks the latency bound instead of hiding in the estimate.
      split_sessions.delete();
      long_sessions.delete();
      for (int r = 0; r < 24; r++) split_sessions.push_back(spread_session(bank, 10 * r + bank + 2));
      for (int r = 0; r < 6; r++) long_sessions.push_back(spread_session(bank, 240 + r));
      load_group(split_sessions, 128, 0);
      load_group(long_sessions, 169, 3);
      wait_idle();
      foreach (split_sessions[i]) prime_beats(split_sessions[i], 0, 2);
      foreach (long_sessions[i]) prime_beats(long_sessions[i], 0, 4);
      wait_idle();
      split_count = 0;
      foreach (split_sessions[i]) begin
        push_event(split_sessions[i], 0);
        if (i % 4 == 3) push_event(long_sessions[i / 4], 0);
      end
      wait_idle();
      if (split_count != 30) fail($sformatf("bench: %0d of 30 messages split in the exact-backlog burst", split_count));
    end
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_splits();
    int refused [5][2];
    int probe;
    int cases [12][3];
    int burst [$];
    int session;

    // refused and accepted loads
    probe = spread_session(2, 5);
    load_session(probe, 700, 1, 24'h5A1172, 32'h0000_1000);
    refused = '{'{1, 0}, '{127, 1}, '{200, 4}, '{2047, 15}, '{64, 2}};
    foreach (refused[i]) begin
      load_session(probe, refused[i][0], refused[i][1], 24'h5A1173, 32'h0000_2000 + i);
      read_session(probe);
    end
    load_session(probe, 128, 0, 24'h5A1174, 32'h0000_3000);
    read_session(probe);

    // fill + length just below, at and just above the MSS
    cases = '{'{128, 0, 120}, '{128, 0, 128}, '{128, 0, 136}, '{129, 0, 128}, '{129, 0, 129}, '{129, 0, 130},
              '{2047, 1, 2046}, '{2047, 1, 2047}, '{2047, 1, 2048}, '{2047, 3, 2048}, '{128, 3, 128},
              '{128, 2, 136}};
    session = 1000;
    foreach (cases[i]) begin
      int types [$];
      plan_fill(cases[i][0], cases[i][1], cases[i][2], types);
      load_session(session, cases[i][0], cases[i][1], 24'h5A1100 + 24'(i), $urandom());
      foreach (types[k]) push_event(session, types[k]);
      wait_idle();
      if (last_sum[session] != cases[i][2])
        fail($sformatf("bench: planned fill + length %0d, reached %0d", cases[i][2], last_sum[session]));
      read_session(session);
      session += 9;
    end

    // a split on every message of a burst: fill 120 then a 40-byte message at MSS 128
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 3; r++) burst.push_back(spread_session(b, 100 + r));
    end
    load_group(burst, 128, 0);
    for (int round = 0; round < 4; round++) begin
      split_count = 0;
      if (round == 0) begin
        for (int k = 0; k < 3; k++) foreach (burst[i]) push_event(burst[i], 0);
      end else begin
        foreach (burst[i]) push_event(burst[i], 1);
        foreach (burst[i]) push_event(burst[i], 0);
      end
      wait_idle();
      if (split_count != 0) fail("bench: a preparing message split");
      foreach (burst[i]) push_event(burst[i], 0);
      wait_idle();
      if (split_count != burst.size()) fail($sformatf("bench: %0d of %0d burst messages split", split_count, burst.size()));
    end

    // split points spread over 80, 88 and 128-byte messages
    for (int i = 0; i < 24; i++) load_session(spread_session(i % 8, 120 + i), 129 + 7 * i, 2 + i % 2, 24'h5A1140, $urandom());
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 24; i++) push_event(spread_session(i % 8, 120 + i), random_type());
    end
    wait_idle();

    // one session at MSS 130 with 128-byte messages splits every time, two sessions interleaved
    load_session(spread_session(6, 30), 130, 3, 24'h5A1130, $urandom());
    load_session(spread_session(7, 30), 130, 3, 24'h5A1130, $urandom());
    for (int i = 0; i < 40; i++) begin
      push_event(spread_session(6, 30), random_type());
      push_event(spread_session(7, 30), random_type());
    end
    wait_idle();
    read_session(spread_session(6, 30));
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_long_messages();
    int long3 [$];
    int long2 [$];
    int short [$];
    int all [$];
    int mss_list [4];
    int worst_gap;
    int reject_count;
    logic [31:0] rejects_before;
    logic [31:0] value;
    mss_list = '{2047, 536, 130, 300};
    for (int b = 0; b < 8; b++) begin
      long3.push_back(spread_session(b, 40));
      long2.push_back(spread_session(b, 41));
      short.push_back(spread_session(b, 42));
      short.push_back(spread_session(b, 43));
    end
    foreach (long3[i]) load_session(long3[i], mss_list[i % 4], 3, 24'h10A603, $urandom());
    foreach (long2[i]) load_session(long2[i], mss_list[(i + 1) % 4] == 130 ? 128 : mss_list[(i + 1) % 4], 2,
                                    24'h10A602, $urandom());
    foreach (short[i]) load_session(short[i], i % 2 ? 536 : 2047, i % 2, 24'h10A600, $urandom());
    all = {long3, long2, short};

    // bursts of 128-byte, then 80 and 88-byte messages
    for (int i = 0; i < 160; i++) push_event(long3[i % 8], random_type());
    wait_source();
    for (int i = 0; i < 160; i++) push_event(long2[(i * 3) % 8], random_type());
    wait_source();

    // mixed with short ones, some short ones hinted
    for (int i = 0; i < 500; i++) begin
      int session;
      session = all[$urandom_range(all.size() - 1)];
      if (!profile_long(accept_profile[session]) && $urandom_range(9) == 0)
        push_raw(make_event(session, random_type(), 1'b1));
      else push_event(session, random_type());
    end
    wait_idle();
    axi_read(ADDR_HINT_MISSES, value);

    // a lone hinted event holds ev_ready low for at most three cycles
    log_accepts = 1'b1;
    worst_gap = 0;
    for (int k = 0; k < 16; k++) begin
      int base;
      base = log_edge.size();
      push_event(k % 2 ? long2[k % 8] : long3[k % 8], random_type());
      for (int i = 0; i < 4; i++) push_event(short[(2 * k + i) % 16], random_type());
      wait_idle();
      if (log_edge.size() < base + 2) fail("bench: hinted event or its follower not logged");
      else begin
        int gap;
        gap = log_edge[base + 1] - log_edge[base];
        if (gap > worst_gap) worst_gap = gap;
        if (gap > 4) fail($sformatf("event after a lone hinted event accepted %0d cycles after it, at edge %0d",
                                    gap, log_edge[base + 1]));
      end
    end
    log_accepts = 1'b0;
    $display("next event after a lone hinted event: at most %0d cycles", worst_gap);

    // long messages without the hint
    for (int i = 0; i < 20; i++) push_event(short[i % 16], random_type());
    push_raw(make_event(long2[3], 1, 1'b0));
    for (int i = 0; i < 20; i++) push_event(short[i % 16], random_type());
    push_raw(make_event(long3[5], 0, 1'b0));
    for (int i = 0; i < 20; i++) push_event(all[$urandom_range(all.size() - 1)], random_type());
    wait_idle();
    axi_read(ADDR_HINT_MISSES, value);
    if (value != 32'd2) fail($sformatf("HINT_MISSES reads %0d after two misses", value));

    // enough misses to carry HINT_MISSES past bit 9, the rejects among them counted in REJECTS too
    axi_read(ADDR_REJECTS, rejects_before);
    reject_count = 0;
    for (int i = 0; i < 520; i++) begin
      int ev_type;
      ev_type = random_type();
      if (ev_type == TYPE_REJECT) reject_count++;
      push_raw(make_event(long2[i % 8], ev_type, 1'b0));
    end
    wait_idle();
    axi_read(ADDR_HINT_MISSES, value);
    if (value != 32'd522) fail($sformatf("HINT_MISSES reads %0d after 522 misses", value));
    axi_read(ADDR_REJECTS, value);
    if (reject_count == 0) fail("bench: no reject among the 520 misses");
    if (value != rejects_before + reject_count)
      fail($sformatf("REJECTS reads %0d after %0d unhinted rejects of dialect 2, expected %0d",
                     value, reject_count, rejects_before + reject_count));

    // bound in force again
    for (int i = 0; i < 200; i++) push_event(all[$urandom_range(all.size() - 1)], random_type());
    wait_idle();
    read_session(long3[2]);
  endtask

  // ---------------------------------------------------------------------------

  task automatic ready_phase(int sessions [$], int mode, int percent, int events);
    eg_ready_mode = mode;
    eg_ready_percent = percent;
    bready_mode = mode;
    rready_mode = mode;
    axi_ready_percent = percent;
    for (int i = 0; i < events; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
    while (source_q.size() > 0) begin
      logic [31:0] value;
      logic [11:0] readable [8];
      readable = '{ADDR_ID, ADDR_CONFIG, ADDR_EVENTS, ADDR_BEATS, ADDR_MESSAGES, ADDR_STALLS, ADDR_LOAD_FIRM, ADDR_DROPPED};
      case ($urandom_range(3))
        0: axi_read(readable[$urandom_range(7)], value);
        1: axi_write(ADDR_LOAD_FIRM, $urandom(), 4'($urandom_range(15)));
        2: axi_write(12'h0FC, $urandom());
        default: read_session(sessions[$urandom_range(sessions.size() - 1)]);
      endcase
    end
    wait_idle();
  endtask

  // Sessions of the stall-end sequence. Moving one to another bank shifts the acceptance
  // times that the stalls are placed against.
  typedef struct {
    int lead [2];
    int short_ack;
    int split_fill [2];
    int split_ack;
    int lane_zero [3];
    int last_ack;
  } stall_sessions_t;

  task automatic stall_end_sessions(output stall_sessions_t sessions);
    sessions.lead = '{spread_session(2, 71), spread_session(3, 71)};
    sessions.short_ack = spread_session(1, 70);
    sessions.split_fill = '{spread_session(2, 70), spread_session(7, 70)};
    sessions.split_ack = spread_session(3, 70);
    for (int i = 0; i < 3; i++) sessions.lane_zero[i] = spread_session(4 + i, 70);
    sessions.last_ack = spread_session(0, 71);

    // 40 and 48-byte messages in one beat, 128 bytes at lane 0 in two, splits at an MSS of 136 and 140
    load_session(sessions.lead[0], 1024, 3, 24'h5E0D02, $urandom());
    load_session(sessions.lead[1], 136, 3, 24'h5E0D03, $urandom());
    load_session(sessions.short_ack, 2047, 0, 24'h5E0D04, $urandom());
    load_session(sessions.split_fill[0], 136, 3, 24'h5E0D05, $urandom());
    load_session(sessions.split_fill[1], 140, 3, 24'h5E0D05, $urandom());
    load_session(sessions.split_ack, 136, 1, 24'h5E0D06, $urandom());
    foreach (sessions.lane_zero[i]) load_session(sessions.lane_zero[i], 1024, 3, 24'h5E0D07, $urandom());
    load_session(sessions.last_ack, 2047, 1, 24'h5E0D08, $urandom());
  endtask

  // The first stall catches a message of the lead on the port and the next in the skid entry
  // while the 40-byte message behind it is updated. The six long and split messages after it
  // are all updated by the end of the second stall, so the estimate is exact for the 48-byte
  // acknowledgment accepted just after it.
  task automatic stall_end_sequence(stall_sessions_t sessions, int lead_beats, int lead_gap, int fill_gap,
                                    int first_offset, int first_length, int second_offset, int second_length);
    int base;
    prime_beats(sessions.lead[lead_beats - 2], 0, lead_beats);
    prime_beats(sessions.split_fill[0], 1, 3);
    prime_beats(sessions.split_ack, 0, 2);
    foreach (sessions.lane_zero[i]) prime_beats(sessions.lane_zero[i], 0, 2);
    prime_beats(sessions.split_fill[1], 1, 3);
    prime_beats(sessions.last_ack, 0, 1);
    wait_idle();

    base = accept_total;
    push_event(sessions.lead[lead_beats - 2], 0);
    push_event(sessions.short_ack, 0, lead_gap);
    push_event(sessions.split_fill[0], 1, fill_gap);
    push_event(sessions.split_ack, 0);
    foreach (sessions.lane_zero[i]) push_event(sessions.lane_zero[i], 0);
    push_event(sessions.split_fill[1], 1);
    push_event(sessions.last_ack, 0);

    while (accept_total < base + 2) step();
    step(first_offset);
    eg_ready_mode = READY_LOW;
    step(first_length);
    eg_ready_mode = READY_HIGH;
    while (accept_total < base + 7) step();
    step(second_offset);
    eg_ready_mode = READY_LOW;
    step(second_length);
    eg_ready_mode = READY_HIGH;
    wait_idle();
  endtask

  // Stall-end latency
  task automatic stall_end_cases();
    stall_sessions_t sessions;
    int variants [4][3];
    int cases;
    int checked_before;
    int misses_before;
    stall_end_sessions(sessions);
    eg_ready_mode = READY_HIGH;
    checked_before = stall_end_checked;
    misses_before = latency_misses;
    cases = 0;

    // lead beats, cycles before the 40-byte message and cycles before the split fill
    variants = '{'{2, 4, 0}, '{2, 1, 2}, '{3, 1, 2}, '{3, 5, 0}};
    foreach (variants[v]) begin
      for (int first_offset = 0; first_offset <= 4; first_offset++)
        for (int first_length = 2; first_length <= 4; first_length++)
          for (int second_offset = 0; second_offset <= 1; second_offset++)
            for (int second_length = 5; second_length <= 7; second_length++) begin
              if (latency_misses - misses_before >= GROUP_MISSES) continue;
              stall_end_sequence(sessions, variants[v][0], variants[v][1], variants[v][2], first_offset, first_length,
                                 second_offset, second_length);
              cases++;
            end
    end
    $display("stall-end sequences: %0d cases, %0d events judged in the first two cycles after a stall, %0d over the bound",
             cases, stall_end_checked - checked_before, latency_misses - misses_before);
    if (latency_misses == misses_before && stall_end_checked - checked_before < cases / 4)
      fail("too few events judged just after the second stall");
  endtask

  // One stall as in the sequence above, then a stream of split 128-byte fills with eg_ready high
  task automatic stall_then_split_stream();
    stall_sessions_t sessions;
    int stream [$];
    int group_before;
    stall_end_sessions(sessions);
    for (int b = 0; b < 8; b++) stream.push_back(spread_session(b, 72));
    foreach (stream[i]) load_session(stream[i], 129 + i, 3, 24'h5E0D10, $urandom());
    group_before = latency_misses;
    for (int first_offset = 0; first_offset <= 2 && latency_misses - group_before < GROUP_MISSES; first_offset++) begin
      int base;
      int misses_before;
      int stall_end;
      prime_beats(sessions.lead[0], 0, 2);
      foreach (stream[i]) prime_beats(stream[i], 1, 3);
      wait_idle();
      misses_before = latency_misses;
      last_miss_accepted = -1;
      split_count = 0;
      base = accept_total;
      push_event(sessions.lead[0], 0);
      push_event(sessions.short_ack, 0, 4);
      for (int i = 0; i < 240; i++) push_event(stream[i % 8], 1);
      while (accept_total < base + 2) step();
      step(first_offset);
      eg_ready_mode = READY_LOW;
      step(3);
      eg_ready_mode = READY_HIGH;
      stall_end = edge_index - 1;
      wait_idle();
      $display("split stream after a stall at offset %0d: %0d of 240 fills split, %0d events over the bound, the last accepted %0d cycles after the stall",
               first_offset, split_count, latency_misses - misses_before,
               last_miss_accepted < 0 ? 0 : last_miss_accepted - stall_end);
      if (split_count < 200) fail($sformatf("bench: only %0d of 240 stream fills split", split_count));
    end
  endtask

  task automatic test_ready_toggle();
    int sessions [$];
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 4; r++) sessions.push_back(spread_session(b, 60 + r));
    end
    foreach (sessions[i]) load_session(sessions[i], (i % 3 == 0) ? 130 : 700, i % 4, 24'h70661E, $urandom());
    axi_lag = 1'b1;
    ready_phase(sessions, READY_TOGGLE, 50, 400);
    ready_phase(sessions, READY_RANDOM, 50, 400);
    ready_phase(sessions, READY_RANDOM, 85, 300);
    ready_phase(sessions, READY_RANDOM, 20, 150);
    eg_ready_mode = READY_HIGH;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_lag = 1'b0;
    wait_idle();

    stall_then_split_stream();
    stall_end_cases();
  endtask

  // Drain after a stall
  // Hinted 128-byte messages of 3 or 4 beats are accepted during a stall while the estimate
  // allows, and their records are updated before eg_ready rises. The acknowledgment offered
  // around the rise, or the long event that the stall left waiting, is then refused until the
  // last owed beat is 11 cycles away, so its first beat comes exactly at the bound. The stall
  // holds the first beat of a message, never a last one, so it adds nothing to the excess.
  task automatic backlog_drain_cases();
    logic [31:0] value;
    int long_sessions [5];
    int mss_list [5];
    int ack;
    int beats [6][5];
    int cases;
    int judged_before;
    int exact_before;

    // lane count from CONFIG, since the check judges with two lanes only
    axi_read(ADDR_CONFIG, value);
    if (lanes != 1 && lanes != 2) fail($sformatf("bench: CONFIG gave %0d lanes", lanes));
    mss_list = '{169, 155, 137, 203, 181};
    foreach (long_sessions[i]) begin
      long_sessions[i] = spread_session(i, 120);
      load_session(long_sessions[i], mss_list[i], 3, 24'hDA1003, $urandom());
    end
    ack = spread_session(5, 120);
    load_session(ack, 2047, 0, 24'hDA1000, $urandom());

    // beats of each long message, 0 for none
    beats = '{'{3, 3, 3, 4, 0}, '{3, 3, 4, 4, 0}, '{3, 4, 4, 4, 0}, '{4, 3, 4, 4, 0}, '{4, 4, 3, 3, 0},
              '{3, 3, 4, 3, 4}};
    eg_ready_mode = READY_HIGH;

    // The stalls earlier in the run leave an excess that only idle cycles wear off. The cases
    // wait for it to reach 0, because a case judged above 0 lets an early first beat pass.
    while (backlog_excess > 0) step();
    judged_before = backlog_judged;
    exact_before = backlog_judged_exact;
    cases = 0;
    foreach (beats[v])
      for (int offset = -4; offset <= 3; offset++) begin
        foreach (long_sessions[i]) if (beats[v][i] > 0) prime_beats(long_sessions[i], 0, beats[v][i]);
        wait_idle();
        eg_ready_mode = READY_LOW;
        foreach (long_sessions[i]) if (beats[v][i] > 0) push_event(long_sessions[i], 0);
        step(30);
        for (int k = -4; k <= 3; k++) begin
          if (k == 0) eg_ready_mode = READY_HIGH;
          if (k == offset) push_event(ack, 0);
          step();
        end
        wait_idle();
        cases++;
      end
    $display("drain after a stall, LANES %0d: %0d cases, %0d events judged after a refusal by the backlog estimate alone, %0d of them at excess 0",
             lanes, cases, backlog_judged - judged_before, backlog_judged_exact - exact_before);
    if (lanes == 2 && backlog_judged_exact - exact_before < cases / 2)
      fail("too few events judged at excess 0 after a refusal by the backlog estimate alone");
  endtask

  // A one-beat acknowledgment waits on eg_ready from edge 8 after its acceptance while the split
  // 128-byte message behind it cannot start yet, so every stalled cycle adds one to the excess.
  // A second stall from edge 19 holds a beat inside a split message, and an event refused after
  // it ends may then have its first beat before the bound, by the excess at most.
  task automatic backlog_excess_case(int short_session, int long_sessions [6], int long_gap, int first_length);
    int base;
    int start;
    int judged_before;
    foreach (long_sessions[i]) prime_beats(long_sessions[i], 0, 3);
    prime_beats(short_session, 0, 1);
    wait_idle();
    judged_before = backlog_judged;

    // acknowledgment, six split messages and a 48-byte fill
    base = accept_total;
    push_event(short_session, 0);
    push_event(long_sessions[0], 0, long_gap);
    push_event(long_sessions[1], 0);
    push_event(long_sessions[2], 0);
    push_event(long_sessions[3], 0);
    push_event(long_sessions[4], 0, 2);
    push_event(long_sessions[5], 0, 2);
    push_event(short_session, 1);
    while (accept_total == base) step();
    start = last_accept_edge;

    // stalls counted from the acknowledgment's acceptance
    while (edge_index < start + 8) step();
    eg_ready_mode = READY_LOW;
    step(first_length);
    eg_ready_mode = READY_HIGH;
    while (edge_index < start + 19) step();
    eg_ready_mode = READY_LOW;
    step(13);
    eg_ready_mode = READY_HIGH;
    wait_idle();

    if (lanes != 2) begin
      $display("stall of %0d cycles on a last beat, LANES %0d: not judged", first_length, lanes);
    end else if (backlog_judged == judged_before) begin
      fail("bench: no event judged after the stall on a last beat");
    end else begin
      $display("stall of %0d cycles on a last beat at edge %0d: judged at excess %0d, first beat %0d cycles after acceptance",
               first_length, start + 8, backlog_last_excess, backlog_last_latency);
      if (backlog_last_excess != first_length)
        fail($sformatf("bench: the event judged after the stall on a last beat had excess %0d, expected %0d",
                       backlog_last_excess, first_length));
    end
  endtask

  // Drain after a stall on a last beat
  // The split message behind the acknowledgment is offered at edge 3, or at edge 7 with a
  // longer stall.
  task automatic backlog_excess_cases();
    int short_session;
    int long_sessions [6];
    short_session = spread_session(0, 121);
    load_session(short_session, 2047, 0, 24'hDA1100, $urandom());
    foreach (long_sessions[i]) begin
      long_sessions[i] = spread_session(i + 1, 121);
      load_session(long_sessions[i], 129, 3, 24'hDA1103, $urandom());
    end
    eg_ready_mode = READY_HIGH;
    backlog_excess_case(short_session, long_sessions, 2, 3);
    backlog_excess_case(short_session, long_sessions, 6, 7);
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_egress_stall();
    int sessions [$];
    int checked_before;
    int stall_end;
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 8; b++) sessions.push_back(spread_session(b, 3 + 25 * r));
    end
    load_group(sessions, 2047, 1);
    for (int i = 0; i < 2500; i++) push_event(sessions[(i % 8) + 8 * ((i / 8 + 3 * (i % 8)) % 8)], random_type());
    wait_accepts(300);
    eg_ready_mode = READY_LOW;
    step(300);
    eg_ready_mode = READY_HIGH;
    stall_end = edge_index;
    checked_before = latency_checked;
    wait_accepts(600);

    // a second stall with long and split messages queued
    load_session(spread_session(2, 90), 130, 3, 24'h57A11, $urandom());
    for (int i = 0; i < 30; i++) push_front_event(spread_session(2, 90), random_type());
    eg_ready_mode = READY_LOW;
    step(120);
    eg_ready_mode = READY_HIGH;
    wait_idle();
    $display("events checked against the bound after the first stall: %0d", latency_checked - checked_before);
    if (latency_checked - checked_before < 400) fail("too few events checked after the stall");

    backlog_drain_cases();
    backlog_excess_cases();
    hold_traffic();
    hold_ready_low();
    hold_split_queue();
    hold_clear_cases();
    hold_clear_stalled();
    hold_clear_stall_end();
  endtask

  // ---------------------------------------------------------------------------

  task automatic first_after_sweep(int session);
    int accepted_before;
    accepted_before = accept_total;
    push_front_event(session, random_type());
    wait_sweep();
    if (accept_total == accepted_before || last_accept_edge != sweep_end_edge + 1)
      fail($sformatf("the event waiting at the end of the sweep was not taken in the first cycle (edge %0d, sweep ended at %0d)",
                     last_accept_edge, sweep_end_edge));
  endtask

  task automatic test_core_reset();
    int sessions [$];
    int quiet;
    int id;
    int read_id;
    logic [31:0] value;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 4; r++) sessions.push_back(spread_session(b, 150 + r));
    end
    quiet = spread_session(4, 250);
    foreach (sessions[i]) load_session(sessions[i], 600, i % 2, 24'hC0EE5E, $urandom());
    read_session(sessions[5]);
    axi_write(ADDR_LOAD_FIRM, 32'h00AB_CDEF);

    // egress full and eg_ready held low
    eg_ready_mode = READY_LOW;
    for (int i = 0; i < 300; i++) push_event(sessions[$urandom_range(31)], random_type());
    step(80);
    if (!eg_valid) fail("bench: egress not full before the reset");
    core_reset();
    first_after_sweep(sessions[3]);
    eg_ready_mode = READY_HIGH;
    wait_idle();

    // swept: records and profiles zero, READ_* and staging kept
    axi_read(ADDR_LOAD_FIRM, value);
    axi_read(ADDR_READ_SEQ, value);
    axi_read(ADDR_READ_PROFILE, value);
    read_counters();
    for (int i = 0; i < 4; i++) read_session(sessions[i * 7]);
    source_q.delete();
    for (int i = 0; i < 40; i++) push_event(sessions[$urandom_range(31)], random_type());
    wait_idle();

    // mid-traffic with a load in flight, reset in the cycles after its handshake
    for (int offset = 0; offset < 6; offset++) begin
      foreach (sessions[i]) begin
        if (i % 4 == offset % 4) load_session(sessions[i], 600, 1, 24'hC0EE5F, $urandom());
      end
      for (int i = 0; i < 400; i++) push_event(sessions[$urandom_range(31)], random_type());
      eg_ready_mode = offset % 2 ? READY_RANDOM : READY_HIGH;
      step(60);
      axi_write(ADDR_LOAD_SEQ, $urandom());
      id = write_start(ADDR_COMMAND, {21'h0, 11'(quiet)});
      wait_issue(id);
      step(offset * 3);
      core_reset();
      read_id = read_start(ADDR_ID);
      first_after_sweep(sessions[offset]);
      wait_write(id);
      wait_read(read_id);
      eg_ready_mode = READY_HIGH;
      source_q.delete();
      wait_idle();
      read_session(quiet);
    end

    hold_core_reset(sessions);
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_ctrl_reset();
    int sessions [$];
    int quiet [$];
    int latency;
    int id;
    logic [31:0] value;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 3; r++) sessions.push_back(spread_session(b, 180 + r));
      for (int r = 0; r < 4; r++) quiet.push_back(spread_session(b, 220 + r));
    end
    foreach (sessions[i]) load_session(sessions[i], i % 3 ? 2047 : 300, i % 3, 24'hC791C7, $urandom());
    read_session(sessions[1]);
    axi_write(ADDR_LOAD_FIRM, 32'h0012_3456);
    for (int i = 0; i < 6000; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
    step(40);

    // alone, mid-traffic, with a request waiting at the release
    ctrl_reset();
    axi_read(ADDR_ID, value);
    axi_read(ADDR_LOAD_FIRM, value);
    axi_read(ADDR_LOAD_PROFILE, value);
    axi_read(ADDR_READ_SEQ, value);
    axi_read(ADDR_READ_FIRM, value);
    read_counters();

    // command latency without a reset
    axi_write(ADDR_LOAD_PROFILE, profile_word(800, 1));
    axi_write(ADDR_LOAD_FIRM, 32'h00C7_0000);
    axi_write(ADDR_LOAD_SEQ, 32'h4000_0000);
    id = write_start(ADDR_COMMAND, {21'h0, 11'(quiet[0])});
    wait_issue(id);
    latency = edge_index;
    wait_write(id);
    latency = edge_index - latency;
    $display("load command: %0d core cycles from handshake to response", latency);

    // reset in each cycle of the transfer
    for (int offset = 0; 2 * offset <= latency + 2 && offset + 1 < quiet.size(); offset++) begin
      axi_write(ADDR_LOAD_PROFILE, profile_word(800 + offset, 1));
      axi_write(ADDR_LOAD_FIRM, 32'h00C7_0000 + offset);
      axi_write(ADDR_LOAD_SEQ, 32'h5000_0000 + 32'h10_0000 * offset);
      id = write_start(ADDR_COMMAND, {21'h0, 11'(quiet[offset + 1])});
      wait_issue(id);
      step(2 * offset);
      ctrl_reset();
      resolve_maybe();
      if (source_q.size() < 500) begin
        for (int i = 0; i < 1000; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
      end
    end
    $display("loads cut by the control reset: %0d taken, %0d dropped", maybe_applied, maybe_kept);

    // reset while a read command and a register read are in flight
    id = write_start(ADDR_COMMAND, {1'b1, 20'h0, 11'(sessions[4])});
    void'(read_start(ADDR_EVENTS));
    step(3);
    ctrl_reset();
    read_session(sessions[4]);
    source_q.delete();
    wait_idle();
    read_counters();

    hold_ctrl_reset(sessions);
  endtask

  // ---------------------------------------------------------------------------

  // random traffic and register state to reset from
  task automatic random_state(int sessions [$], int quiet);
    logic [31:0] value;
    foreach (sessions[i]) begin
      int mss;
      mss = ($urandom_range(3) == 0) ? 0 : $urandom_range(128, 2047);
      load_session(sessions[i], mss, $urandom_range(3), 24'($urandom()), $urandom());
    end
    read_session(sessions[$urandom_range(sessions.size() - 1)]);
    eg_ready_mode = READY_RANDOM;
    eg_ready_percent = 70;
    for (int i = 0; i < 300; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
    axi_write(ADDR_LOAD_PROFILE, profile_word($urandom_range(128, 2047), $urandom_range(3)));
    axi_write(ADDR_LOAD_FIRM, $urandom());
    axi_write(ADDR_LOAD_SEQ, $urandom());
    step($urandom_range(100));
    void'(write_start(ADDR_COMMAND, {21'h0, 11'(quiet)}));
    void'(read_start(ADDR_BEATS));
    step($urandom_range(1, 6));
  endtask

  task automatic after_both(int sessions [$], int quiet);
    logic [31:0] value;
    int read_id;
    read_id = read_start(ADDR_ID);
    first_after_sweep(sessions[0]);
    wait_read(read_id);
    eg_ready_mode = READY_HIGH;
    source_q.delete();
    wait_idle();
    axi_read(ADDR_LOAD_PROFILE, value);
    axi_read(ADDR_LOAD_FIRM, value);
    axi_read(ADDR_LOAD_SEQ, value);
    axi_read(ADDR_READ_SEQ, value);
    axi_read(ADDR_READ_PROFILE, value);
    read_counters();
    read_session(quiet);
    for (int i = 0; i < 3; i++) read_session(sessions[$urandom_range(sessions.size() - 1)]);
  endtask

  task automatic test_both_resets();
    int sessions [$];
    int quiet;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 3; r++) sessions.push_back(spread_session(b, $urandom_range(254)));
    end
    quiet = 2047;

    // together, at minimum lengths
    random_state(sessions, quiet);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    step(4);
    rst_core_n = 1'b1;
    step(4);
    rst_ctrl_n = 1'b1;
    after_both(sessions, quiet);

    // core first, control overlapping
    random_state(sessions, quiet);
    rst_core_n = 1'b0;
    step(3);
    rst_ctrl_n = 1'b0;
    step(1);
    rst_core_n = 1'b1;
    step(7);
    rst_ctrl_n = 1'b1;
    after_both(sessions, quiet);

    // control first, core overlapping
    random_state(sessions, quiet);
    rst_ctrl_n = 1'b0;
    step(5);
    rst_core_n = 1'b0;
    step(3);
    rst_ctrl_n = 1'b1;
    step(1);
    rst_core_n = 1'b1;
    after_both(sessions, quiet);
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_control();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [13];
    int sessions [$];
    int target;
    int closed;
    int reject_session;
    int short_open [$];
    int unsigned rejects;
    int unsigned dropped;
    int unsigned misses;

    // identity and configuration, low address bits ignored
    axi_read(ADDR_ID, value);
    axi_read(ADDR_ID + 12'd1, value);
    axi_read(ADDR_ID + 12'd3, value);
    axi_read(ADDR_CONFIG + 12'd2, value);

    // staging registers by byte
    axi_write(ADDR_LOAD_PROFILE, 32'hFFFF_FFFF);
    axi_read(ADDR_LOAD_PROFILE, value);
    for (int i = 0; i < 3; i++) begin
      logic [11:0] addr;
      addr = (i == 0) ? ADDR_LOAD_PROFILE : (i == 1) ? ADDR_LOAD_FIRM : ADDR_LOAD_SEQ;
      axi_write(addr, 32'h0);
      for (int b = 0; b < 4; b++) begin
        axi_write(addr + 12'(b), 32'hA5C3_5AF0 ^ (32'h1111_1111 * b), 4'(1 << b));
        axi_read(addr, value);
      end
      axi_write(addr, 32'hFFFF_FFFF, 4'b0101);
      axi_read(addr + 12'd2, value);
    end

    // CONTROL, unmapped before revision 3, now answers OKAY and keeps bit 0
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    axi_read(ADDR_CONTROL, value);
    axi_write(ADDR_CONTROL, 32'h0);
    control_register_cases();

    // SLVERR: writes to read-only and unmapped, reads of COMMAND and unmapped
    unmapped = '{12'h00C, 12'h034, 12'h0FC, 12'h11C, 12'h200, 12'h800, 12'hFFC, 12'h038};
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_READ_SEQ, ADDR_READ_RING, ADDR_READ_FILL, ADDR_READ_PROFILE,
                  ADDR_READ_FIRM, ADDR_EVENTS, ADDR_MESSAGES, ADDR_BEATS, ADDR_DROPPED, ADDR_STALLS, ADDR_REJECTS};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_read(unmapped[i], value);
    end
    axi_read(ADDR_COMMAND, value);
    axi_read(ADDR_COMMAND + 12'd1, value);

    // sessions with state to read back
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 4; r++) sessions.push_back(spread_session(b, 30 + 50 * r));
    end
    foreach (sessions[i]) load_session(sessions[i], (i % 5 == 0) ? 0 : 128 + 61 * i, i % 4, 24'(32'h00C000 + i), $urandom());
    read_session(sessions[1]);

    // COMMAND takes all of wdata whatever the strobes
    wait_read(read_start(ADDR_READ_FIRM, write_start(ADDR_COMMAND, {1'b1, 20'h0, 11'(sessions[2])}, 4'b0000)));
    wait_read(read_start(ADDR_READ_SEQ, write_start(ADDR_COMMAND, {1'b1, 20'h0, 11'(sessions[3])}, 4'b0001)));
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF);
      axi_read(read_only[i], value);
    end
    axi_write(ADDR_HINT_MISSES, 32'h0);
    axi_read(ADDR_HINT_MISSES, value);

    // counters against the counts while traffic runs
    eg_ready_mode = READY_RANDOM;
    eg_ready_percent = 60;
    for (int i = 0; i < 800; i++) begin
      int session;
      session = sessions[$urandom_range(sessions.size() - 1)];
      if ($urandom_range(19) == 0 && profile_long(accept_profile[session])) push_raw(make_event(session, random_type(), 1'b0));
      else push_event(session, random_type(), $urandom_range(3) == 0 ? 1 : 0);
    end
    while (source_q.size() > 0) read_counters();
    eg_ready_mode = READY_HIGH;
    wait_idle();
    read_counters();

    // commands against events in flight
    target = sessions[6];
    axi_write(ADDR_LOAD_PROFILE, profile_word(494, 2));
    axi_write(ADDR_LOAD_FIRM, 32'h00C0_0006);
    for (int k = 0; k < 16; k++) begin
      int id;
      for (int i = 0; i < 30; i++) push_event(sessions[$urandom_range(sessions.size() - 1)], random_type());
      for (int i = 0; i < 6; i++) push_event(target, random_type());
      axi_write(ADDR_LOAD_SEQ, 32'hC000_0000 + 32'h100 * k);
      id = write_start(ADDR_COMMAND, {k[0], 20'h0, 11'(target)});
      step($urandom_range(4));
      for (int i = 0; i < 4; i++) push_front_event(target, random_type());
      wait_write(id);
      push_front_event(target, random_type());
      if (k[0]) begin
        for (int r = 0; r < 3; r++) id = read_start(ADDR_READ_SEQ + 12'(4 * r));
        wait_read(id);
      end
      wait_source();
    end
    wait_idle();
    read_session(target);

    // closing a session drops its events
    closed = sessions[7];
    load_session(closed, 0, 0, 24'h0, 32'h0);
    for (int i = 0; i < 10; i++) push_event(closed, random_type());
    wait_idle();
    read_counters();
    load_session(closed, 256, 1, 24'h00C1C1, 32'h1);
    for (int i = 0; i < 10; i++) push_event(closed, random_type());
    wait_idle();

    // rejects of one session while it is closed, opened, re-loaded and closed again
    reject_session = spread_session(1, 240);
    axi_read(ADDR_REJECTS, rejects);
    axi_read(ADDR_DROPPED, dropped);
    axi_read(ADDR_HINT_MISSES, misses);
    for (int i = 0; i < 6; i++) push_raw(make_event(reject_session, TYPE_REJECT, 1'(i)));
    push_event(reject_session, 0);
    push_event(reject_session, 3);
    wait_idle();
    dropped += 8;
    expect_counts(rejects, dropped, misses);

    load_session(reject_session, 600, 1, 24'h00C2C2, 32'h10);
    for (int i = 0; i < 5; i++) push_event(reject_session, TYPE_REJECT);
    push_event(reject_session, 0);
    push_event(reject_session, 1);
    push_event(reject_session, 3);
    wait_idle();
    rejects += 5;
    expect_counts(rejects, dropped, misses);

    // dialect 2 makes a reject 80 bytes long, so one without the hint is also a hint miss
    load_session(reject_session, 2047, 2, 24'h00C2C2, 32'h20);
    for (int i = 0; i < 3; i++) push_event(reject_session, TYPE_REJECT);
    for (int i = 0; i < 2; i++) push_raw(make_event(reject_session, TYPE_REJECT, 1'b0));
    push_raw(make_event(reject_session, 0, 1'b0));
    wait_idle();
    rejects += 5;
    misses += 3;
    expect_counts(rejects, dropped, misses);

    // re-loads with rejects in flight around each command
    for (int k = 0; k < 4; k++) begin
      int id;
      for (int i = 0; i < 4; i++) push_event(reject_session, TYPE_REJECT);
      axi_write(ADDR_LOAD_SEQ, 32'h3000_0000 + 32'h100 * k);
      id = write_start(ADDR_COMMAND, {21'h0, 11'(reject_session)});
      wait_issue(id);
      step(k);
      push_front_event(reject_session, TYPE_REJECT);
      wait_write(id);
      push_front_event(reject_session, TYPE_REJECT);
      wait_source();
    end
    wait_idle();
    rejects += 24;
    expect_counts(rejects, dropped, misses);
    read_session(reject_session);

    load_session(reject_session, 0, 2, 24'h00C2C2, 32'h0);
    for (int i = 0; i < 4; i++) push_raw(make_event(reject_session, TYPE_REJECT, 1'(i)));
    wait_idle();
    dropped += 4;
    expect_counts(rejects, dropped, misses);

    // enough rejects to carry REJECTS past bit 11
    foreach (sessions[i]) begin
      if (accept_profile[sessions[i]].mss != 0 && !profile_long(accept_profile[sessions[i]])) short_open.push_back(sessions[i]);
    end
    for (int i = 0; i < 2100; i++) push_event(short_open[i % short_open.size()], TYPE_REJECT);
    wait_idle();
    rejects += 2100;
    expect_counts(rejects, dropped, misses);

    // REJECTS is read-only, so these writes leave the count
    axi_write(ADDR_REJECTS, 32'h0);
    axi_write(ADDR_REJECTS + 12'd2, 32'hFFFF_FFFF);
    expect_counts(rejects, dropped, misses);

    // every record and profile after the sweep
    core_reset();
    wait_sweep();
    for (int s = 0; s < SESSIONS; s++) read_session(s);
    read_counters();
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_random();
    int active [$];
    int quiet [$];
    logic [31:0] value;
    max_cycles = 60000;
    for (int i = 0; i < 40; i++) active.push_back($urandom_range(2047));
    for (int i = 0; i < 8; i++) quiet.push_back(2040 + i);
    axi_lag = 1'b1;

    for (int round = 0; round < 30 && edge_index < 45000; round++) begin
      int action;
      action = $urandom_range(99);
      if (round == 0 || action < 8) begin
        wait_idle();
        foreach (active[i]) begin
          int mss;
          mss = ($urandom_range(5) == 0) ? 0 : ($urandom_range(1) ? $urandom_range(128, 300) : $urandom_range(300, 2047));
          load_session(active[i], mss, $urandom_range(3), 24'($urandom()), $urandom());
        end
      end
      eg_ready_mode = $urandom_range(3) == 0 ? READY_RANDOM : READY_HIGH;
      eg_ready_percent = $urandom_range(30, 95);
      bready_mode = $urandom_range(1) ? READY_RANDOM : READY_HIGH;
      rready_mode = $urandom_range(1) ? READY_RANDOM : READY_HIGH;

      for (int i = 0; i < $urandom_range(40, 200); i++) begin
        int session;
        session = active[$urandom_range(active.size() - 1)];
        if ($urandom_range(49) == 0) push_raw(make_event(session, random_type(), $urandom_range(1)), $urandom_range(2));
        else push_event(session, random_type(), $urandom_range(4) == 0 ? $urandom_range(3) : 0);
      end

      // register work while the events run
      while (source_q.size() > 0) begin
        int session;
        case ($urandom_range(9))
          0: read_counters();
          1: axi_read(12'($urandom_range(12'h11F)) & 12'hFFC, value);
          2: begin
            logic [11:0] addr;
            addr = 12'($urandom_range(12'h11F)) & 12'hFFC;
            if (addr != ADDR_COMMAND) axi_write(addr, $urandom(), 4'($urandom_range(15)));

            // a write that set the hold is undone after a while, so the events can drain
            if (hold_bit) begin
              step($urandom_range(80));
              axi_write(ADDR_CONTROL, 32'h0);
            end
          end
          3: read_session(active[$urandom_range(active.size() - 1)]);
          4: begin
            // same class, new sequence and firm
            session = active[$urandom_range(active.size() - 1)];
            if (accept_profile[session].mss != 0)
              load_session(session, $urandom_range(128, 2047), accept_profile[session].dialect,
                           24'($urandom()), $urandom());
          end
          5: load_session(quiet[$urandom_range(7)], $urandom_range(1) ? $urandom_range(1, 127) : $urandom_range(0, 2047),
                          $urandom_range(5), 24'($urandom()), $urandom());
          6: read_session(quiet[$urandom_range(7)]);
          default: step($urandom_range(1, 20));
        endcase
      end

      // now and then a reset
      action = $urandom_range(99);
      if (action < 6) begin
        core_reset($urandom_range(4, 8));
        wait_sweep();
        for (int i = 0; i < active.size(); i++) load_session(active[i], 2047, i % 2, 24'h0, $urandom());
      end else if (action < 12) begin
        ctrl_reset($urandom_range(4, 6));
        resolve_maybe();
      end
    end
    eg_ready_mode = READY_HIGH;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_lag = 1'b0;
    wait_idle();

    random_holds(active);
  endtask

  // holds at random times in random traffic, a few of them ended by the control reset
  task automatic random_holds(int active [$]);
    logic [31:0] value;
    max_cycles = edge_index + 20000;
    axi_lag = 1'b1;
    for (int round = 0; round < 16; round++) begin
      eg_ready_mode = $urandom_range(2) == 0 ? READY_RANDOM : READY_HIGH;
      eg_ready_percent = $urandom_range(30, 95);
      bready_mode = $urandom_range(1) ? READY_RANDOM : READY_HIGH;
      rready_mode = $urandom_range(1) ? READY_RANDOM : READY_HIGH;
      for (int i = 0; i < $urandom_range(60, 200); i++)
        push_event(active[$urandom_range(active.size() - 1)], random_type(), $urandom_range(4) == 0 ? $urandom_range(3) : 0);
      step($urandom_range(60));
      axi_write(ADDR_CONTROL, $urandom() | 32'h1, 4'($urandom_range(15)) | 4'b0001);
      step($urandom_range(150));
      if ($urandom_range(1)) axi_read(ADDR_CONTROL, value);
      if ($urandom_range(5) == 0) begin
        ctrl_reset($urandom_range(4, 6));
        resolve_maybe();
      end else axi_write(ADDR_CONTROL, $urandom() & 32'hFFFF_FFFE, 4'($urandom_range(15)) | 4'b0001);
    end
    eg_ready_mode = READY_HIGH;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_lag = 1'b0;
    wait_idle();
  endtask
