// Dronero-ORE top-level testbench
`timescale 1ns/1ps

module dronero_ore_tb;
  import ore_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  localparam int PENDING = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;

  // cycles allowed for a reset to reach the outputs and for DROPPED, HINT_MISSES and REJECTS to count
  localparam int CORE_RESET_REACH = 3;
  localparam int AXI_RESET_REACH = 6;
  localparam int CLASSIFY_LAG = 8;
  localparam int SWEEP_CYCLES = 2048;

  // dispatch queue entries
  localparam int DISPATCH_DEPTH = 8;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic [255:0] ev_data = '0;
  logic         eg_valid;
  logic         eg_ready = 1'b0;
  logic [511:0] eg_data;
  logic [63:0]  eg_side;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dronero_ore dut (.*);

  // run settings
  real period_ns = 1.176;
  string test_name = "workload";
  int unsigned seed = 1;
  int max_cycles = 200000;
  int trace_from = -1;
  int trace_to = -1;
  int errors = 0;
  int edge_index = 0;

  // clocks with aligned rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_index, text);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // reference state

  session_record_t ref_record [SESSIONS];
  session_profile_t ref_profile [SESSIONS];

  // profile as seen by events at acceptance, for DROPPED, HINT_MISSES and REJECTS
  session_profile_t accept_profile [SESSIONS];

  class command_record;
    bit read;
    int session;
    session_profile_t profile;
    logic [31:0] seq;
    bit refused;
    int issue_edge = -1;
    int resp_edge = -1;
    bit maybe;
    bit placed;
    bit flushed;
    session_record_t candidate_record [$];
    session_profile_t candidate_profile [$];
    logic [31:0] seen [5];
    bit seen_valid [5];
  endclass

  command_record open_commands [$];
  command_record read_source = null;
  bit read_unknown = 1'b0;

  typedef struct {
    logic [255:0] data;
    int accepted;
    int after_stall;
    bit bound;
    bit backlog_refused;
    int refusal_excess;
  } accepted_t;

  accepted_t accepted_q [$];
  accepted_t current_event;
  message_t current;
  int current_beat = -1;
  bit hint_suspended = 1'b0;
  int last_eg_low_edge = -1;
  int last_beat_edge = 0;
  int last_accept_edge = 0;
  int last_empty_edge = 0;

  // counts as the block should see them
  int unsigned count_events = 0;
  int unsigned count_messages = 0;
  int unsigned count_beats = 0;
  int unsigned count_dropped = 0;
  int unsigned count_stalls = 0;
  int unsigned count_hint = 0;
  int unsigned count_rejects = 0;
  int unsigned history_dropped [64];
  int unsigned history_hint [64];
  int unsigned history_rejects [64];

  // measurements
  int window_start = -1;
  int window_end = -1;
  int window_events = 0;
  int window_beats = 0;
  int window_latency = 0;
  int latency_max = 0;
  int latency_checked = 0;
  int latency_misses = 0;
  int last_miss_accepted = -1;
  int accept_total = 0;
  int split_count = 0;
  int last_transfer_edge = 0;
  int last_sum [SESSIONS];
  int maybe_applied = 0;
  int maybe_kept = 0;
  bit log_accepts = 1'b0;
  int log_session [$];
  int log_edge [$];

  // ---------------------------------------------------------------------------
  // stimulus state

  typedef struct {
    logic [255:0] data;
    int gap;
  } source_item_t;

  source_item_t source_q [$];
  bit ev_taken = 1'b0;
  int eg_ready_mode = READY_HIGH;
  int eg_ready_percent = 50;
  int bready_mode = READY_HIGH;
  int rready_mode = READY_HIGH;
  int axi_ready_percent = 50;
  bit axi_lag = 1'b0;

  // staging registers and CONTROL as the bench wrote them
  logic [31:0] stage_value [3];
  logic [31:0] stage_before [3];
  int stage_changed [3];
  logic hold_bit = 1'b0;
  logic hold_before = 1'b0;
  int hold_changed = -100;

  // One span for each time CONTROL[0] is set. The packer takes nothing from edge 2 of the set
  // until edge 2 of the clear, so a message accepted from edge -2 of the set on cannot start
  // before free_edge (edge 6 of a clearing write). Once egress has been idle with eg_ready high
  // after the take stopped, nothing taken is left, and no message may start before free_edge.
  typedef struct {
    int set_edge;
    int clear_edge;
    int free_edge;
    int drained_edge;
    int starts;
  } hold_span_t;

  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int HOLD_IDLE = 8;

  hold_span_t hold_spans [$];
  int hold_count = 0;
  int release_timed = 0;
  int hold_idle_run = 0;
  int last_held_edge = -100000;

  // first beat expected after a release, with a message waiting and the packer empty
  int resume_from = -1;
  int resume_edge = -1;
  bit resume_exact = 1'b0;

  // events accepted after the last release, as judged against the bound
  int release_edge = -1;
  int release_first_accept = -1;
  int release_first_latency = -1;
  int release_worst = 0;
  int release_checked = 0;

  // judged events accepted in the first two cycles after a stall or after a clearing write
  int stall_end_checked = 0;
  int stall_end_worst = 0;
  int clear_end_checked = 0;
  int clear_end_worst = 0;

  // events accepted just after a refusal that only the backlog estimate explains
  int backlog_refusal_edge = -1;
  int backlog_refusal_excess = 0;
  int backlog_judged = 0;
  int backlog_judged_exact = 0;
  int backlog_last_excess = -1;
  int backlog_last_latency = -1;
  int backlog_spread [int][int];

  // bound on how far the backlog estimate can stand above the real backlog
  int backlog_excess = 0;

  // write channel
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int id;
  } write_request_t;

  write_request_t write_q [$];
  write_request_t write_now;
  bit write_busy = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit write_issued = 1'b0;
  bit write_resp_seen = 1'b0;
  int aw_hold = 0;
  int w_hold = 0;
  int write_issue_edge = 0;
  logic [1:0] write_expect = RESP_OKAY;
  bit write_expect_any = 1'b0;
  command_record write_command = null;
  int write_next_id = 0;
  int write_issue_at [int];
  int write_state [int];
  logic [1:0] write_resp [int];

  // read channel
  typedef struct {
    logic [11:0] addr;
    int id;
    int after;
  } read_request_t;

  read_request_t read_q [$];
  read_request_t read_now;
  bit read_busy = 1'b0;
  bit ar_done = 1'b0;
  bit read_resp_seen = 1'b0;
  bit read_across_reset = 1'b0;
  int ar_hold = 0;
  int ar_edge = 0;
  int unsigned low_counts [7];
  int unsigned high_counts [7];
  int read_next_id = 0;
  int read_state [int];
  logic [31:0] read_data [int];
  logic [1:0] read_resp [int];
  int lanes = 0;
  int write_progress_edge = 0;
  int read_progress_edge = 0;

  // previous cycle, for the hold rules
  logic prev_eg_stalled = 1'b0;
  logic [511:0] prev_eg_data = '0;
  logic [63:0] prev_eg_side = '0;
  logic prev_b_stalled = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic prev_r_stalled = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;

  // reset tracking
  bit core_in_reset = 1'b1;
  bit powered_up = 1'b0;
  bit core_sweeping = 1'b0;
  int core_reset_edge = 0;
  int core_release_edge = 0;
  int axi_ready_edge = -1;
  int sweep_end_edge = -1;
  bit ctrl_in_reset = 1'b1;
  int ctrl_reset_edge = 0;
  int ctrl_release_edge = 0;

  // ---------------------------------------------------------------------------
  // reference helpers

  function automatic bit profile_long(session_profile_t profile);
    return profile.dialect >= 2;
  endfunction

  function automatic void apply_command(command_record command);
    if (command.read) begin
      command.candidate_record.push_back(ref_record[command.session]);
      command.candidate_profile.push_back(ref_profile[command.session]);
    end else begin
      ref_record[command.session] = '{seq: command.seq, ring: 21'd0, fill: 11'd0};
      ref_profile[command.session] = command.profile;
    end
  endfunction

  function automatic void remove_open(command_record command);
    foreach (open_commands[i]) begin
      if (open_commands[i] == command) begin
        open_commands.delete(i);
        return;
      end
    end
  endfunction

  function automatic void place_command(command_record command);
    apply_command(command);
    command.placed = 1'b1;
    remove_open(command);
    if (command.read) check_read_source(command);
  endfunction

  // read registers against the record and profile that the read command copied
  function automatic void check_read_source(command_record command);
    bit found;
    if (!command.placed) return;
    found = 1'b0;
    foreach (command.candidate_record[i]) begin
      logic [31:0] expect_value [5];
      bit match;
      expect_value[0] = command.candidate_record[i].seq;
      expect_value[1] = {11'h0, command.candidate_record[i].ring};
      expect_value[2] = {21'h0, command.candidate_record[i].fill};
      expect_value[3] = {12'h0, command.candidate_profile[i].dialect, 5'h0, command.candidate_profile[i].mss};
      expect_value[4] = {8'h0, command.candidate_profile[i].firm};
      match = 1'b1;
      for (int k = 0; k < 5; k++) begin
        if (command.seen_valid[k] && command.seen[k] != expect_value[k]) match = 1'b0;
      end
      if (match) found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("READ_* of session %0d: seq %h ring %h fill %h profile %h firm %h (valid %b%b%b%b%b), expected seq %h ring %h fill %h mss %0d dialect %0d firm %h",
                     command.session, command.seen[0], command.seen[1], command.seen[2], command.seen[3],
                     command.seen[4], command.seen_valid[0], command.seen_valid[1], command.seen_valid[2],
                     command.seen_valid[3], command.seen_valid[4], command.candidate_record[0].seq,
                     command.candidate_record[0].ring, command.candidate_record[0].fill,
                     command.candidate_profile[0].mss, command.candidate_profile[0].dialect,
                     command.candidate_profile[0].firm));
    end
  endfunction

  // Commands of the session that an event must follow, and a load whose order against it is free.
  function automatic command_record settle_for_event(accepted_t event_item);
    int session;
    session = event_session(event_item.data);
    foreach (open_commands[i]) begin
      command_record command;
      command = open_commands[i];
      if (command.session != session) continue;
      if (command.maybe) begin
        fail($sformatf("bench: event for session %0d while its command is unresolved", session));
        return null;
      end
      if (command.resp_edge >= 0 && event_item.accepted > command.resp_edge) begin
        place_command(command);
        return settle_for_event(event_item);
      end
      if (event_item.accepted < command.issue_edge) return null;
      if (command.read) begin
        command.candidate_record.push_back(ref_record[session]);
        command.candidate_profile.push_back(ref_profile[session]);
        return null;
      end
      return command;
    end
    return null;
  endfunction

  function automatic void settle_commands();
    bit blocked [int];
    command_record ready_list [$];
    foreach (open_commands[i]) begin
      command_record command;
      bit waiting;
      command = open_commands[i];
      if (blocked.exists(command.session)) continue;
      waiting = command.maybe || command.resp_edge < 0;
      foreach (accepted_q[k]) begin
        if (event_session(accepted_q[k].data) == command.session && accepted_q[k].accepted <= command.resp_edge) waiting = 1'b1;
      end
      if (waiting) blocked[command.session] = 1'b1;
      else ready_list.push_back(command);
    end
    foreach (ready_list[i]) place_command(ready_list[i]);
  endfunction

  function automatic void drain_dropped();
    while (current_beat < 0 && accepted_q.size() > 0) begin
      command_record ambiguous;
      int session;
      ambiguous = settle_for_event(accepted_q[0]);
      if (ambiguous != null) return;
      session = event_session(accepted_q[0].data);
      if (ref_profile[session].mss != 0) return;
      void'(accepted_q.pop_front());
    end
  endfunction

  function automatic bit start_message(logic [511:0] data, logic [63:0] side);
    while (accepted_q.size() > 0) begin
      accepted_t event_item;
      command_record ambiguous;
      int session;
      event_item = accepted_q[0];
      session = event_session(event_item.data);
      ambiguous = settle_for_event(event_item);
      if (ambiguous != null && ambiguous.profile.mss != 0) begin
        message_t after;
        message_t previous;
        after = build_message(event_item.data, '{seq: ambiguous.seq, ring: 21'd0, fill: 11'd0}, ambiguous.profile);
        previous = build_message(event_item.data, ref_record[session], ref_profile[session]);
        if (after.data[0] == data && after.side[0] == side) begin
          if (ref_profile[session].mss != 0 && previous.data[0] == data && previous.side[0] == side)
            fail($sformatf("bench: load of session %0d cannot be told from the state before it", session));
          place_command(ambiguous);
        end
      end
      void'(accepted_q.pop_front());
      if (ref_profile[session].mss == 0) continue;
      current = build_message(event_item.data, ref_record[session], ref_profile[session]);
      last_sum[session] = int'(ref_record[session].fill) + current.length;
      if (current.split) split_count++;
      ref_record[session] = current.next;
      current_event = event_item;
      current_beat = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void on_beat(logic [511:0] data, logic [63:0] side);
    count_beats++;
    last_beat_edge = edge_index;
    last_transfer_edge = edge_index;
    if (window_start >= 0 && edge_index >= window_start && edge_index < window_end) window_beats++;
    if (current_beat < 0) begin
      int latency;
      if (!start_message(data, side)) begin
        fail($sformatf("beat with no message owed: %s", side_text(side)));
        return;
      end
      latency = edge_index - current_event.accepted;
      if (latency > latency_max) latency_max = latency;
      if (window_start >= 0 && current_event.accepted >= window_start && current_event.accepted < window_end
          && latency > window_latency) window_latency = latency;
      hold_start(current_event.accepted, edge_index);
      if (current_event.bound && last_eg_low_edge < current_event.accepted && !core_in_reset
          && hold_judged(current_event.accepted, edge_index)) begin
        latency_checked++;
        if (release_edge >= 0 && current_event.accepted > release_edge) begin
          if (release_first_accept < 0) begin
            release_first_accept = current_event.accepted;
            release_first_latency = latency;
          end
          if (latency > release_worst) release_worst = latency;
          release_checked++;
          if (current_event.accepted <= release_edge + 2) begin
            clear_end_checked++;
            if (latency > clear_end_worst) clear_end_worst = latency;
          end
        end
        if (current_event.after_stall <= 2) begin
          stall_end_checked++;
          if (latency > stall_end_worst) stall_end_worst = latency;
        end
        if (latency > LATENCY_BOUND) begin
          latency_misses++;
          last_miss_accepted = current_event.accepted;
          fail($sformatf("latency %0d cycles for session %0d accepted at edge %0d (bound %0d)",
                         latency, event_session(current_event.data), current_event.accepted, LATENCY_BOUND));
        end

        // Refused in the cycle before by an estimate at most the excess above the real backlog,
        // so the first beat comes no earlier than the bound less the excess.
        if (current_event.backlog_refused && last_eg_low_edge < current_event.accepted - 1) begin
          int excess;
          excess = current_event.refusal_excess;
          backlog_judged++;
          if (excess == 0) backlog_judged_exact++;
          backlog_spread[excess][latency]++;
          backlog_last_excess = excess;
          backlog_last_latency = latency;
          if (latency < LATENCY_BOUND - excess)
            fail($sformatf("latency %0d cycles for session %0d accepted at edge %0d after a refusal by the backlog estimate alone at excess %0d, expected at least %0d",
                           latency, event_session(current_event.data), current_event.accepted, excess,
                           LATENCY_BOUND - excess));
        end
      end
    end
    if (data != current.data[current_beat] || side != current.side[current_beat]) begin
      int first_byte;
      first_byte = -1;
      for (int k = 63; k >= 0; k--) begin
        if (data[8*k +: 8] != current.data[current_beat][8*k +: 8]) first_byte = k;
      end
      fail($sformatf("beat %0d of the message of session %0d accepted at edge %0d\n    seen     %s\n    expected %s\n    first differing byte %0d: seen %h expected %h",
                     current_beat, event_session(current_event.data), current_event.accepted, side_text(side),
                     side_text(current.side[current_beat]), first_byte,
                     first_byte < 0 ? 8'h0 : data[8*first_byte +: 8],
                     first_byte < 0 ? 8'h0 : current.data[current_beat][8*first_byte +: 8]));
    end
    current_beat++;
    if (current_beat == current.beats) begin
      count_messages++;
      current_beat = -1;
    end
  endfunction

  function automatic bit nothing_owed();
    return accepted_q.size() == 0 && current_beat < 0;
  endfunction

  // By the interface specification's Backpressure section, only the backlog estimate can hold
  // ev_ready low here, and it counts real beats. Every owed record is updated CLASSIFY_LAG edges
  // after the last acceptance, and the dispatch queue has room for the owed events, the next one
  // and a spare entry. A hold may leave an extra cycle in the estimate until egress runs empty.
  // Only two lanes are judged, because with one lane a one-beat message counts two cycles and the
  // estimate can end a cycle after the last beat.
  function automatic bit backlog_window();
    return lanes == 2 && powered_up && !core_in_reset && !core_sweeping
           && edge_index - last_accept_edge > CLASSIFY_LAG
           && accepted_q.size() < DISPATCH_DEPTH - 1 && !write_busy && write_q.size() == 0
           && open_commands.size() == 0 && !hold_bit && last_empty_edge > last_held_edge;
  endfunction

  function automatic void on_accept(logic [255:0] data);
    session_profile_t profile;
    int session;
    accepted_t event_item;
    count_events++;
    accept_total++;
    last_accept_edge = edge_index;
    if (window_start >= 0 && edge_index >= window_start && edge_index < window_end) window_events++;
    if (log_accepts) begin
      log_session.push_back(event_session(data));
      log_edge.push_back(edge_index);
    end
    if (core_in_reset) return;

    // the class of the event must not hang on a command in flight
    session = event_session(data);
    profile = accept_profile[session];
    foreach (open_commands[i]) begin
      if (open_commands[i].session == session && !open_commands[i].read
          && ((open_commands[i].profile.mss != 0) != (profile.mss != 0)
              || profile_long(open_commands[i].profile) != profile_long(profile)))
        fail($sformatf("bench: event for session %0d while a load changes its class", session));
    end

    event_item.data = data;
    event_item.accepted = edge_index;
    event_item.after_stall = edge_index - last_eg_low_edge;
    event_item.bound = !hint_suspended;
    event_item.backlog_refused = backlog_refusal_edge == edge_index - 1;
    event_item.refusal_excess = backlog_refusal_excess;
    if (profile.mss == 0) count_dropped++;
    else begin
      if (event_type(data) == TYPE_REJECT) count_rejects++;
      if (message_length(event_type(data), int'(profile.dialect)) > 56 && !event_hint(data)) begin
        count_hint++;
        hint_suspended = 1'b1;
      end
    end
    accepted_q.push_back(event_item);
  endfunction

  // ---------------------------------------------------------------------------
  // egress hold

  function automatic bit hold_open();
    return hold_spans.size() > 0 && hold_spans[$].clear_edge < 0;
  endfunction

  function automatic void hold_set(int edge0);
    hold_span_t span;
    span.set_edge = edge0;
    span.clear_edge = -1;
    span.free_edge = NEVER;
    span.drained_edge = -1;
    span.starts = 0;
    hold_count++;
    hold_spans.push_back(span);
    if (hold_spans.size() > 32) void'(hold_spans.pop_front());
  endfunction

  // a message waits for the release and the packer holds nothing
  function automatic bit resume_ready(int from_edge);
    int session;
    if (core_in_reset || core_sweeping || current_beat >= 0 || eg_valid || accepted_q.size() == 0) return 1'b0;
    if (hold_idle_run < HOLD_IDLE + edge_index - from_edge) return 1'b0;
    if (accepted_q[0].accepted > from_edge - EARLIEST_TAKE) return 1'b0;
    session = event_session(accepted_q[0].data);
    if (ref_profile[session].mss == 0) return 1'b0;
    foreach (open_commands[i]) begin
      if (open_commands[i].session == session) return 1'b0;
    end
    return 1'b1;
  endfunction

  // clear_edge ends the span for the latency bound, and from_edge starts the resume check
  function automatic void hold_clear(int clear_edge, int free_edge, int from_edge, int due_edge, bit exact);
    hold_spans[$].clear_edge = clear_edge;
    hold_spans[$].free_edge = free_edge;
    resume_edge = -1;
    if (resume_ready(from_edge)) begin
      resume_from = from_edge;
      resume_edge = due_edge;
      resume_exact = exact;
    end
    release_edge = clear_edge;
    release_first_accept = -1;
    release_first_latency = -1;
    release_worst = 0;
    release_checked = 0;
  endfunction

  function automatic bit hold_judged(int accepted, int first_beat);
    foreach (hold_spans[i]) begin
      if ((hold_spans[i].clear_edge < 0 || accepted <= hold_spans[i].clear_edge)
          && first_beat > hold_spans[i].set_edge + HOLD_LAST_TAKE + TAKE_TO_BEAT) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void hold_start(int accepted, int first_beat);
    foreach (hold_spans[i]) begin
      if (first_beat < hold_spans[i].set_edge || first_beat >= hold_spans[i].free_edge) continue;
      if (accepted + EARLIEST_TAKE > hold_spans[i].set_edge + HOLD_LAST_TAKE)
        fail($sformatf("message of session %0d accepted at edge %0d started at edge %0d, held since edge %0d",
                       event_session(current_event.data), accepted, first_beat, hold_spans[i].set_edge));
      else if (hold_spans[i].drained_edge >= 0)
        fail($sformatf("message of session %0d started at edge %0d while held, after egress went idle at edge %0d",
                       event_session(current_event.data), first_beat, hold_spans[i].drained_edge));
      hold_spans[i].starts++;
    end
    if (resume_edge >= 0) begin
      string due;
      due = resume_exact ? "expected at" : "due by";
      if (last_eg_low_edge < resume_from
          && (resume_exact ? first_beat != resume_edge : first_beat > resume_edge))
        fail($sformatf("first beat after the release at edge %0d came at edge %0d, %s edge %0d",
                       resume_from, first_beat, due, resume_edge));
      $display("released at edge %0d: first beat at edge %0d, %s edge %0d", resume_from, first_beat, due, resume_edge);
      release_timed++;
      resume_edge = -1;
    end
  endfunction

  function automatic void hold_tick();
    if (!eg_valid && eg_ready && !core_in_reset) hold_idle_run++;
    else hold_idle_run = 0;
    foreach (hold_spans[i]) begin
      if (hold_spans[i].drained_edge < 0 && edge_index < hold_spans[i].free_edge
          && hold_idle_run >= HOLD_IDLE && edge_index >= hold_spans[i].set_edge + HOLD_LAST_TAKE + HOLD_IDLE)
        hold_spans[i].drained_edge = edge_index;
    end
    if (hold_open() || (hold_spans.size() > 0 && edge_index < hold_spans[$].free_edge)) begin
      last_held_edge = edge_index;

      // a message once started is sent whole, held or not
      if (current_beat >= 0 && !core_in_reset && edge_index - last_transfer_edge > 20
          && edge_index - last_eg_low_edge > 20)
        fail($sformatf("message of session %0d stopped after beat %0d while held",
                       event_session(current_event.data), current_beat));
    end
    if (resume_edge >= 0 && edge_index > resume_edge && last_eg_low_edge < resume_from && !core_in_reset) begin
      fail($sformatf("no beat by edge %0d after the release at edge %0d", resume_edge, resume_from));
      resume_edge = -1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  function automatic int stage_index(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_LOAD_PROFILE: return 0;
      ADDR_LOAD_FIRM: return 1;
      ADDR_LOAD_SEQ: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] stage_mask(int index);
    case (index)
      0: return 32'h000F_07FF;
      1: return 32'h00FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void on_write_issue();
    logic [11:0] word;
    word = {write_now.addr[11:2], 2'b00};
    write_issued = 1'b1;
    write_issue_edge = edge_index;
    write_issue_at[write_now.id] = edge_index;
    write_resp_seen = 1'b0;
    write_command = null;
    write_expect_any = 1'b0;
    if (stage_index(write_now.addr) >= 0 || word == ADDR_CONTROL) write_expect = RESP_OKAY;
    else if (word == ADDR_COMMAND) begin
      command_record command;
      command = new();
      command.read = write_now.data[31];
      command.session = int'(write_now.data[10:0]);
      command.profile.mss = stage_value[0][10:0];
      command.profile.dialect = stage_value[0][19:16];
      command.profile.firm = stage_value[1][23:0];
      command.seq = stage_value[2];
      command.refused = !command.read && ((command.profile.mss >= 1 && command.profile.mss <= 127)
                                          || command.profile.dialect > 3);
      command.issue_edge = edge_index;
      write_expect = command.refused ? RESP_SLVERR : RESP_OKAY;
      if (core_in_reset) write_expect = RESP_SLVERR;
      else if (core_sweeping) write_expect_any = 1'b1;
      if (!command.refused) begin
        write_command = command;
        open_commands.push_back(command);
      end
    end else write_expect = RESP_SLVERR;
  endfunction

  function automatic void complete_write(logic [1:0] resp);
    int index;
    index = stage_index(write_now.addr);
    if (resp != write_expect && !(write_expect_any && (resp == RESP_OKAY || resp == RESP_SLVERR)))
      fail($sformatf("write of %h to %h: response %0d, expected %0d", write_now.data, write_now.addr, resp, write_expect));
    if (index >= 0 && resp == RESP_OKAY) begin
      logic [31:0] mask;
      mask = stage_mask(index);
      stage_before[index] = stage_value[index];
      for (int b = 0; b < 4; b++) begin
        if (write_now.strb[b]) stage_value[index][8*b +: 8] = write_now.data[8*b +: 8] & mask[8*b +: 8];
      end
      stage_changed[index] = edge_index;
    end
    if (write_command != null && write_command.flushed) begin
      if (write_command.read) read_unknown = 1'b1;
    end else if (write_command != null) begin
      if (resp == RESP_OKAY) begin
        if (write_command.read) begin
          read_source = write_command;
          read_unknown = 1'b0;
        end else accept_profile[write_command.session] = write_command.profile;
      end else begin
        // the core reset wipes the command and the sweep clears everything it touched
        if (write_command.read) read_unknown = 1'b1;
        if (!write_command.placed) begin
          write_command.placed = 1'b1;
          remove_open(write_command);
        end
      end
    end
    write_state[write_now.id] = DONE;
    write_resp[write_now.id] = resp;
    write_busy = 1'b0;
    write_progress_edge = edge_index;
  endfunction

  function automatic void note_read_value(int index, logic [31:0] data);
    if (read_unknown) return;
    if (write_busy && write_command != null && write_command.read) return;
    if (read_source == null) begin
      if (data != 32'h0) fail($sformatf("READ_* register %0d reads %h with no read command since reset", index, data));
      return;
    end
    read_source.seen[index] = data;
    read_source.seen_valid[index] = 1'b1;
    check_read_source(read_source);
  endfunction

  function automatic void check_counter(string name, int index, logic [31:0] data);
    if (read_across_reset) return;
    if (data < low_counts[index] || data > high_counts[index])
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low_counts[index], high_counts[index]));
  endfunction

  function automatic void complete_read(logic [31:0] data, logic [1:0] resp);
    logic [11:0] word;
    logic [1:0] expect_resp;
    int index;
    word = {read_now.addr[11:2], 2'b00};
    expect_resp = RESP_OKAY;
    index = stage_index(read_now.addr);
    case (word)
      ADDR_ID: if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
      ADDR_CONFIG: begin
        if (data[3:0] != 4'd1 && data[3:0] != 4'd2) fail($sformatf("CONFIG.LANES reads %0d", data[3:0]));
        if (data[11:8] == 4'd0) fail("CONFIG dispatch queue depth reads 0");
        if ({data[31:12], data[7:4]} != 0) fail($sformatf("CONFIG unnamed bits read %h", data));
        if (lanes == 0) lanes = int'(data[3:0]);
        else if (lanes != int'(data[3:0])) fail("CONFIG.LANES changed");
      end
      ADDR_CONTROL: begin
        if (data != {31'h0, hold_bit} && !(hold_changed >= ar_edge - 2 && data == {31'h0, hold_before}))
          fail($sformatf("CONTROL reads %h, expected %h", data, {31'h0, hold_bit}));
      end
      ADDR_LOAD_PROFILE, ADDR_LOAD_FIRM, ADDR_LOAD_SEQ: begin
        if (data != stage_value[index] && !(stage_changed[index] >= ar_edge - 2 && data == stage_before[index]))
          fail($sformatf("staging register %h reads %h, expected %h", word, data, stage_value[index]));
      end
      ADDR_READ_SEQ: note_read_value(0, data);
      ADDR_READ_RING: note_read_value(1, data);
      ADDR_READ_FILL: note_read_value(2, data);
      ADDR_READ_PROFILE: note_read_value(3, data);
      ADDR_READ_FIRM: note_read_value(4, data);
      ADDR_EVENTS: check_counter("EVENTS", 0, data);
      ADDR_MESSAGES: check_counter("MESSAGES", 1, data);
      ADDR_BEATS: check_counter("BEATS", 2, data);
      ADDR_DROPPED: check_counter("DROPPED", 3, data);
      ADDR_STALLS: check_counter("STALLS", 4, data);
      ADDR_HINT_MISSES: check_counter("HINT_MISSES", 5, data);
      ADDR_REJECTS: check_counter("REJECTS", 6, data);
      default: expect_resp = RESP_SLVERR;
    endcase
    if (resp != expect_resp) fail($sformatf("read of %h: response %0d, expected %0d", read_now.addr, resp, expect_resp));
    if (expect_resp == RESP_SLVERR && data != 32'h0) fail($sformatf("read of %h with SLVERR returns %h", read_now.addr, data));
    read_state[read_now.id] = DONE;
    read_data[read_now.id] = data;
    read_resp[read_now.id] = resp;
    read_busy = 1'b0;
    read_progress_edge = edge_index;
  endfunction

  function automatic void control_written(logic value, int edge0);
    if (value && !hold_bit) hold_set(edge0);
    else if (!value && hold_bit) hold_clear(edge0, edge0 + RESUME_FIRST_BEAT, edge0, edge0 + RESUME_FIRST_BEAT, 1'b1);
    hold_before = hold_bit;
    hold_changed = edge0;
    hold_bit = value;
  endfunction

  // The pin reaches the synchronizer within one core period, so the first control edge after this
  // one catches it at the latest. Two flops and a synchronous reset clear CONTROL two control edges
  // after that, and the packer may then take from edge 2 as after a write. An earlier clear is not
  // ruled out, so any message may start once the pin has fallen.
  function automatic void control_reset();
    int cleared;
    cleared = (clk_ctrl ? edge_index + 1 : edge_index + 2) + 4;
    if (hold_bit) hold_clear(cleared, edge_index, edge_index, cleared + RESUME_FIRST_BEAT, 1'b0);
    hold_before = 1'b0;
    hold_changed = edge_index + AXI_RESET_REACH;
    hold_bit = 1'b0;
  endfunction

  function automatic bit ready_pattern(int mode, logic current_value, int percent);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return ~current_value;
      default: return $urandom_range(99) < percent;
    endcase
  endfunction

  function automatic void axi_drive();
    if (!rst_ctrl_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      return;
    end

    // write address and data
    if (!write_busy && write_q.size() > 0) begin
      write_now = write_q.pop_front();
      write_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_issued = 1'b0;
      write_resp_seen = 1'b0;
      write_command = null;
      aw_hold = axi_lag ? $urandom_range(2) : 0;
      w_hold = axi_lag ? $urandom_range(2) : 0;
      axi_awaddr = write_now.addr;
      axi_wdata = write_now.data;
      axi_wstrb = write_now.strb;
    end
    if (write_busy && !aw_done) begin
      if (aw_hold > 0) aw_hold--;
      else axi_awvalid = 1'b1;
    end else axi_awvalid = 1'b0;
    if (write_busy && !w_done) begin
      if (w_hold > 0) w_hold--;
      else axi_wvalid = 1'b1;
    end else axi_wvalid = 1'b0;
    axi_bready = ready_pattern(bready_mode, axi_bready, axi_ready_percent);

    // read address
    if (!read_busy && read_q.size() > 0 && !(read_q[0].after >= 0 && write_state[read_q[0].after] == PENDING)) begin
      read_now = read_q.pop_front();
      read_busy = 1'b1;
      read_across_reset = 1'b0;
      ar_done = 1'b0;
      read_resp_seen = 1'b0;
      ar_hold = axi_lag ? $urandom_range(2) : 0;
      axi_araddr = read_now.addr;
    end
    if (read_busy && !ar_done) begin
      if (ar_hold > 0) ar_hold--;
      else axi_arvalid = 1'b1;
    end else axi_arvalid = 1'b0;
    axi_rready = ready_pattern(rready_mode, axi_rready, axi_ready_percent);
  endfunction

  function automatic void axi_edge();
    bit grace;
    grace = ctrl_in_reset || edge_index < ctrl_reset_edge + AXI_RESET_REACH;

    // write channel
    if (axi_awvalid && axi_awready) aw_done = 1'b1;
    if (axi_wvalid && axi_wready) w_done = 1'b1;
    if (write_busy && aw_done && w_done && !write_issued) on_write_issue();
    if (axi_bvalid) begin
      if (!write_busy || !write_issued) begin
        if (!grace) fail("axi_bvalid with no write in progress");
      end else if (!write_resp_seen) begin
        write_resp_seen = 1'b1;
        if (write_command != null) write_command.resp_edge = edge_index - 1;
        // the write took effect at the control edge before this one, where axi_bvalid rose
        if ({write_now.addr[11:2], 2'b00} == ADDR_CONTROL && write_now.strb[0])
          control_written(write_now.data[0], edge_index - 2);
      end
      if (axi_bready && write_busy && write_issued) complete_write(axi_bresp);
    end

    // read channel
    if (axi_arvalid && axi_arready) begin
      ar_done = 1'b1;
      ar_edge = edge_index;
      low_counts = '{count_events, count_messages, count_beats,
                     history_dropped[(edge_index - 1 - CLASSIFY_LAG) & 63],
                     count_stalls, history_hint[(edge_index - 1 - CLASSIFY_LAG) & 63],
                     history_rejects[(edge_index - 1 - CLASSIFY_LAG) & 63]};
    end
    if (axi_rvalid) begin
      if (!read_busy || !ar_done) begin
        if (!grace) fail("axi_rvalid with no read in progress");
      end else if (!read_resp_seen) begin
        read_resp_seen = 1'b1;
        high_counts = '{count_events, count_messages, count_beats, count_dropped, count_stalls, count_hint,
                        count_rejects};
      end
      if (axi_rready && read_busy && ar_done) complete_read(axi_rdata, axi_rresp);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // resets seen from the pins

  function automatic void flush_core();
    accepted_q.delete();
    current_beat = -1;
    hint_suspended = 1'b0;
    for (int s = 0; s < SESSIONS; s++) begin
      ref_record[s] = '0;
      ref_profile[s] = '0;
      accept_profile[s] = '0;
    end
    foreach (open_commands[i]) begin
      open_commands[i].placed = 1'b1;
      open_commands[i].flushed = 1'b1;
    end
    open_commands.delete();
    count_events = 0;
    count_messages = 0;
    count_beats = 0;
    count_dropped = 0;
    count_stalls = 0;
    count_hint = 0;
    count_rejects = 0;
    for (int i = 0; i < 64; i++) begin
      history_dropped[i] = 0;
      history_hint[i] = 0;
      history_rejects[i] = 0;
    end
  endfunction

  function automatic void reset_monitor();
    // core domain
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_sweeping = 1'b0;
      core_reset_edge = edge_index;
      axi_ready_edge = -1;
      // a counter read in flight may return the count from before or after the clear
      if (read_busy) read_across_reset = 1'b1;
      if (write_busy && write_command != null && !write_resp_seen) begin
        if (edge_index <= write_issue_edge + 2) write_expect = RESP_SLVERR;
        else write_expect_any = 1'b1;
      end
    end
    if (rst_core_n && core_in_reset) begin
      core_in_reset = 1'b0;
      powered_up = 1'b1;
      core_sweeping = 1'b1;
      core_release_edge = edge_index;
      flush_core();
    end
    if (core_in_reset && edge_index >= core_reset_edge + CORE_RESET_REACH) begin
      if (ev_ready) fail("ev_ready high during the core reset");
      if (eg_valid) fail("eg_valid high three cycles after rst_core_n fell");
    end
    if (core_sweeping) begin
      if (eg_valid) fail("eg_valid high during the sweep");
      if (axi_ready_edge < 0 && (axi_awready || axi_wready || axi_arready)) axi_ready_edge = edge_index;
      if (ev_ready) begin
        core_sweeping = 1'b0;
        sweep_end_edge = edge_index - 1;
        last_accept_edge = edge_index;
        if (sweep_end_edge - core_release_edge < SWEEP_CYCLES)
          fail($sformatf("ev_ready rose %0d cycles after the core reset, before the sweep could end",
                         sweep_end_edge - core_release_edge));
        if (axi_ready_edge >= 0 && axi_ready_edge < sweep_end_edge - 2)
          fail($sformatf("AXI ready at edge %0d, before the sweep ended at edge %0d", axi_ready_edge, sweep_end_edge));
      end else if (edge_index - core_release_edge > SWEEP_CYCLES + 64) begin
        fail("ev_ready still low long after the sweep");
        core_sweeping = 1'b0;
      end
    end

    // control domain
    if (!rst_ctrl_n && !ctrl_in_reset) begin
      ctrl_in_reset = 1'b1;
      ctrl_reset_edge = edge_index;
      if (write_busy) begin
        // a read command cut here changes no record, but READ_* may or may not take it
        if (write_issued && write_command != null && write_command.read) begin
          read_unknown = 1'b1;
          if (!write_command.placed) begin
            write_command.placed = 1'b1;
            remove_open(write_command);
          end
        end else if (write_issued && write_command != null && !write_command.placed) write_command.maybe = 1'b1;
        write_state[write_now.id] = ABORTED;
        write_busy = 1'b0;
      end
      if (read_busy) begin
        read_state[read_now.id] = ABORTED;
        read_busy = 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        stage_value[i] = '0;
        stage_before[i] = '0;
        stage_changed[i] = edge_index + AXI_RESET_REACH;
      end
      control_reset();
      if (!read_unknown) read_source = null;
    end
    if (rst_ctrl_n && ctrl_in_reset) begin
      ctrl_in_reset = 1'b0;
      ctrl_release_edge = edge_index;
    end
    if (ctrl_in_reset && edge_index >= ctrl_reset_edge + AXI_RESET_REACH) begin
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during the control reset");
      if (axi_bvalid || axi_rvalid) fail("AXI response valid during the control reset");
    end
    if (core_in_reset && edge_index >= core_reset_edge + AXI_RESET_REACH
        && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready high during the core reset");
  endfunction

  // ---------------------------------------------------------------------------
  // one core cycle, between a falling edge and the next rising edge

  function automatic void tick();
    bit ctrl_edge;
    ctrl_edge = !clk_ctrl;

    reset_monitor();

    // hold rules
    if (prev_eg_stalled && !(core_in_reset && edge_index > core_reset_edge)) begin
      if (!eg_valid) fail("eg_valid fell before the beat was taken");
      else if (eg_data != prev_eg_data || eg_side != prev_eg_side) fail("eg_data or eg_side changed while stalled");
    end
    if (ctrl_edge && !ctrl_in_reset && edge_index >= ctrl_reset_edge + AXI_RESET_REACH) begin
      if (prev_b_stalled && (!axi_bvalid || axi_bresp != prev_bresp)) fail("write response changed before it was taken");
      if (prev_r_stalled && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
        fail("read response changed before it was taken");
    end

    // event source
    if (ev_taken) begin
      ev_valid = 1'b0;
      ev_taken = 1'b0;
    end
    if (!ev_valid && source_q.size() > 0) begin
      if (source_q[0].gap > 0) source_q[0].gap--;
      else begin
        ev_data = source_q[0].data;
        ev_valid = 1'b1;
        void'(source_q.pop_front());
      end
    end
    if (!ev_valid) begin
      for (int i = 0; i < 8; i++) ev_data[32*i +: 32] = $urandom();
    end

    // egress ready
    eg_ready = ready_pattern(eg_ready_mode, eg_ready, eg_ready_percent);

    // AXI
    if (ctrl_edge) begin
      axi_drive();
      axi_edge();
      prev_b_stalled = axi_bvalid && !axi_bready;
      prev_bresp = axi_bresp;
      prev_r_stalled = axi_rvalid && !axi_rready;
      prev_rdata = axi_rdata;
      prev_rresp = axi_rresp;
    end

    // core transfers at the coming edge
    // A refusal takes the excess as its cycle began, because ev_ready was decided in the cycle
    // before. A cycle lowers the excess only if nothing was owed when it began.
    if (ev_valid && !ev_ready && backlog_window()) begin
      backlog_refusal_edge = edge_index;
      backlog_refusal_excess = backlog_excess;
    end
    if (eg_valid && !eg_ready && !core_in_reset) begin
      count_stalls++;
      if (eg_side[24]) backlog_excess++;
    end else if (nothing_owed() && backlog_excess > 0) backlog_excess--;
    if (!eg_ready) last_eg_low_edge = edge_index;
    // the state before the first reset acts is not judged
    if (eg_valid && eg_ready && powered_up) begin
      if (core_in_reset && edge_index >= core_reset_edge + CORE_RESET_REACH) fail("beat taken during the core reset");
      else on_beat(eg_data, eg_side);
    end
    if (ev_valid && ev_ready) begin
      on_accept(ev_data);
      ev_taken = 1'b1;
    end
    if (edge_index >= trace_from && edge_index <= trace_to)
      $display("trace %0d ev %b%b %h eg %b%b %s q %0d", edge_index, ev_valid, ev_ready, ev_data[13:0], eg_valid, eg_ready,
               side_text(eg_side), accepted_q.size());
    prev_eg_stalled = eg_valid && !eg_ready;
    prev_eg_data = eg_data;
    prev_eg_side = eg_side;

    hold_tick();
    settle_commands();
    drain_dropped();
    if (nothing_owed()) hint_suspended = 1'b0;

    // progress
    if (nothing_owed()) begin
      last_beat_edge = edge_index;
      last_empty_edge = edge_index;
    end
    if (!core_in_reset && !core_sweeping && (accepted_q.size() > 0 || current_beat >= 0)
        && edge_index - last_beat_edge > 400 && edge_index - last_eg_low_edge > 400
        && edge_index - last_held_edge > 400) begin
      fail("no beat for 400 cycles with beats owed and eg_ready high");
      last_beat_edge = edge_index;
    end
    if (!core_in_reset && !core_sweeping && ev_valid && edge_index - last_accept_edge > 3000
        && edge_index - last_held_edge > 3000) begin
      fail("no event accepted for 3,000 cycles");
      last_accept_edge = edge_index;
    end
    if (!(write_busy || write_q.size() > 0)) write_progress_edge = edge_index;
    else if (edge_index - write_progress_edge > 6000) begin
      fail("AXI write not completed in 6,000 cycles");
      write_progress_edge = edge_index;
    end
    if (!(read_busy || read_q.size() > 0)) read_progress_edge = edge_index;
    else if (edge_index - read_progress_edge > 6000) begin
      fail("AXI read not completed in 6,000 cycles");
      read_progress_edge = edge_index;
    end

    history_dropped[edge_index & 63] = count_dropped;
    history_hint[edge_index & 63] = count_hint;
    history_rejects[edge_index & 63] = count_rejects;
    edge_index++;
    if (edge_index > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      $finish;
    end
  endfunction

  // Every cycle is checked here, and test code resumes after it. Calling tick from
  // the test tasks instead makes Verilator expand it at each call site.
  event ticked;

  always @(negedge clk_core) begin
    tick();
    ->ticked;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(ticked);
  endtask

  // ---------------------------------------------------------------------------
  // test helpers

  function automatic int write_start(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    write_request_t request;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.id = write_next_id++;
    write_state[request.id] = PENDING;
    write_q.push_back(request);
    return request.id;
  endfunction

  // a read that waits for a write to complete first
  function automatic int read_start(logic [11:0] addr, int after = -1);
    read_request_t request;
    request.addr = addr;
    request.id = read_next_id++;
    request.after = after;
    read_state[request.id] = PENDING;
    read_q.push_back(request);
    return request.id;
  endfunction

  task automatic wait_write(int id);
    while (write_state[id] == PENDING) @(ticked);
  endtask

  task automatic wait_read(int id);
    while (read_state[id] == PENDING) @(ticked);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    wait_write(write_start(addr, data, strb));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = read_start(addr);
    wait_read(id);
    data = read_data.exists(id) ? read_data[id] : 32'h0;
  endtask

  function automatic logic [31:0] profile_word(int mss, int dialect);
    return {12'h0, 4'(dialect), 5'h0, 11'(mss)};
  endfunction

  // Stage the profile and write COMMAND, skipping staging writes that change nothing.
  task automatic load_session(int session, int mss, int dialect, logic [23:0] firm, logic [31:0] seq);
    if (stage_value[0] != profile_word(mss, dialect)) void'(write_start(ADDR_LOAD_PROFILE, profile_word(mss, dialect)));
    if (stage_value[1] != {8'h0, firm}) void'(write_start(ADDR_LOAD_FIRM, {8'h0, firm}));
    if (stage_value[2] != seq) void'(write_start(ADDR_LOAD_SEQ, seq));
    wait_write(write_start(ADDR_COMMAND, {21'h0, 11'(session)}));
  endtask

  // read command and the five READ_* registers, checked as they arrive
  function automatic int read_session_start(int session);
    int command_id;
    int id;
    command_id = write_start(ADDR_COMMAND, {1'b1, 20'h0, 11'(session)});
    id = read_start(ADDR_READ_SEQ, command_id);
    id = read_start(ADDR_READ_RING, command_id);
    id = read_start(ADDR_READ_FILL, command_id);
    id = read_start(ADDR_READ_PROFILE, command_id);
    id = read_start(ADDR_READ_FIRM, command_id);
    return id;
  endfunction

  task automatic read_session(int session);
    wait_read(read_session_start(session));
  endtask

  task automatic read_counters();
    int id;
    id = read_start(ADDR_EVENTS);
    id = read_start(ADDR_MESSAGES);
    id = read_start(ADDR_BEATS);
    id = read_start(ADDR_DROPPED);
    id = read_start(ADDR_STALLS);
    id = read_start(ADDR_HINT_MISSES);
    id = read_start(ADDR_REJECTS);
    wait_read(id);
  endtask

  function automatic logic [255:0] make_event(int session, int ev_type, bit hint);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom();
    data[10:0] = 11'(session);
    data[12:11] = 2'(ev_type);
    data[13] = hint;
    return data;
  endfunction

  // event with the hint that the session's dialect calls for
  function automatic void push_event(int session, int ev_type, int gap = 0);
    source_item_t item;
    item.data = make_event(session, ev_type, profile_long(accept_profile[session]));
    item.gap = gap;
    source_q.push_back(item);
  endfunction

  function automatic void push_raw(logic [255:0] data, int gap = 0);
    source_item_t item;
    item.data = data;
    item.gap = gap;
    source_q.push_back(item);
  endfunction

  function automatic bit block_idle();
    return source_q.size() == 0 && !ev_valid && nothing_owed() && !write_busy
           && !read_busy && write_q.size() == 0 && read_q.size() == 0;
  endfunction

  task automatic wait_source();
    while (source_q.size() > 0 || ev_valid) @(ticked);
  endtask

  task automatic wait_idle();
    while (!block_idle()) @(ticked);
    step(CLASSIFY_LAG + 4);
  endtask

  task automatic core_reset(int cycles = 4);
    rst_core_n = 1'b0;
    step(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic ctrl_reset(int ctrl_cycles = 4);
    rst_ctrl_n = 1'b0;
    step(2 * ctrl_cycles);
    rst_ctrl_n = 1'b1;
  endtask

  task automatic wait_sweep();
    @(ticked);
    while (core_in_reset || core_sweeping) @(ticked);
  endtask

  // release both resets from power-up, after the clocks have run
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    for (int i = 0; i < 3; i++) begin
      stage_value[i] = '0;
      stage_before[i] = '0;
      stage_changed[i] = 0;
    end
    step(8);
    rst_ctrl_n = 1'b1;
    rst_core_n = 1'b1;
    wait_sweep();
  endtask

  task automatic finish_test();
    logic [31:0] value;
    wait_idle();
    reject_probe();
    axi_read(ADDR_CONTROL, value);
    read_counters();
    wait_idle();
    if (source_q.size() > 0 || accepted_q.size() > 0 || current_beat >= 0) fail("events left unfinished");
    $display("FIGURE cycles %0d", edge_index);
    $display("checked %0d events against the latency bound, worst %0d cycles; %0d events, %0d beats",
             latency_checked, latency_max, accept_total, count_beats);
    $display("judged in the first two cycles after a stall: %0d events, worst %0d cycles; after a clearing write: %0d events, worst %0d cycles",
             stall_end_checked, stall_end_worst, clear_end_checked, clear_end_worst);
    $display("egress hold set %0d times, %0d releases timed", hold_count, release_timed);
    $display("accepted just after a refusal by the backlog estimate alone: %0d events judged, %0d of them at excess 0",
             backlog_judged, backlog_judged_exact);
    foreach (backlog_spread[e, l])
      $display("  refused at excess %0d, first beat %0d cycles after acceptance: %0d events", e, l, backlog_spread[e][l]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // sessions spread over the banks: bank b, row index r
  function automatic int spread_session(int bank, int row);
    return 8 * row + bank;
  endfunction

  `include "dronero_ore_tests.svh"

  // ---------------------------------------------------------------------------

  // Each run is its own process, which keeps the generated code of each small.
  event powered;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    for (int s = 0; s < SESSIONS; s++) begin
      ref_record[s] = '0;
      ref_profile[s] = '0;
      accept_profile[s] = '0;
      last_sum[s] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      history_dropped[i] = 0;
      history_hint[i] = 0;
      history_rejects[i] = 0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();
    if (!(test_name inside {"workload", "same_session", "one_bank", "splits", "long_messages", "ready_toggle",
                             "egress_stall", "core_reset", "ctrl_reset", "both_resets", "control", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
    ->powered;
  end

  `define RUN(name, body) initial begin @(powered); if (test_name == name) begin body; finish_test(); end end

  `RUN("workload", test_workload())
  `RUN("same_session", test_same_session())
  `RUN("one_bank", test_one_bank())
  `RUN("splits", test_splits())
  `RUN("long_messages", test_long_messages())
  `RUN("ready_toggle", test_ready_toggle())
  `RUN("egress_stall", test_egress_stall())
  `RUN("core_reset", test_core_reset())
  `RUN("ctrl_reset", test_ctrl_reset())
  `RUN("both_resets", test_both_resets())
  `RUN("control", test_control())
  `RUN("random", test_random())

endmodule
