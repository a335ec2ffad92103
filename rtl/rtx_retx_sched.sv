module rtx_retx_sched #(
  parameter int ENTRIES = 256,
  parameter int SLOT_BITS = 9
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               core_quiet,

  input  logic [ENTRIES-1:0] pending,
  input  logic [7:0]         tail_entry,
  input  logic [8:0]         live_count,
  output logic               sched_hold,
  output logic               retire_req,
  output logic [7:0]         retire_entry,
  input  logic               pick_done,
  input  logic               pick_valid,
  input  logic [7:0]         pick_bitmap,
  input  logic [7:0]         pick_old_entry,
  input  logic [15:0]        pick_seq,
  input  logic [7:0]         pick_entry,
  input  logic               pick_reuse,
  input  logic               replay_open,
  output logic [7:0]         sched_entry,
  output logic               reuse_drain,
  input  logic               sched_owes,

  output logic               mf_rx_req,
  output logic [7:0]         mf_rx_entry,
  input  logic               mf_rx_gnt,
  input  logic               mf_rd_valid,
  input  logic               mf_rd_user,
  input  logic [127:0]       mf_rd_data,

  output logic               st_rd_req,
  output logic [SLOT_BITS-1:0] st_rd_slot,
  input  logic               st_rd_valid,
  input  logic [255:0]       st_rd_data,

  output logic               rtx_valid,
  input  logic               rtx_ready,
  output logic [511:0]       rtx_data,
  output logic [6:0]         rtx_len,
  output logic               rtx_two,
  output logic [SLOT_BITS-1:0] rtx_slot,
  output logic [2:0]         rtx_rsn_offset,
  output logic [15:0]        rtx_base_rsn,
  output logic               rtx_last,
  output logic [15:0]        rtx_seq,
  output logic [7:0]         rtx_entry,
  output logic               retx_pending
);

  localparam int GROUPS = (ENTRIES + 15) / 16;
  localparam int RECORD_BITS = SLOT_BITS + 4;
  localparam logic [8:0] FULL = 9'(ENTRIES);

  // oldest pending entry: rotated priority search in groups of 16
  logic [GROUPS*16-1:0] request;
  logic [GROUPS*16-1:0] upper;

  always_comb begin
    request = '0;
    request[ENTRIES-1:0] = pending;
    for (int e = 0; e < GROUPS * 16; e++) begin
      upper[e] = 8'(e) >= tail_entry;
    end
  end

  logic [GROUPS-1:0] upper_any_q;
  logic [GROUPS-1:0] lower_any_q;
  logic [3:0]        upper_first_q [GROUPS];
  logic [3:0]        lower_first_q [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      upper_any_q[g] <= |(request[16*g +: 16] & upper[16*g +: 16]);
      lower_any_q[g] <= |request[16*g +: 16];
      upper_first_q[g] <= 4'd0;
      lower_first_q[g] <= 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (request[16*g+i] && upper[16*g+i]) begin
          upper_first_q[g] <= 4'(i);
        end
        if (request[16*g+i]) begin
          lower_first_q[g] <= 4'(i);
        end
      end
    end
  end

  logic       found;
  logic [7:0] found_entry;

  always_comb begin
    found = 1'b0;
    found_entry = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (lower_any_q[g]) begin
        found = 1'b1;
        found_entry = {4'(g), lower_first_q[g]};
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (upper_any_q[g]) begin
        found_entry = {4'(g), upper_first_q[g]};
      end
    end
  end

  logic       candidate_valid_q;
  logic [7:0] candidate_q;
  logic       pending_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid_q <= 1'b0;
      pending_any_q <= 1'b0;
    end else begin
      candidate_valid_q <= found;
      pending_any_q <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    candidate_q <= found_entry;
  end

  // pick and hand-over
  typedef enum logic [3:0] {
    IDLE,
    ARM,
    PICK,
    RESULT,
    DRAIN,
    READ,
    WORD,
    SEND,
    CLOSE
  } state_t;

  state_t state_q;
  logic       allowed;
  logic [7:0] target_q;

  // a pick other than the tail needs a free entry for its replay
  assign allowed = live_count != FULL || target_q == tail_entry;
  assign sched_hold = state_q == ARM || state_q == PICK || state_q == RESULT;
  assign retire_req = state_q == ARM && allowed;
  assign retire_entry = target_q;

  logic [7:0]   copy_q;
  logic [7:0]   old_entry_q;
  logic [15:0]  replay_seq_q;
  logic [7:0]   replay_entry_q;
  logic [15:0]  base_q;
  logic [8*RECORD_BITS-1:0] records_q;

  // The reused entry maps to the replay's sequence number once the tail has stepped past it, which
  // happens at the end of the pick's result cycle: a completion read in that cycle still sees the
  // old tail, so the sequence correction applies from the drain state on.
  assign sched_entry = state_q == RESULT ? pick_old_entry : old_entry_q;
  assign reuse_drain = state_q == DRAIN;
  assign mf_rx_req = state_q == READ;
  assign mf_rx_entry = old_entry_q;

  // records still to fetch
  logic [7:0]  left_q;
  logic [2:0]  next_index;
  logic [RECORD_BITS-1:0] next_record;
  logic [7:0]  next_left;
  logic        fetch_busy_q;
  logic        second_beat_q;
  logic        beat_low_done_q;
  logic        out_take;
  logic        fetch_start;

  always_comb begin
    next_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (left_q[i]) begin
        next_index = 3'(i);
      end
    end
  end

  assign next_record = records_q[RECORD_BITS * next_index +: RECORD_BITS];
  assign next_left = left_q & ~(8'd1 << next_index);
  assign out_take = rtx_valid && rtx_ready;
  assign fetch_start = state_q == SEND && left_q != 8'd0 && !fetch_busy_q && (!rtx_valid || out_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (candidate_valid_q && !replay_open && !core_quiet) begin
            state_q <= ARM;
          end
        end
        ARM: begin
          state_q <= allowed ? PICK : IDLE;
        end
        PICK: begin
          state_q <= RESULT;
        end
        RESULT: begin
          if (!pick_valid) begin
            state_q <= IDLE;
          end else if (pick_reuse) begin
            state_q <= DRAIN;
          end else begin
            state_q <= READ;
          end
        end
        DRAIN: begin
          if (!sched_owes) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (mf_rx_gnt) begin
            state_q <= WORD;
          end
        end
        WORD: begin
          if (mf_rd_valid && !mf_rd_user) begin
            state_q <= SEND;
          end
        end
        SEND: begin
          if (out_take && rtx_last) begin
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          if (!replay_open) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      target_q <= candidate_q;
    end
    if (state_q == RESULT) begin
      copy_q <= pick_bitmap;
      old_entry_q <= pick_old_entry;
      replay_seq_q <= pick_seq;
      replay_entry_q <= pick_entry;
    end
    if (state_q == WORD) begin
      base_q <= mf_rd_data[15:0];
      records_q <= mf_rd_data[16 +: 8 * RECORD_BITS];
    end
  end

  // store reads, one record at a time
  logic        record_two_q;
  logic [SLOT_BITS-1:0] record_slot_q;
  logic [2:0]  record_offset_q;
  logic        record_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_rd_req <= 1'b0;
      fetch_busy_q <= 1'b0;
      second_beat_q <= 1'b0;
      beat_low_done_q <= 1'b0;
      left_q <= '0;
    end else begin
      st_rd_req <= fetch_start || second_beat_q;
      second_beat_q <= fetch_start && next_record[RECORD_BITS-1];
      if (state_q == WORD) begin
        left_q <= copy_q;
      end else if (fetch_start) begin
        left_q <= next_left;
      end
      if (fetch_start) begin
        fetch_busy_q <= 1'b1;
      end else if (st_rd_valid && (beat_low_done_q || !record_two_q)) begin
        fetch_busy_q <= 1'b0;
      end
      if (st_rd_valid) begin
        beat_low_done_q <= !beat_low_done_q && record_two_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      st_rd_slot <= next_record[SLOT_BITS-1:0];
      record_two_q <= next_record[RECORD_BITS-1];
      record_slot_q <= next_record[SLOT_BITS-1:0];
      record_offset_q <= next_record[SLOT_BITS +: 3];
      record_last_q <= next_left == 8'd0;
    end else if (second_beat_q) begin
      st_rd_slot <= st_rd_slot + SLOT_BITS'(1);
    end
  end

  // retransmit record register
  logic       load_low;
  logic       load_high;
  logic       gclk_low;
  logic       gclk_high;
  logic [7:0] length_byte;
  logic [6:0] length;

  assign load_low = st_rd_valid && !beat_low_done_q;
  assign load_high = st_rd_valid && beat_low_done_q;
  assign length_byte = st_rd_data[7:0];
  assign length = length_byte < 8'd8 ? 7'd8 : length_byte > 8'd64 ? 7'd64 : length_byte[6:0];

  rtx_clock_gate u_gate_low (
    .clk     (clk),
    .enable  (load_low),
    .scan_en (scan_en),
    .gclk    (gclk_low)
  );

  rtx_clock_gate u_gate_high (
    .clk     (clk),
    .enable  (load_high),
    .scan_en (scan_en),
    .gclk    (gclk_high)
  );

  logic [255:0] beat_low_q;
  logic [255:0] beat_high_q;

  always_ff @(posedge gclk_low) begin
    beat_low_q <= st_rd_data;
  end

  always_ff @(posedge gclk_high) begin
    beat_high_q <= st_rd_data;
  end

  assign rtx_data = {beat_high_q, beat_low_q};

  always_ff @(posedge clk) begin
    if (load_low) begin
      rtx_len <= length;
      rtx_two <= record_two_q;
      rtx_slot <= record_slot_q;
      rtx_rsn_offset <= record_offset_q;
      rtx_last <= record_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rtx_valid <= 1'b0;
    end else if (st_rd_valid && (beat_low_done_q || !record_two_q)) begin
      rtx_valid <= 1'b1;
    end else if (out_take) begin
      rtx_valid <= 1'b0;
    end
  end

  assign rtx_base_rsn = base_q;
  assign rtx_seq = replay_seq_q;
  assign rtx_entry = replay_entry_q;
  assign retx_pending = pending_any_q || state_q != IDLE;

  assert property (@(posedge clk) disable iff (rst) st_rd_valid |-> fetch_busy_q);
  assert property (@(posedge clk) disable iff (rst) pick_done |-> state_q == RESULT);
  assert property (@(posedge clk) disable iff (rst) state_q == RESULT && pick_valid |-> pick_bitmap != 8'd0);
  assert property (@(posedge clk) disable iff (rst) !(st_rd_valid && rtx_valid && !out_take));

endmodule
