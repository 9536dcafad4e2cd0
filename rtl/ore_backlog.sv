// Egress backlog estimate and the admission test built on it.
// We keep one register, tail, the cycles until the last beat of every message
// past UP has left with eg_ready high, and extend it each cycle through the
// events still before UP, each counted at its most beats and never ahead of its
// own earliest first beat. A cycle that waits on eg_ready or on the egress hold
// counts nothing down. The room outputs say whether an event accepted next
// cycle would meet the bound, for each case that only arrives late in the cycle.
module ore_backlog
  import ore_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       stall,
  input  logic       space,
  input  logic       hold_core,
  input  logic       egress_hold,
  input  logic       in_wait,
  input  logic       up_message,
  input  logic [2:0] up_lane,
  input  logic [7:0] up_length,
  input  logic [7:0] up_cut,
  input  logic       up_split,
  input  logic       mx_event,
  input  logic       mx_hint,
  input  logic       rd_event,
  input  logic       rd_hint,
  input  logic       in_event,
  input  logic       in_hint,
  input  logic       skid_event,
  input  logic       skid_hint,
  output logic       room_none_run,
  output logic       room_plain_run,
  output logic       room_hint_run,
  output logic       room_none_stop,
  output logic       room_plain_stop,
  output logic       room_hint_stop
);

  // Earliest first beat, in cycles from now, for an event in each place. An
  // event accepted next cycle may send its first beat at cycle 9 and must send
  // it by cycle 13, so everything ahead of it has to be gone by cycle 12. A
  // message at UP starts a cycle later while the skid entry is full, because
  // the packer takes nothing then and the entry empties at this edge at the
  // earliest.
  localparam logic [5:0] START_UP = 6'd4;
  localparam logic [5:0] START_MX = 6'd5;
  localparam logic [5:0] START_RD = 6'd6;
  localparam logic [5:0] START_IN = 6'd7;
  localparam logic [5:0] START_NEW = 6'd8;
  localparam logic [5:0] LAST_BEAT = 6'd12;

  // A single lane takes a message every other cycle, so a one-beat message
  // still holds the egress for two.
  localparam logic [2:0] MIN_BEATS = (LANES == 1) ? 3'd2 : 3'd1;

  // Most beats before UP: a message of up to 56 bytes splits at most once
  localparam logic [2:0] PLAIN_BEATS = 3'd2;
  localparam logic [2:0] HINT_BEATS = 3'd4;

  // A run of queued events turns a last beat at x into max(x + added, least)
  typedef struct packed {
    logic [5:0] added;
    logic [5:0] least;
  } span_t;

  function automatic span_t extend(
    input span_t      span,
    input logic [5:0] start,
    input logic [2:0] beats
  );
    span_t      longer;
    logic [5:0] own;
    logic [5:0] behind;

    own = start - 6'd1 + 6'(beats);
    behind = span.least + 6'(beats);
    longer.added = span.added + 6'(beats);
    longer.least = (behind > own) ? behind : own;
    return (beats == 3'd0) ? span : longer;
  endfunction

  function automatic logic [2:0] most_beats(input logic valid, input logic hint);
    if (!valid)
      return 3'd0;
    return hint ? HINT_BEATS : PLAIN_BEATS;
  endfunction

  logic [5:0] tail;
  logic [5:0] up_floor;
  logic [5:0] tail_floor;
  logic [5:0] tail_up;
  logic [5:0] tail_next;
  logic [8:0] first_part;
  logic [7:0] second_part;
  logic [2:0] beats;
  logic [2:0] up_beats;
  logic [5:0] base;
  logic [2:0] late;
  logic [5:0] last_run;
  logic [5:0] last_stop;
  logic       last_held;
  logic [5:0] tail_run;
  logic [5:0] tail_stop;
  span_t      span_rd;
  span_t      span_in [2];
  span_t      span_none [2];
  span_t      span_plain [2];
  span_t      span_hint [2];

  // Real beats at UP
  assign first_part = 9'(up_lane) + 9'(up_cut);
  assign second_part = up_length - up_cut;
  assign beats = 3'd1 + 3'(first_part > 9'd64) + 3'(first_part > 9'd128) + (up_split ? 3'd1 + 3'(second_part > 8'd64) : 3'd0);
  assign up_beats = (beats < MIN_BEATS) ? MIN_BEATS : beats;
  assign up_floor = space ? START_UP - 6'd1 : START_UP;
  assign tail_floor = (tail > up_floor) ? tail : up_floor;
  assign tail_up = up_message ? tail_floor + 6'(up_beats) : tail;

  // Events between MX and IN
  assign span_rd = extend(extend('0, START_MX, most_beats(mx_event, mx_hint)), START_RD, most_beats(rd_event, rd_hint));

  // The skid entry and an event accepted now are never both present. While IN
  // waits, it and everything behind it start one cycle later, and the wait is
  // known late, so both cases are worked out.
  for (genvar h = 0; h < 2; h++) begin : wait_case
    assign span_in[h] = extend(span_rd, START_IN + 6'(h), most_beats(in_event, in_hint));
    assign span_none[h] = extend(span_in[h], START_NEW + 6'(h), most_beats(skid_event, skid_hint));
    assign span_plain[h] = extend(span_in[h], START_NEW + 6'(h), PLAIN_BEATS);
    assign span_hint[h] = extend(span_in[h], START_NEW + 6'(h), HINT_BEATS);
  end

  // Room for one more event
  // The UP beat count comes late, so it meets the rest of the sum in a single
  // adder. A beat waiting on eg_ready now delays everything queued by a
  // cycle, which the stop outputs allow for.
  function automatic logic fits(
    input span_t      span,
    input logic [5:0] settled,
    input logic [2:0] pending,
    input logic [5:0] last
  );
    logic [6:0] reach;

    reach = 7'(settled) + 7'(span.added);
    return (span.least <= last) && (7'(pending) + reach <= 7'(last));
  endfunction

  assign base = up_message ? tail_floor : tail;
  assign late = up_message ? up_beats : 3'd0;

  // Held cycles
  // A held cycle delays the queue as a stalled one does. hold_core covers this
  // cycle, and egress_hold, the CONTROL bit that hold_core samples next, the
  // following one. The clocks are related, so reading the bit here is an
  // ordinary path of one core period. A stall in the last held cycle costs one
  // more, because the skid entry that it fills holds back the first take after
  // the clear.
  assign last_held = hold_core & ~egress_hold;
  assign last_run = LAST_BEAT - 6'(hold_core) - 6'(egress_hold);
  assign last_stop = LAST_BEAT - 6'd1 - 6'(hold_core | egress_hold);

  assign room_none_run = in_wait ? fits(span_none[1], base, late, last_run) : fits(span_none[0], base, late, last_run);
  assign room_plain_run = in_wait ? fits(span_plain[1], base, late, last_run) : fits(span_plain[0], base, late, last_run);
  assign room_hint_run = in_wait ? fits(span_hint[1], base, late, last_run) : fits(span_hint[0], base, late, last_run);
  assign room_none_stop = in_wait ? fits(span_none[1], base, late, last_stop) : fits(span_none[0], base, late, last_stop);
  assign room_plain_stop = in_wait ? fits(span_plain[1], base, late, last_stop) : fits(span_plain[0], base, late, last_stop);
  assign room_hint_stop = in_wait ? fits(span_hint[1], base, late, last_stop) : fits(span_hint[0], base, late, last_stop);

  // Tail register
  // stall comes straight from eg_ready and only selects between two values
  // worked out from registered state.
  assign tail_stop = tail_up + 6'(last_held);
  assign tail_run = hold_core ? tail_up : ((tail_up == 6'd0) ? 6'd0 : tail_up - 6'd1);
  assign tail_next = stall ? tail_stop : tail_run;

  always_ff @(posedge clk) begin
    if (rst)
      tail <= '0;
    else
      tail <= tail_next;
  end

endmodule
