module rtx_ack_table #(
  parameter int ENTRIES = 256
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               core_quiet,

  input  logic               open_req,
  output logic               open_grant,
  output logic [15:0]        open_seq,
  output logic [7:0]         open_entry,
  input  logic               close_valid,
  input  logic [7:0]         close_entry,
  input  logic [7:0]         close_bitmap,

  input  logic               ack_apply,
  input  logic [7:0]         ack_entry,
  input  logic [7:0]         ack_mask,
  input  logic               ack_nack,
  output logic               ack_done,
  output logic [7:0]         ack_cleared,
  output logic               ack_marked,

  input  logic               sched_hold,
  input  logic               retire_req,
  input  logic [7:0]         retire_entry,
  output logic               pick_done,
  output logic               pick_valid,
  output logic [7:0]         pick_bitmap,
  output logic [7:0]         pick_old_entry,
  output logic [15:0]        pick_seq,
  output logic [7:0]         pick_entry,
  output logic               pick_reuse,
  input  logic               rx_read_granted,
  output logic [ENTRIES-1:0] pending,
  output logic               replay_open,

  input  logic [6:0]         now_tick,
  input  logic [7:0]         scan_entry,
  output logic               scan_live,
  output logic [6:0]         scan_tick,
  output logic               scan_pending,
  input  logic               mark_req,
  input  logic [7:0]         mark_entry,

  input  logic               tail_owes,
  output logic [15:0]        tail_seq,
  output logic [7:0]         tail_entry,
  output logic [8:0]         live_count,
  output logic               tail_advance,

  output logic               cnt_packet,
  output logic               cnt_replay,
  output logic               cnt_timeout
);

  localparam int GROUPS = (ENTRIES + 31) / 32;
  localparam int GATES = (ENTRIES + 15) / 16;
  localparam int TRACK = 4;
  localparam logic [8:0] FULL = 9'(ENTRIES);
  localparam logic [7:0] LAST = 8'(ENTRIES - 1);

  // registered selects, one copy per group of 32
  logic [GROUPS-1:0]      ack_group_q;
  logic [4:0]             ack_low_q [GROUPS];
  logic [7:0]             ack_mask_q [GROUPS];
  logic [GROUPS-1:0]      ack_nack_q;
  logic                   ack_valid_q;
  logic                   ack_nack_any_q;

  logic [GROUPS-1:0]      retire_group_q;
  logic [4:0]             retire_low_q [GROUPS];
  logic                   retire_valid_q;
  logic [7:0]             retire_entry_q;

  logic [GROUPS-1:0]      mark_group_q;
  logic [4:0]             mark_low_q [GROUPS];

  logic [GROUPS-1:0]      close_group_q;
  logic [4:0]             close_low_q [GROUPS];
  logic [7:0]             close_bits_q [GROUPS];
  logic [6:0]             close_tick_q [GROUPS];
  logic                   close_valid_q;
  logic [7:0]             close_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_group_q <= '0;
      retire_group_q <= '0;
      mark_group_q <= '0;
      close_group_q <= '0;
      ack_valid_q <= 1'b0;
      retire_valid_q <= 1'b0;
      close_valid_q <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        ack_group_q[g] <= ack_apply && ack_entry[7:5] == 3'(g);
        retire_group_q[g] <= retire_req && retire_entry[7:5] == 3'(g);
        mark_group_q[g] <= mark_req && mark_entry[7:5] == 3'(g);
        close_group_q[g] <= close_valid && close_entry[7:5] == 3'(g);
      end
      ack_valid_q <= ack_apply;
      retire_valid_q <= retire_req;
      close_valid_q <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      ack_low_q[g] <= ack_entry[4:0];
      ack_mask_q[g] <= ack_mask;
      ack_nack_q[g] <= ack_nack;
      retire_low_q[g] <= retire_entry[4:0];
      mark_low_q[g] <= mark_entry[4:0];
      close_low_q[g] <= close_entry[4:0];
      close_bits_q[g] <= close_bitmap;
      close_tick_q[g] <= now_tick;
    end
    ack_nack_any_q <= ack_nack;
    retire_entry_q <= retire_entry;
    close_entry_q <= close_entry;
  end

  // clock gate per 16 entries
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clk;

  for (genvar h = 0; h < GATES; h++) begin : g_gate
    localparam int G = h / 2;
    localparam logic UPPER = 1'(h % 2);

    assign gate_enable[h] = rst
      || (ack_group_q[G] && ack_low_q[G][4] == UPPER)
      || (retire_group_q[G] && retire_low_q[G][4] == UPPER)
      || (mark_group_q[G] && mark_low_q[G][4] == UPPER)
      || (close_group_q[G] && close_low_q[G][4] == UPPER);

    rtx_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable[h]),
      .scan_en (scan_en),
      .gclk    (gate_clk[h])
    );
  end

  // entries
  logic [7:0] entry_bits [ENTRIES];
  logic [6:0] entry_tick [ENTRIES];
  logic       entry_pend [ENTRIES];
  logic [7:0] ack_read [ENTRIES];
  logic       ack_left [ENTRIES];
  logic       retire_hit [ENTRIES];
  logic [7:0] retire_read [ENTRIES];
  logic       mark_hit [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int G = e / 32;
    localparam logic [4:0] LOW = 5'(e % 32);

    logic [7:0] bits_q;
    logic [6:0] tick_q;
    logic       pend_q;
    logic       ack_sel;
    logic       retire_sel;
    logic       mark_sel;
    logic       close_sel;
    logic [7:0] bits_retired;
    logic [7:0] bits_next;
    logic       live_next;
    logic       pend_next;

    assign ack_sel = ack_group_q[G] && ack_low_q[G] == LOW;
    assign retire_sel = retire_group_q[G] && retire_low_q[G] == LOW;
    assign mark_sel = mark_group_q[G] && mark_low_q[G] == LOW;
    assign close_sel = close_group_q[G] && close_low_q[G] == LOW;

    // merge: retire, then ack, then replay-pending
    assign retire_hit[e] = retire_sel && pend_q;
    assign bits_retired = retire_hit[e] ? 8'd0 : bits_q;
    assign bits_next = ack_sel ? (bits_retired & ~ack_mask_q[G]) : bits_retired;
    assign live_next = |bits_next;
    assign pend_next = live_next && (pend_q || (ack_sel && ack_nack_q[G]) || mark_sel);

    always_ff @(posedge gate_clk[e / 16]) begin
      if (rst) begin
        bits_q <= '0;
        pend_q <= 1'b0;
      end else if (close_sel) begin
        bits_q <= close_bits_q[G];
        pend_q <= 1'b0;
      end else begin
        bits_q <= bits_next;
        pend_q <= pend_next;
      end
    end

    always_ff @(posedge gate_clk[e / 16]) begin
      if (close_sel) begin
        tick_q <= close_tick_q[G];
      end
    end

    assign entry_bits[e] = bits_q;
    assign entry_tick[e] = tick_q;
    assign entry_pend[e] = pend_q;
    assign pending[e] = pend_q;
    assign ack_read[e] = ack_sel ? (bits_retired & ack_mask_q[G]) : 8'd0;
    assign ack_left[e] = ack_sel && live_next;
    assign retire_read[e] = retire_hit[e] ? bits_q : 8'd0;
    assign mark_hit[e] = mark_sel && !pend_q && live_next && !close_sel;

    // a replay-pending entry always has records left
    assert property (@(posedge clk) disable iff (rst) pend_q |-> bits_q != 8'd0);

    // a record is either completed by the ack or replayed, never both
    assert property (@(posedge clk) disable iff (rst) (ack_read[e] & retire_read[e]) == 8'd0);
  end

  // read-out by or-reduction of the selected entry
  logic [7:0] ack_read_any;
  logic       ack_left_any;
  logic       retire_hit_any;
  logic [7:0] retire_read_any;
  logic       mark_hit_any;

  always_comb begin
    ack_read_any = '0;
    ack_left_any = 1'b0;
    retire_hit_any = 1'b0;
    retire_read_any = '0;
    mark_hit_any = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      ack_read_any = ack_read_any | ack_read[e];
      ack_left_any = ack_left_any | ack_left[e];
      retire_hit_any = retire_hit_any | retire_hit[e];
      retire_read_any = retire_read_any | retire_read[e];
      mark_hit_any = mark_hit_any | mark_hit[e];
    end
  end

  // ack result
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_done <= 1'b0;
      cnt_timeout <= 1'b0;
    end else begin
      ack_done <= ack_valid_q;
      cnt_timeout <= mark_hit_any;
    end
  end

  always_ff @(posedge clk) begin
    ack_cleared <= ack_read_any;
    ack_marked <= ack_nack_any_q && ack_left_any;
  end

  // timeout scan read
  assign scan_live = |entry_bits[scan_entry];
  assign scan_tick = entry_tick[scan_entry];
  assign scan_pending = entry_pend[scan_entry];

  // window
  logic [15:0] head_seq_q;
  logic [7:0]  head_entry_q;
  logic [15:0] tail_seq_q;
  logic [7:0]  tail_entry_q;
  logic [8:0]  count_q;
  logic [TRACK-1:0] track_valid_q;
  logic [TRACK-1:0] track_replay_q;
  logic [7:0]  track_entry_q [TRACK];
  logic        rx_pend_q;
  logic [7:0]  rx_entry_q;

  logic        full;
  logic        tail_open;
  logic        tail_done;
  logic        tail_step;
  logic        pick_now;
  logic        reuse_now;
  logic        head_step;
  logic [7:0]  head_entry_inc;
  logic [7:0]  tail_entry_inc;

  assign full = count_q == FULL;
  assign open_grant = open_req && !core_quiet && !sched_hold && !full;
  assign open_seq = head_seq_q;
  assign open_entry = head_entry_q;

  // the head moves for a replay in the cycle after the retire, with fresh opens still held
  assign pick_now = retire_valid_q && retire_hit_any;
  assign reuse_now = pick_valid && pick_reuse;
  assign head_step = open_grant || pick_valid;

  always_comb begin
    tail_open = 1'b0;
    for (int t = 0; t < TRACK; t++) begin
      tail_open = tail_open || (track_valid_q[t] && track_entry_q[t] == tail_entry_q);
    end
  end

  // The zero test of the tail bitmap is registered, for the tail of the next cycle, to keep the
  // 256:1 read out of the advance loop. A zero bitmap stays zero until the entry is closed again,
  // so only a close written in the same cycle has to be excluded.
  logic tail_zero_q;
  logic tail_zero_here;
  logic tail_zero_after;

  assign tail_zero_here = entry_bits[tail_entry_q] == 8'd0
    && !(close_valid_q && close_entry_q == tail_entry_q);
  assign tail_zero_after = entry_bits[tail_entry_inc] == 8'd0
    && !(close_valid_q && close_entry_q == tail_entry_inc);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_zero_q <= 1'b0;
    end else begin
      tail_zero_q <= tail_step ? tail_zero_after : tail_zero_here;
    end
  end

  // an entry leaves the window only after its manifest reads are granted
  assign tail_done = count_q != 9'd0 && tail_zero_q && !tail_open
    && !tail_owes && !(rx_pend_q && rx_entry_q == tail_entry_q);
  assign tail_step = tail_done || reuse_now;
  assign tail_advance = tail_step;

  assign head_entry_inc = head_entry_q == LAST ? 8'd0 : head_entry_q + 8'd1;
  assign tail_entry_inc = tail_entry_q == LAST ? 8'd0 : tail_entry_q + 8'd1;

  // both increments ready before the late step decisions
  logic [8:0] count_next;

  always_comb begin
    case ({head_step, tail_step})
      2'b10: count_next = count_q + 9'd1;
      2'b01: count_next = count_q - 9'd1;
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seq_q <= '0;
      head_entry_q <= '0;
      tail_seq_q <= '0;
      tail_entry_q <= '0;
      count_q <= '0;
    end else begin
      if (head_step) begin
        head_seq_q <= head_seq_q + 16'd1;
        head_entry_q <= head_entry_inc;
      end
      if (tail_step) begin
        tail_seq_q <= tail_seq_q + 16'd1;
        tail_entry_q <= tail_entry_inc;
      end
      count_q <= count_next;
    end
  end

  assign tail_seq = tail_seq_q;
  assign tail_entry = tail_entry_q;
  assign live_count = count_q;

  // reserved entries not yet closed
  logic [TRACK-1:0] track_close;
  logic [TRACK-1:0] track_free;
  logic [TRACK-1:0] track_take;

  always_comb begin
    for (int t = 0; t < TRACK; t++) begin
      track_close[t] = close_valid_q && track_valid_q[t] && track_entry_q[t] == close_entry_q;
      track_free[t] = !track_valid_q[t] || track_close[t];
    end
    track_take = '0;
    for (int t = TRACK - 1; t >= 0; t--) begin
      if (track_free[t]) begin
        track_take = '0;
        track_take[t] = head_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid_q <= '0;
      track_replay_q <= '0;
    end else begin
      for (int t = 0; t < TRACK; t++) begin
        if (track_take[t]) begin
          track_valid_q[t] <= 1'b1;
          track_replay_q[t] <= pick_valid;
        end else if (track_close[t]) begin
          track_valid_q[t] <= 1'b0;
          track_replay_q[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACK; t++) begin
      if (track_take[t]) begin
        track_entry_q[t] <= head_entry_q;
      end
    end
  end

  assign replay_open = |(track_valid_q & track_replay_q);

  // pick result and the scheduler's manifest read owed by the retired entry
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_done <= 1'b0;
      pick_valid <= 1'b0;
      rx_pend_q <= 1'b0;
    end else begin
      pick_done <= retire_valid_q;
      pick_valid <= pick_now;
      if (pick_now) begin
        rx_pend_q <= 1'b1;
      end else if (rx_read_granted) begin
        rx_pend_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_bitmap <= retire_read_any;
      pick_old_entry <= retire_entry_q;
      pick_seq <= head_seq_q;
      pick_entry <= head_entry_q;
      pick_reuse <= full;
      rx_entry_q <= retire_entry_q;
    end
  end

  // counters
  logic close_replay;

  assign close_replay = |(track_close & track_replay_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_packet <= 1'b0;
      cnt_replay <= 1'b0;
    end else begin
      cnt_packet <= close_valid_q;
      cnt_replay <= close_valid_q && close_replay;
    end
  end

  // window invariants
  assert property (@(posedge clk) disable iff (rst) count_q <= FULL);
  assert property (@(posedge clk) disable iff (rst) !(open_grant && pick_valid));
  assert property (@(posedge clk) disable iff (rst) pick_valid |-> pick_seq == head_seq_q && pick_entry == head_entry_q);
  assert property (@(posedge clk) disable iff (rst) !(tail_done && reuse_now));
  assert property (@(posedge clk) disable iff (rst) tail_done |-> entry_bits[tail_entry_q] == 8'd0);
  assert property (@(posedge clk) disable iff (rst) reuse_now |-> pick_old_entry == tail_entry_q);
  assert property (@(posedge clk) disable iff (rst) head_step |-> |track_free);
  assert property (@(posedge clk) disable iff (rst) close_valid_q |-> |track_close);
  assert property (@(posedge clk) disable iff (rst) !(pick_now && rx_pend_q));
  assert property (@(posedge clk) disable iff (rst)
    full |-> head_entry_q == tail_entry_q);

endmodule
