// UP stage: record update and message fields.
// An event takes the record chosen at MX, or the UP register's own record when
// the slot ahead was the same session, so the loop is one 2:1 mux, the adders
// and the fill arithmetic. A load sets the record, and a read or an event for
// a closed session passes it through unchanged.
module ore_record_update
  import ore_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mx_valid,
  input  logic        mx_event,
  input  logic        mx_load,
  input  logic        mx_read,
  input  logic        mx_self,
  input  event_t      mx_ev,
  input  record_t     mx_record,
  input  profile_t    mx_profile,
  input  logic [7:0]  mx_length,
  input  logic [12:0] mx_excess,
  input  logic [31:0] first_seq,
  output logic        up_valid,
  output logic        up_load,
  output logic        up_read,
  output logic        up_message,
  output logic        up_write,
  output record_t     up_record,
  output profile_t    up_profile,
  output dispatch_t   up_disp,
  output logic        up_dropped,
  output logic        up_hint_miss,
  output logic        up_reject
);

  record_t     current;
  record_t     updated;
  logic        closed;
  logic [10:0] sum;
  logic [12:0] over;
  logic        seg_end;
  logic        split;
  logic [7:0]  cut;

  // Record source
  assign current = mx_self ? up_record : mx_record;

  // Segment arithmetic
  // The overshoot past the MSS comes from one adder on the fill, with MX
  // having worked out length minus MSS. It carries a sign bit, since fill plus
  // length reaches 2,174.
  assign closed = (mx_profile.mss == 11'd0);
  assign sum = current.fill + {3'd0, mx_length};
  assign over = {2'b00, current.fill} + mx_excess;
  assign seg_end = !over[12];
  assign split = seg_end && (over != 13'd0);
  assign cut = split ? (mx_length - over[7:0]) : mx_length;

  always_comb begin
    updated = current;
    if (mx_load) begin
      updated.next_seq = first_seq;
      updated.ring = '0;
      updated.fill = '0;
    end else if (mx_event && !closed) begin
      updated.next_seq = current.next_seq + 32'd1;
      updated.ring = current.ring + {13'd0, mx_length};
      updated.fill = seg_end ? over[10:0] : sum;
    end
  end

  // UP register, control
  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      up_load <= 1'b0;
      up_read <= 1'b0;
      up_message <= 1'b0;
      up_write <= 1'b0;
      up_dropped <= 1'b0;
      up_hint_miss <= 1'b0;
      up_reject <= 1'b0;
    end else begin
      up_valid <= mx_valid;
      up_load <= mx_valid && mx_load;
      up_read <= mx_valid && mx_read;
      up_message <= mx_valid && mx_event && !closed;
      up_write <= mx_valid && (mx_load || (mx_event && !closed));
      up_dropped <= mx_valid && mx_event && closed;
      up_hint_miss <= mx_valid && mx_event && !closed && (mx_length > 8'd56) && !mx_ev.long_hint;
      up_reject <= mx_valid && mx_event && !closed && (mx_ev.ev_type == TYPE_REJECT);
    end
  end

  // UP register, data
  always_ff @(posedge clk) begin
    up_record <= updated;
    up_profile <= mx_profile;
    up_disp.ev <= mx_ev;
    up_disp.seq <= current.next_seq;
    up_disp.ring <= current.ring;
    up_disp.fill <= current.fill;
    up_disp.mss <= mx_profile.mss;
    up_disp.dialect <= mx_profile.dialect[1:0];
    up_disp.firm <= mx_profile.firm;
    up_disp.length <= mx_length;
    up_disp.cut <= cut;
    up_disp.split <= split;
    up_disp.seg_end <= seg_end;
  end

endmodule
