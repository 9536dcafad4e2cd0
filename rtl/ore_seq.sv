// Sequencer: event ingress, record lookup, record update and dispatch.
// IN looks the session up among the slots in flight and in its bank's write
// buffer, and reads the bank only on a miss. MX takes the newest copy (UP
// register, WB register, the copy taken at IN, then the SRAM), UP updates the
// record, and the record goes back through the WB register into the write
// buffer. ev_ready is a flop whose next value is chosen by ev_valid, the long
// hint and the egress stall among candidates worked out from registered state.
module ore_seq
  import ore_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [255:0] ev_data,
  input  logic        cmd_req,
  input  command_t    cmd,
  output logic        cmd_ack,
  output record_t     read_record,
  output profile_t    read_profile,
  output logic        busy,
  output logic        disp_valid,
  output dispatch_t   disp,
  input  logic        disp_ready,
  input  logic        stall,
  input  logic        egress_space,
  input  logic        hold_core,
  input  logic        egress_hold,
  output logic        count_event,
  output logic        count_dropped,
  output logic        count_hint_miss,
  output logic        count_reject
);

  localparam int SWEEP_LAST = SESSIONS - 1;

  // Ingress and IN
  logic        accept;
  logic        skid_valid;
  event_t      skid_data;
  logic        skid_clk;
  logic        in_valid;
  logic        in_event;
  logic        in_load;
  logic        in_read;
  event_t      in_data;
  event_t      in_next;
  event_t      command_slot;
  logic        in_clk;
  logic        in_free;
  logic        in_wait;
  logic        in_advance;
  logic [2:0]  in_bank;
  logic [7:0]  in_row;

  // IN lookup
  logic        hit_rd;
  logic        hit_mx;
  logic        hit_up;
  logic        hit_wb;
  logic        hit_buffer;
  logic        in_hit;
  logic        in_miss;
  logic [BANKS-1:0] bank_full;

  // RD
  logic        rd_valid;
  logic        rd_event;
  logic        rd_load;
  logic        rd_read;
  logic        rd_writer;
  logic        rd_self;
  logic        rd_from_up;
  logic        rd_from_wb;
  logic        rd_from_copy;
  logic [BANKS-1:0] rd_sram;
  event_t      rd_ev;
  record_t     rd_copy;
  record_t     sram_record;
  record_t     chosen_record;
  profile_t    profile_word;
  logic [7:0]  length;

  // MX
  logic        mx_valid;
  logic        mx_event;
  logic        mx_load;
  logic        mx_read;
  logic        mx_writer;
  logic        mx_self;
  event_t      mx_ev;
  record_t     mx_record;
  profile_t    mx_profile;
  logic [7:0]  mx_length;
  logic [12:0] mx_excess;

  // UP
  logic        up_valid;
  logic        up_load;
  logic        up_read;
  logic        up_message;
  logic        up_write;
  record_t     up_record;
  profile_t    up_profile;
  dispatch_t   up_disp;
  logic        read_clk;

  // WB
  logic        wb_valid;
  logic        wb_write;
  logic [10:0] wb_session;
  record_t     wb_record;

  // Banks and buffers
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [63:0]      bank_read_data [BANKS];
  logic [BANKS-1:0] buffer_hit;
  logic [2:0]       buffer_count [BANKS];
  logic [BANKS-1:0] buffer_write;
  logic [63:0]      insert_record;
  logic [7:0]       buffer_row [BANKS];
  logic [63:0]      buffer_data [BANKS];

  // Sweep, commands, admission
  logic        sweep_active;
  logic [10:0] sweep_count;
  logic        sweep_continues;
  logic        command_taken;
  logic        command_wanted;
  logic        take_command;
  logic [3:0]  queue_occupancy;
  logic [3:0]  queue_bound;
  logic        room_none_run;
  logic        room_plain_run;
  logic        room_hint_run;
  logic        room_none_stop;
  logic        room_plain_stop;
  logic        room_hint_stop;
  logic        room_none;
  logic        room_plain;
  logic        room_hint;
  logic        ready_common;
  logic        ready_none;
  logic        ready_taken;
  logic        ready_next;

  assign accept = ev_valid && ev_ready;
  assign in_free = !in_valid || !in_wait;
  assign command_wanted = cmd_req && !cmd_ack && !command_taken && !busy;
  assign take_command = command_wanted && !ev_ready && !skid_valid && in_free;

  // Skid entry
  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !in_free;
    else
      skid_valid <= accept && !in_free;
  end

  ore_icg skid_gate (
    .clk(clk),
    .enable((accept && !in_free) || rst),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data <= event_t'(ev_data);

  // IN register
  always_comb begin
    command_slot = '0;
    command_slot.session = cmd.session;
  end

  always_comb begin
    if (skid_valid)
      in_next = skid_data;
    else if (accept)
      in_next = event_t'(ev_data);
    else
      in_next = command_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_event <= 1'b0;
      in_load <= 1'b0;
      in_read <= 1'b0;
    end else if (in_free) begin
      in_valid <= skid_valid || accept || take_command;
      in_event <= skid_valid || accept;
      in_load <= take_command && !cmd.read;
      in_read <= take_command && cmd.read;
    end
  end

  ore_icg in_gate (
    .clk(clk),
    .enable(in_free || rst),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk)
    in_data <= in_next;

  // Lookup in flight and in the bank's buffer
  assign in_bank = in_data.session[2:0];
  assign in_row = in_data.session[10:3];
  assign hit_rd = rd_valid && (rd_ev.session == in_data.session);
  assign hit_mx = mx_valid && (mx_ev.session == in_data.session);
  assign hit_up = up_valid && (up_disp.ev.session == in_data.session);
  assign hit_wb = wb_valid && (wb_session == in_data.session);
  assign hit_buffer = |buffer_hit;
  assign in_hit = hit_rd || hit_mx || hit_up || hit_wb || hit_buffer;
  assign in_miss = in_valid && !in_load && !in_hit;

  // Records bound for each bank
  // Each bank works out its own count from registered state, so that IN only
  // selects one flag with its bank number.
  for (genvar b = 0; b < BANKS; b++) begin : bound
    logic [3:0] total;

    assign total = 4'(buffer_count[b])
                 + 4'(rd_valid && rd_writer && (rd_ev.session[2:0] == 3'(b)))
                 + 4'(mx_valid && mx_writer && (mx_ev.session[2:0] == 3'(b)))
                 + 4'(up_write && (up_disp.ev.session[2:0] == 3'(b)))
                 + 4'(wb_write && (wb_session[2:0] == 3'(b)));
    assign bank_full[b] = (total >= 4'd4);
  end

  // A miss that would bring five records towards a four-entry buffer waits
  // here. The port is then free, so one record drains or writes through and
  // the event goes on in the next cycle.
  assign in_wait = in_miss && in_event && bank_full[in_bank];
  assign in_advance = in_valid && !in_wait;

  for (genvar b = 0; b < BANKS; b++) begin : read_select
    assign bank_read[b] = in_miss && !(in_event && bank_full[b]) && (in_bank == 3'(b));
  end

  // RD register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_event <= 1'b0;
      rd_load <= 1'b0;
      rd_read <= 1'b0;
      rd_writer <= 1'b0;
    end else begin
      rd_valid <= in_advance;
      rd_event <= in_advance && in_event;
      rd_load <= in_advance && in_load;
      rd_read <= in_advance && in_read;
      rd_writer <= in_advance && (in_event || in_load);
    end
  end

  // A buffer hit skips the read, so the hit entry drains at this edge and is
  // gone from the buffer by MX. RD keeps the drained word as its copy.
  always_ff @(posedge clk) begin
    rd_ev <= in_data;
    rd_self <= hit_rd;
    rd_from_up <= hit_mx;
    rd_from_wb <= hit_up;
    rd_from_copy <= hit_wb || hit_buffer;
    rd_copy <= hit_wb ? wb_record : record_t'(buffer_data[in_bank]);
    rd_sram <= bank_read;
  end

  // Newest copy
  always_comb begin
    sram_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rd_sram[b])
        sram_record = sram_record | record_t'(bank_read_data[b]);
    end
  end

  always_comb begin
    if (rd_from_up)
      chosen_record = up_record;
    else if (rd_from_wb)
      chosen_record = wb_record;
    else if (rd_from_copy)
      chosen_record = rd_copy;
    else
      chosen_record = sram_record;
  end

  assign length = message_length(rd_ev.ev_type, profile_word.dialect[1:0]);

  // MX register
  always_ff @(posedge clk) begin
    if (rst) begin
      mx_valid <= 1'b0;
      mx_event <= 1'b0;
      mx_load <= 1'b0;
      mx_read <= 1'b0;
      mx_writer <= 1'b0;
    end else begin
      mx_valid <= rd_valid;
      mx_event <= rd_event;
      mx_load <= rd_load;
      mx_read <= rd_read;
      mx_writer <= rd_writer;
    end
  end

  always_ff @(posedge clk) begin
    mx_self <= rd_self;
    mx_ev <= rd_ev;
    mx_record <= chosen_record;
    mx_profile <= profile_word;
    mx_length <= length;
    mx_excess <= {5'd0, length} - {2'b00, profile_word.mss};
  end

  // UP
  ore_record_update update (
    .clk(clk),
    .rst(rst),
    .mx_valid(mx_valid),
    .mx_event(mx_event),
    .mx_load(mx_load),
    .mx_read(mx_read),
    .mx_self(mx_self),
    .mx_ev(mx_ev),
    .mx_record(mx_record),
    .mx_profile(mx_profile),
    .mx_length(mx_length),
    .mx_excess(mx_excess),
    .first_seq(cmd.first_seq),
    .up_valid(up_valid),
    .up_load(up_load),
    .up_read(up_read),
    .up_message(up_message),
    .up_write(up_write),
    .up_record(up_record),
    .up_profile(up_profile),
    .up_disp(up_disp),
    .up_dropped(count_dropped),
    .up_hint_miss(count_hint_miss),
    .up_reject(count_reject)
  );

  // WB register
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_write <= 1'b0;
    end else begin
      wb_valid <= up_valid;
      wb_write <= up_write;
    end
  end

  always_ff @(posedge clk) begin
    wb_session <= up_disp.ev.session;
    wb_record <= up_record;
  end

  // Banks, write buffers and sweep writes
  // The sweep writes the buffers' write-through word, which is zero while the
  // sweep runs, since the buffers are empty then.
  assign insert_record = sweep_active ? 64'd0 : wb_record;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    ore_write_buffer buffer (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .lookup(in_valid && (in_bank == 3'(b))),
      .lookup_row(in_row),
      .lookup_hit(buffer_hit[b]),
      .insert(wb_write && (wb_session[2:0] == 3'(b))),
      .insert_row(wb_session[10:3]),
      .insert_record(insert_record),
      .port_free(!sweep_active && !bank_read[b]),
      .occupancy(buffer_count[b]),
      .write(buffer_write[b]),
      .write_row(buffer_row[b]),
      .write_record(buffer_data[b])
    );

    assign bank_enable[b] = sweep_active ? (sweep_count[2:0] == 3'(b)) : (bank_read[b] || buffer_write[b]);
    assign bank_write[b] = sweep_active || buffer_write[b];
    assign bank_address[b] = sweep_active ? sweep_count[10:3] : (bank_read[b] ? in_row : buffer_row[b]);

    ore_bank_ram ram (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(buffer_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // Profile reads and loads
  ore_profile_ram profile (
    .clk(clk),
    .enable(sweep_active || in_valid),
    .write(sweep_active || (in_valid && in_load)),
    .address(sweep_active ? sweep_count : in_data.session),
    .write_data(sweep_active ? 39'd0 : {cmd.mss, cmd.dialect, cmd.firm}),
    .read_data(profile_word)
  );

  // Sweep after reset
  assign sweep_continues = sweep_active && (sweep_count != 11'(SWEEP_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_continues;
      sweep_count <= sweep_count + 11'd1;
    end
  end

  assign busy = sweep_active;

  // Command handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      command_taken <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      if (take_command)
        command_taken <= 1'b1;
      else if (cmd_ack && !cmd_req)
        command_taken <= 1'b0;
      if (up_load || up_read)
        cmd_ack <= 1'b1;
      else if (!cmd_req)
        cmd_ack <= 1'b0;
    end
  end

  ore_icg read_gate (
    .clk(clk),
    .enable(up_read || rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_record <= up_record;
    read_profile <= up_profile;
  end

  // Dispatch
  ore_dispatch_queue queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .message_valid(up_message),
    .message(up_disp),
    .disp_valid(disp_valid),
    .disp(disp),
    .disp_ready(disp_ready),
    .occupancy(queue_occupancy)
  );

  // Admission
  assign queue_bound = queue_occupancy
                     + 4'(skid_valid)
                     + 4'(in_valid && in_event)
                     + 4'(rd_event)
                     + 4'(mx_event)
                     + 4'(up_message);

  ore_backlog admission (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .space(egress_space),
    .hold_core(hold_core),
    .egress_hold(egress_hold),
    .in_wait(in_wait),
    .up_message(up_message),
    .up_lane(up_disp.fill[2:0]),
    .up_length(up_disp.length),
    .up_cut(up_disp.cut),
    .up_split(up_disp.split),
    .mx_event(mx_event),
    .mx_hint(mx_ev.long_hint),
    .rd_event(rd_event),
    .rd_hint(rd_ev.long_hint),
    .in_event(in_valid && in_event),
    .in_hint(in_data.long_hint),
    .skid_event(skid_valid),
    .skid_hint(skid_data.long_hint),
    .room_none_run(room_none_run),
    .room_plain_run(room_plain_run),
    .room_hint_run(room_hint_run),
    .room_none_stop(room_none_stop),
    .room_plain_stop(room_plain_stop),
    .room_hint_stop(room_hint_stop)
  );

  assign ready_common = !rst && !sweep_continues && !(command_wanted && !take_command);
  assign ready_none = ready_common && !(skid_valid && !in_free) && (5'(queue_bound) + 5'd1 <= 5'(QUEUE_DEPTH));
  assign ready_taken = ready_common && in_free && (5'(queue_bound) + 5'd2 <= 5'(QUEUE_DEPTH));

  // Next ev_ready
  // The egress stall, ev_valid and the long hint of this cycle only select
  // among candidates from registered state, to keep the input paths short.
  assign room_none = stall ? room_none_stop : room_none_run;
  assign room_plain = stall ? room_plain_stop : room_plain_run;
  assign room_hint = stall ? room_hint_stop : room_hint_run;

  always_comb begin
    if (!accept)
      ready_next = ready_none && room_none;
    else if (ev_data[13])
      ready_next = ready_taken && room_hint;
    else
      ready_next = ready_taken && room_plain;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ready <= 1'b0;
      count_event <= 1'b0;
    end else begin
      ev_ready <= ready_next;
      count_event <= accept;
    end
  end

endmodule
