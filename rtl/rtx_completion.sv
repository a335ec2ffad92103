module rtx_completion #(
  parameter int ENTRIES = 256,
  parameter int SLOT_BITS = 9
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         req_push,
  input  logic [7:0]   req_entry,
  input  logic [7:0]   req_mask,
  output logic         req_pop,

  input  logic [15:0]  tail_seq,
  input  logic [7:0]   tail_entry,
  output logic         tail_owes,
  input  logic [7:0]   sched_entry,
  input  logic         reuse_drain,
  output logic         sched_owes,

  output logic         mf_cp_req,
  output logic [7:0]   mf_cp_entry,
  input  logic         mf_cp_gnt,
  input  logic         mf_rd_valid,
  input  logic         mf_rd_user,
  input  logic [127:0] mf_rd_data,
  input  logic         mf_wr_req,
  input  logic [7:0]   mf_wr_entry,
  input  logic         mf_wr_replay,

  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data,

  output logic         free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic         free_two
);

  localparam int DEPTH = 16;
  localparam int WORDS = 4;
  localparam logic [8:0] SPAN = 9'(ENTRIES);
  localparam int RECORD_BITS = SLOT_BITS + 4;
  localparam bit REPLAY_IN_WORD = 16 + 8 * RECORD_BITS < 128;
  localparam int REPLAY_BIT = REPLAY_IN_WORD ? 16 + 8 * RECORD_BITS : 127;
  localparam int DATA_BITS = REPLAY_IN_WORD ? REPLAY_BIT + 1 : 128;

  // request queue
  logic [DEPTH-1:0] queue_valid_q;
  logic [7:0]       queue_entry_q [DEPTH];
  logic [7:0]       queue_mask_q [DEPTH];
  logic [3:0]       write_q;
  logic [3:0]       read_q;
  logic             queue_any;

  assign queue_any = queue_valid_q[read_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= '0;
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (req_push) begin
        write_q <= write_q + 4'd1;
      end
      if (req_pop) begin
        read_q <= read_q + 4'd1;
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (req_push && write_q == 4'(k)) begin
          queue_valid_q[k] <= 1'b1;
        end else if (req_pop && read_q == 4'(k)) begin
          queue_valid_q[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_push) begin
      queue_entry_q[write_q] <= req_entry;
      queue_mask_q[write_q] <= req_mask;
    end
  end

  // manifest read request
  logic        read_valid_q;
  logic [7:0]  read_entry_q;
  logic [7:0]  read_mask_q;

  logic        first_valid_q;
  logic [7:0]  first_mask_q;
  logic [7:0]  first_offset_q;
  logic [15:0] first_base_q;
  logic        first_reused_q;
  logic        second_valid_q;
  logic [7:0]  second_mask_q;
  logic [15:0] second_seq_q;

  logic [2:0]  word_count_q;
  logic        word_pop;
  logic [2:0]  word_count_next;
  logic [2:0]  after_grant;

  assign mf_cp_req = read_valid_q;
  assign mf_cp_entry = read_entry_q;

  // a word place is held from the pop until its last record moves to the completion register
  assign word_count_next = word_count_q + 3'(second_valid_q) - 3'(word_pop);
  assign after_grant = word_count_next + 3'(first_valid_q) + 3'(read_valid_q && mf_cp_gnt);
  assign req_pop = queue_any && (!read_valid_q || mf_cp_gnt) && after_grant < 3'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      if (req_pop) begin
        read_valid_q <= 1'b1;
      end else if (mf_cp_gnt) begin
        read_valid_q <= 1'b0;
      end
      first_valid_q <= read_valid_q && mf_cp_gnt;
      second_valid_q <= first_valid_q;
    end
  end

  // sequence number of the entry, one window back for the entry reused by a tail replay
  logic [8:0] entry_diff;
  logic [8:0] entry_offset;

  assign entry_diff = {1'b0, read_entry_q} - {1'b0, tail_entry};
  assign entry_offset = entry_diff[8] ? entry_diff + SPAN : entry_diff;

  always_ff @(posedge clk) begin
    if (req_pop) begin
      read_entry_q <= queue_entry_q[read_q];
      read_mask_q <= queue_mask_q[read_q];
    end
    first_mask_q <= read_mask_q;
    first_offset_q <= entry_offset[7:0];
    first_base_q <= tail_seq;
    first_reused_q <= reuse_drain && read_entry_q == sched_entry;
    second_mask_q <= first_mask_q;
    second_seq_q <= first_base_q + {8'd0, first_offset_q} - (first_reused_q ? 16'(ENTRIES) : 16'd0);
  end

  // manifest words waiting for their completions
  logic [WORDS-1:0] word_valid_q;
  logic [7:0]       word_mask_q [WORDS];
  logic [15:0]      word_seq_q [WORDS];
  logic [DATA_BITS-1:0] word_data_q [WORDS];
  logic [12:0]      word_upper_q [WORDS];
  logic [1:0]       word_head_q;
  logic [1:0]       word_tail_q;

  logic [7:0]   head_mask;
  logic [DATA_BITS-1:0] head_data;
  logic [2:0]   head_index;
  logic [RECORD_BITS-1:0] head_record;
  logic         head_replay;
  logic [7:0]   head_rest;
  logic         emit;
  logic         load;

  assign head_mask = word_mask_q[word_head_q];
  assign head_data = word_data_q[word_head_q];

  always_comb begin
    head_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (head_mask[i]) begin
        head_index = 3'(i);
      end
    end
  end

  assign head_record = head_data[16 + RECORD_BITS * head_index +: RECORD_BITS];
  assign head_rest = head_mask & ~(8'd1 << head_index);
  assign emit = cq_valid && cq_ready;
  assign load = word_valid_q[word_head_q] && (!cq_valid || cq_ready);
  assign word_pop = load && head_rest == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= '0;
      word_head_q <= '0;
      word_tail_q <= '0;
      word_count_q <= '0;
    end else begin
      word_count_q <= word_count_next;
      if (second_valid_q) begin
        word_tail_q <= word_tail_q + 2'd1;
      end
      if (word_pop) begin
        word_head_q <= word_head_q + 2'd1;
      end
      for (int w = 0; w < WORDS; w++) begin
        if (second_valid_q && word_tail_q == 2'(w)) begin
          word_valid_q[w] <= 1'b1;
        end else if (word_pop && word_head_q == 2'(w)) begin
          word_valid_q[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (second_valid_q && word_tail_q == 2'(w)) begin
        word_mask_q[w] <= second_mask_q;
        word_seq_q[w] <= second_seq_q;
        word_data_q[w] <= mf_rd_data[DATA_BITS-1:0];
        word_upper_q[w] <= mf_rd_data[15:3] + 13'd1;
      end else if (load && word_head_q == 2'(w)) begin
        word_mask_q[w] <= head_rest;
      end
    end
  end

  // replay flag of the word
  if (REPLAY_IN_WORD) begin : g_replay_word
    assign head_replay = head_data[REPLAY_BIT];
  end else begin : g_replay_flag
    // The flag is read at the grant, as the word is, and carried beside it, because a close may
    // rewrite the entry once the grant has passed.
    logic [ENTRIES-1:0] replay_q;
    logic               first_replay_q;
    logic               second_replay_q;
    logic               word_replay_q [WORDS];

    always_ff @(posedge clk) begin
      if (mf_wr_req) begin
        replay_q[mf_wr_entry] <= mf_wr_replay;
      end
      if (read_valid_q && mf_cp_gnt) begin
        first_replay_q <= replay_q[read_entry_q];
      end
      second_replay_q <= first_replay_q;
      for (int w = 0; w < WORDS; w++) begin
        if (second_valid_q && word_tail_q == 2'(w)) begin
          word_replay_q[w] <= second_replay_q;
        end
      end
    end

    assign head_replay = word_replay_q[word_head_q];
  end

  // completion register, one completion a cycle in record order
  logic [SLOT_BITS-1:0] out_slot_q;
  logic       out_two_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_valid <= 1'b0;
    end else if (load) begin
      cq_valid <= 1'b1;
    end else if (cq_ready) begin
      cq_valid <= 1'b0;
    end
  end

  // base + offset with the carry into the upper bits prepared at the word write
  logic [3:0]  rsn_low;
  logic [15:0] rsn;

  assign rsn_low = {1'b0, head_data[2:0]} + {1'b0, head_record[SLOT_BITS +: 3]};
  assign rsn = {rsn_low[3] ? word_upper_q[word_head_q] : head_data[15:3], rsn_low[2:0]};

  always_ff @(posedge clk) begin
    if (load) begin
      cq_data <= {31'd0, head_replay, word_seq_q[word_head_q], rsn};
      out_slot_q <= head_record[SLOT_BITS-1:0];
      out_two_q <= head_record[RECORD_BITS-1];
    end
  end

  assign free_valid = emit;
  assign free_slot = out_slot_q;
  assign free_two = out_two_q;

  // manifest reads still owed by an entry
  function automatic logic owes(input logic [7:0] entry);
    logic hit;
    hit = (req_push && req_entry == entry) || (read_valid_q && read_entry_q == entry);
    for (int k = 0; k < DEPTH; k++) begin
      hit = hit || (queue_valid_q[k] && queue_entry_q[k] == entry);
    end
    return hit;
  endfunction

  assign tail_owes = owes(tail_entry);
  assign sched_owes = owes(sched_entry);

  // no manifest write to an entry that still owes a completion read
  assert property (@(posedge clk) disable iff (rst) mf_wr_req |-> !owes(mf_wr_entry));
  assert property (@(posedge clk) disable iff (rst) second_valid_q |-> mf_rd_valid && mf_rd_user);
  assert property (@(posedge clk) disable iff (rst) mf_rd_valid && mf_rd_user |-> second_valid_q);
  assert property (@(posedge clk) disable iff (rst) !(req_push && queue_valid_q[write_q]));
  assert property (@(posedge clk) disable iff (rst) second_valid_q |-> !word_valid_q[word_tail_q]);
  assert property (@(posedge clk) disable iff (rst) word_valid_q[word_head_q] |-> head_mask != 8'd0);
  assert property (@(posedge clk) disable iff (rst) read_valid_q |-> entry_offset < SPAN);

endmodule
