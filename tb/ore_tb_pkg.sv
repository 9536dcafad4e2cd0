// Testbench reference of the Dronero-ORE messages, segments and beats
package ore_tb_pkg;

  localparam int SESSIONS = 2048;
  localparam int BANKS = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_LOAD_PROFILE = 12'h010;
  localparam logic [11:0] ADDR_LOAD_FIRM = 12'h014;
  localparam logic [11:0] ADDR_LOAD_SEQ = 12'h018;
  localparam logic [11:0] ADDR_COMMAND = 12'h01C;
  localparam logic [11:0] ADDR_READ_SEQ = 12'h020;
  localparam logic [11:0] ADDR_READ_RING = 12'h024;
  localparam logic [11:0] ADDR_READ_FILL = 12'h028;
  localparam logic [11:0] ADDR_READ_PROFILE = 12'h02C;
  localparam logic [11:0] ADDR_READ_FIRM = 12'h030;
  localparam logic [11:0] ADDR_EVENTS = 12'h100;
  localparam logic [11:0] ADDR_MESSAGES = 12'h104;
  localparam logic [11:0] ADDR_BEATS = 12'h108;
  localparam logic [11:0] ADDR_DROPPED = 12'h10C;
  localparam logic [11:0] ADDR_STALLS = 12'h110;
  localparam logic [11:0] ADDR_HINT_MISSES = 12'h114;
  localparam logic [11:0] ADDR_REJECTS = 12'h118;

  localparam logic [31:0] ID_VALUE = 32'h4F52_4503;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int LATENCY_BOUND = 12;
  localparam int TYPE_REJECT = 2;

  // egress hold, in core edges from acceptance or from the edge at which a CONTROL write takes effect
  localparam int EARLIEST_TAKE = 4;
  localparam int HOLD_LAST_TAKE = 1;
  localparam int TAKE_TO_BEAT = 4;
  localparam int RESUME_FIRST_BEAT = 6;

  typedef struct packed {
    logic [31:0] seq;
    logic [20:0] ring;
    logic [10:0] fill;
  } session_record_t;

  typedef struct packed {
    logic [10:0] mss;
    logic [3:0]  dialect;
    logic [23:0] firm;
  } session_profile_t;

  // expected beats of one message and the record it leaves
  typedef struct {
    int                    length;
    int                    beats;
    bit                    split;
    logic [3:0][511:0]     data;
    logic [3:0][63:0]      side;
    session_record_t       next;
  } message_t;

  // event fields
  function automatic int event_session(logic [255:0] ev);
    return int'(ev[10:0]);
  endfunction

  function automatic int event_type(logic [255:0] ev);
    return int'(ev[12:11]);
  endfunction

  function automatic bit event_hint(logic [255:0] ev);
    return ev[13];
  endfunction

  function automatic int message_length(int ev_type, int dialect);
    int base;
    base = (ev_type == 1) ? 48 : 40;
    case (dialect)
      0: return base;
      1: return base + 8;
      2: return base + 40;
      default: return 128;
    endcase
  endfunction

  function automatic logic [7:0] type_code(int ev_type);
    case (ev_type)
      0: return 8'h41;
      1: return 8'h46;
      2: return 8'h4A;
      default: return 8'h43;
    endcase
  endfunction

  // ones' complement sum of the 32 big-endian words of a beat
  function automatic logic [15:0] beat_checksum(logic [511:0] data);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 32; i++) begin
      sum += {16'h0, data[16*i +: 8], data[16*i + 8 +: 8]};
    end
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [1023:0] message_bytes(logic [255:0] ev, session_record_t record,
                                                   session_profile_t profile, int length);
    logic [1023:0] bytes;
    int ev_type;
    int base;
    ev_type = event_type(ev);
    base = (ev_type == 1) ? 48 : 40;
    bytes = '0;

    // header
    bytes[0 +: 16] = 16'(length);
    bytes[16 +: 8] = type_code(ev_type);
    bytes[24 +: 8] = {4'h0, profile.dialect};
    bytes[32 +: 32] = record.seq;
    bytes[64 +: 16] = {5'h0, ev[10:0]};
    bytes[80 +: 24] = profile.firm;
    bytes[104 +: 8] = {6'h0, ev[15], ev[14]};

    // body
    bytes[8*14 +: 64] = ev[79:16];
    case (ev_type)
      0: begin
        bytes[8*22 +: 64] = ev[143:80];
        bytes[8*30 +: 32] = ev[223:192];
        bytes[8*34 +: 32] = ev[255:224];
      end
      1: begin
        bytes[8*22 +: 64] = ev[143:80];
        bytes[8*30 +: 48] = ev[191:144];
        bytes[8*36 +: 32] = ev[223:192];
        bytes[8*40 +: 32] = ev[255:224];
      end
      2: begin
        bytes[8*22 +: 48] = ev[191:144];
        bytes[8*28 +: 32] = ev[255:224];
      end
      default: begin
        bytes[8*22 +: 64] = ev[143:80];
        bytes[8*30 +: 48] = ev[191:144];
        bytes[8*36 +: 32] = ev[255:224];
      end
    endcase

    // dialect trailer and raw event
    if (profile.dialect >= 1) begin
      bytes[8*base +: 32] = {11'h0, record.ring};
      bytes[8*(base + 4) +: 16] = {5'h0, profile.mss};
      bytes[8*(base + 6) +: 16] = {5'h0, record.fill};
    end
    if (profile.dialect >= 2) begin
      bytes[8*(base + 8) +: 256] = ev;
    end
    return bytes;
  endfunction

  function automatic message_t build_message(logic [255:0] ev, session_record_t record,
                                             session_profile_t profile);
    message_t message;
    logic [1023:0] bytes;
    int length;
    int fill;
    int mss;
    int total;
    int part_start [2];
    int part_length [2];
    int parts;
    int beat;

    length = message_length(event_type(ev), int'(profile.dialect));
    bytes = message_bytes(ev, record, profile, length);
    fill = int'(record.fill);
    mss = int'(profile.mss);
    total = fill + length;

    message.length = length;
    message.split = total > mss;
    message.data = '0;
    message.side = '0;
    message.next.seq = record.seq + 32'd1;
    message.next.ring = record.ring + 21'(length);
    if (total < mss) message.next.fill = 11'(total);
    else if (total == mss) message.next.fill = 11'd0;
    else message.next.fill = 11'(total - mss);

    part_start[0] = 0;
    part_length[0] = message.split ? mss - fill : length;
    part_start[1] = part_length[0];
    part_length[1] = length - part_length[0];
    parts = message.split ? 2 : 1;

    // cut each part into beats
    beat = 0;
    for (int part = 0; part < parts; part++) begin
      int position;
      int remaining;
      position = part_start[part];
      remaining = part_length[part];
      while (remaining > 0) begin
        int lane;
        int count;
        logic [511:0] data;
        logic [63:0] side;
        lane = (part == 0 && position == 0) ? fill % 8 : 0;
        count = (remaining < 64 - lane) ? remaining : 64 - lane;
        data = '0;
        for (int k = 0; k < count; k++) data[8*(lane + k) +: 8] = bytes[8*(position + k) +: 8];
        side = '0;
        side[10:0] = ev[10:0];
        side[17:11] = 7'(count);
        side[20:18] = 3'(lane);
        side[21] = (part == 1 && position == part_start[1]) || (part == 0 && position == 0 && fill == 0);
        side[22] = (part == 0 && count == remaining && total >= mss);
        side[23] = position == 0;
        side[24] = position + count == length;
        side[26:25] = ev[12:11];
        side[42:27] = beat_checksum(data);
        side[63:43] = record.ring + 21'(position);
        if (beat < 4) begin
          message.data[beat] = data;
          message.side[beat] = side;
        end
        beat++;
        position += count;
        remaining -= count;
      end
    end
    message.beats = beat;
    return message;
  endfunction

  function automatic string side_text(logic [63:0] side);
    return $sformatf("session %0d count %0d lane %0d seg %b%b msg %b%b type %0d sum %04h ring %0d",
                     side[10:0], side[17:11], side[20:18], side[21], side[22], side[23], side[24],
                     side[26:25], side[42:27], side[63:43]);
  endfunction

endpackage
