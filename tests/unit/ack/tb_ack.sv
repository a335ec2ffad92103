module tb_ack;

  parameter int ENTRIES = 256;
  parameter int SEED = 1;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst;
  logic core_quiet;
  logic scan_en;

  logic [6:0]  cfg_timeout;
  logic [15:0] cfg_tick_div;

  // packer side
  logic         open_req;
  logic         open_grant;
  logic [15:0]  open_seq;
  logic [7:0]   open_entry;
  logic         close_valid;
  logic [7:0]   close_entry;
  logic [7:0]   close_bitmap;
  logic         mf_wr_req;
  logic [7:0]   mf_wr_entry;
  logic [127:0] mf_wr_data;
  logic         mf_wr_gnt;

  // fabric and host side
  logic         ack_valid;
  logic [63:0]  ack_data;
  logic         ack_ready;
  logic         cq_valid;
  logic         cq_ready;
  logic [63:0]  cq_data;
  logic         free_valid;
  logic [8:0]   free_slot;
  logic         free_two;

  // store side
  logic         st_rd_req;
  logic [8:0]   st_rd_slot;
  logic         st_rd_valid;
  logic [255:0] st_rd_data;

  logic         rtx_valid;
  logic         rtx_ready;
  logic [511:0] rtx_data;
  logic [6:0]   rtx_len;
  logic         rtx_two;
  logic [8:0]   rtx_slot;
  logic [2:0]   rtx_rsn_offset;
  logic [15:0]  rtx_base_rsn;
  logic         rtx_last;
  logic [15:0]  rtx_seq;
  logic [7:0]   rtx_entry;
  logic         retx_pending;

  // ack-side internals
  logic               ack_apply;
  logic [7:0]         ack_entry;
  logic [7:0]         ack_mask;
  logic               ack_nack;
  logic               ack_done;
  logic [7:0]         ack_cleared;
  logic               ack_marked;
  logic               req_push;
  logic [7:0]         req_entry;
  logic [7:0]         req_mask;
  logic               req_pop;
  logic               sched_hold;
  logic               retire_req;
  logic [7:0]         retire_entry;
  logic               pick_done;
  logic               pick_valid;
  logic [7:0]         pick_bitmap;
  logic [7:0]         pick_old_entry;
  logic [15:0]        pick_seq;
  logic [7:0]         pick_entry;
  logic               pick_reuse;
  logic [ENTRIES-1:0] pending;
  logic               replay_open;
  logic [6:0]         now_tick;
  logic [7:0]         scan_entry;
  logic               scan_live;
  logic [6:0]         scan_tick;
  logic               scan_pending;
  logic               mark_req;
  logic [7:0]         mark_entry;
  logic               tail_owes;
  logic [15:0]        tail_seq;
  logic [7:0]         tail_entry;
  logic [8:0]         live_count;
  logic               tail_advance;
  logic [7:0]         sched_entry;
  logic               sched_owes;
  logic               reuse_drain;
  logic               mf_rx_req;
  logic [7:0]         mf_rx_entry;
  logic               mf_rx_gnt;
  logic               mf_cp_req;
  logic [7:0]         mf_cp_entry;
  logic               mf_cp_gnt;
  logic               mf_rd_valid;
  logic               mf_rd_user;
  logic [127:0]       mf_rd_data;
  logic               cnt_packet;
  logic               cnt_replay;
  logic               cnt_timeout;
  logic               cnt_ack_dropped;

  rtx_ack_unit #(.ENTRIES(ENTRIES)) u_ack (
    .clk, .rst, .core_quiet,
    .ack_valid, .ack_data, .ack_ready,
    .tail_seq, .tail_entry, .live_count, .tail_advance,
    .ack_apply, .ack_entry, .ack_mask, .ack_nack,
    .ack_done, .ack_cleared, .ack_marked,
    .req_push, .req_entry, .req_mask, .req_pop,
    .cnt_ack_dropped
  );

  rtx_ack_table #(.ENTRIES(ENTRIES)) u_table (
    .clk, .rst, .scan_en, .core_quiet,
    .open_req, .open_grant, .open_seq, .open_entry,
    .close_valid, .close_entry, .close_bitmap,
    .ack_apply, .ack_entry, .ack_mask, .ack_nack,
    .ack_done, .ack_cleared, .ack_marked,
    .sched_hold, .retire_req, .retire_entry,
    .pick_done, .pick_valid, .pick_bitmap, .pick_old_entry, .pick_seq, .pick_entry, .pick_reuse,
    .rx_read_granted (mf_rx_gnt),
    .pending, .replay_open,
    .now_tick, .scan_entry, .scan_live, .scan_tick, .scan_pending, .mark_req, .mark_entry,
    .tail_owes, .tail_seq, .tail_entry, .live_count, .tail_advance,
    .cnt_packet, .cnt_replay, .cnt_timeout
  );

  rtx_timeout #(.ENTRIES(ENTRIES)) u_timeout (
    .clk, .rst, .cfg_timeout, .cfg_tick_div,
    .now_tick, .scan_entry, .scan_live, .scan_tick, .scan_pending, .mark_req, .mark_entry
  );

  rtx_retx_sched #(.ENTRIES(ENTRIES)) u_sched (
    .clk, .rst, .scan_en, .core_quiet,
    .pending, .tail_entry, .live_count,
    .sched_hold, .retire_req, .retire_entry,
    .pick_done, .pick_valid, .pick_bitmap, .pick_old_entry, .pick_seq, .pick_entry, .pick_reuse,
    .replay_open, .sched_entry, .reuse_drain, .sched_owes,
    .mf_rx_req, .mf_rx_entry, .mf_rx_gnt, .mf_rd_valid, .mf_rd_user, .mf_rd_data,
    .st_rd_req, .st_rd_slot, .st_rd_valid, .st_rd_data,
    .rtx_valid, .rtx_ready, .rtx_data, .rtx_len, .rtx_two, .rtx_slot, .rtx_rsn_offset,
    .rtx_base_rsn, .rtx_last, .rtx_seq, .rtx_entry, .retx_pending
  );

  rtx_completion #(.ENTRIES(ENTRIES)) u_completion (
    .clk, .rst,
    .req_push, .req_entry, .req_mask, .req_pop,
    .tail_seq, .tail_entry, .tail_owes, .sched_entry, .reuse_drain, .sched_owes,
    .mf_cp_req, .mf_cp_entry, .mf_cp_gnt, .mf_rd_valid, .mf_rd_user, .mf_rd_data,
    .mf_wr_req, .mf_wr_entry,
    .cq_valid, .cq_ready, .cq_data,
    .free_valid, .free_slot, .free_two
  );

  rtx_manifest u_manifest (
    .clk, .rst, .scan_en,
    .mf_wr_req, .mf_wr_entry, .mf_wr_data, .mf_wr_gnt,
    .mf_rx_req, .mf_rx_entry, .mf_rx_gnt,
    .mf_cp_req, .mf_cp_entry, .mf_cp_gnt,
    .mf_rd_valid, .mf_rd_user, .mf_rd_data
  );

  // scoreboard
  int errors = 0;
  int next_rsn = 0;
  int packets_closed = 0;
  int replays_closed = 0;
  int completions = 0;
  int dropped = 0;
  int timeouts = 0;
  int reuse_picks = 0;
  int ack_in_pick = 0;
  int ack_in_handover = 0;
  int read_at_reuse = 0;
  int ready_low_cycles = 0;

  int  rec_slot [int];
  bit  rec_two [int];
  int  rec_len [int];
  int  rec_done [int];
  int  pkt_count [int];
  bit  pkt_replay [int];
  int  pkt_rsn [int];
  bit  pkt_acked [int];
  bit  slot_used [512];
  logic [255:0] store [512];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [255:0] beat_of(input int rsn, input int beat, input int len);
    logic [255:0] data;
    data = {8{32'(rsn * 7 + beat * 3 + 1)}};
    data[7:0] = beat == 0 ? 8'(len) : 8'hA5;
    return data;
  endfunction

  function automatic int free_slots();
    int n;
    n = 0;
    for (int s = 0; s < 512; s++) n += slot_used[s] ? 0 : 1;
    return n;
  endfunction

  function automatic int find_slot(input bit two);
    for (int s = 0; s < 512; s++) begin
      if (!slot_used[s] && (!two || !slot_used[(s + 1) % 512])) begin
        return s;
      end
    end
    return -1;
  endfunction

  // packer stand-in
  int  fresh_queue [$];
  bit  allow_fresh = 1'b1;
  bit  stall_rtx = 1'b0;
  bit  one_beat = 1'b0;
  bit  close_at_open = 1'b0;
  bit  in_replay = 1'b0;
  logic [127:0] replay_word;
  int  replay_count;
  logic [15:0] replay_seq;
  logic [7:0] replay_entry;

  typedef struct {
    logic [7:0]   entry;
    logic [7:0]   bitmap;
    logic [127:0] word;
  } close_t;
  close_t close_queue [$];

  task automatic make_fresh(input int records, input logic [15:0] seq, input logic [7:0] entry);
    close_t c;
    c.entry = entry;
    c.bitmap = 8'((1 << records) - 1);
    c.word = '0;
    c.word[15:0] = 16'(next_rsn);
    pkt_count[int'(seq)] = records;
    pkt_replay[int'(seq)] = 1'b0;
    for (int i = 0; i < records; i++) begin
      bit two;
      int slot;
      int len;
      two = one_beat ? 1'b0 : 1'($urandom_range(0, 1));
      slot = find_slot(two);
      if (slot < 0) begin
        fail("bench store full");
        slot = 0;
      end
      len = two ? $urandom_range(33, 64) : $urandom_range(8, 32);
      slot_used[slot] = 1'b1;
      store[slot] = beat_of(next_rsn, 0, len);
      if (two) begin
        slot_used[(slot + 1) % 512] = 1'b1;
        store[(slot + 1) % 512] = beat_of(next_rsn, 1, len);
      end
      rec_slot[next_rsn] = slot;
      rec_two[next_rsn] = two;
      rec_len[next_rsn] = len;
      rec_done[next_rsn] = 0;
      pkt_rsn[int'(seq) * 8 + i] = next_rsn;
      c.word[16 + 13 * i +: 13] = {two, 3'(i), 9'(slot)};
      next_rsn++;
    end
    close_queue.push_back(c);
  endtask

  initial begin
    open_req = 1'b0;
    close_valid = 1'b0;
    close_entry = '0;
    close_bitmap = '0;
    mf_wr_req = 1'b0;
    mf_wr_entry = '0;
    mf_wr_data = '0;
    rtx_ready = 1'b0;
    forever begin
      @(negedge clk);
      close_valid = 1'b0;
      mf_wr_req = 1'b0;
      if (close_queue.size() > 0 && !rst) begin
        close_t c;
        c = close_queue.pop_front();
        close_valid = 1'b1;
        close_entry = c.entry;
        close_bitmap = c.bitmap;
        mf_wr_req = 1'b1;
        mf_wr_entry = c.entry;
        mf_wr_data = c.word;
      end
      open_req = !rst && allow_fresh && fresh_queue.size() > 0 && !in_replay && !rtx_valid
        && free_slots() >= 2 * fresh_queue[0] + 64;
      rtx_ready = !rst && (!stall_rtx || $urandom_range(0, 3) == 0);
      #4;
      if (open_req && open_grant) begin
        make_fresh(fresh_queue.pop_front(), open_seq, open_entry);
        if (close_at_open && !close_valid) begin
          close_t c;
          c = close_queue.pop_back();
          close_valid = 1'b1;
          close_entry = c.entry;
          close_bitmap = c.bitmap;
          mf_wr_req = 1'b1;
          mf_wr_entry = c.entry;
          mf_wr_data = c.word;
        end
      end
      if (rtx_valid && rtx_ready) begin
        int rsn;
        int slot;
        rsn = int'(rtx_base_rsn) + int'(rtx_rsn_offset);
        if (!in_replay) begin
          in_replay = 1'b1;
          replay_count = 0;
          replay_word = '0;
          replay_word[15:0] = rtx_base_rsn;
          replay_word[120] = 1'b1;
          replay_seq = rtx_seq;
          replay_entry = rtx_entry;
          pkt_count[int'(rtx_seq)] = 0;
          pkt_replay[int'(rtx_seq)] = 1'b1;
        end
        if (!rec_slot.exists(rsn)) begin
          fail($sformatf("replay of unknown record %0d", rsn));
        end else begin
          slot = rec_slot[rsn];
          if (rec_done[rsn] != 0) fail($sformatf("replay of completed record %0d", rsn));
          if (int'(rtx_slot) != slot || rtx_two != rec_two[rsn]) fail($sformatf("replay record %0d slot", rsn));
          if (int'(rtx_len) != rec_len[rsn]) fail($sformatf("replay record %0d length", rsn));
          if (rtx_data[255:0] != store[slot]) fail($sformatf("replay record %0d beat 1 data", rsn));
          if (rtx_two && rtx_data[511:256] != store[(slot + 1) % 512]) fail($sformatf("replay record %0d beat 2 data", rsn));
          if (rtx_seq != replay_seq || rtx_entry != replay_entry) fail("replay seq or entry changed");
        end
        replay_word[16 + 13 * replay_count +: 13] = {rtx_two, rtx_rsn_offset, rtx_slot};
        pkt_rsn[int'(rtx_seq) * 8 + replay_count] = rsn;
        replay_count++;
        pkt_count[int'(rtx_seq)] = replay_count;
        if (rtx_last) begin
          close_t c;
          c.entry = replay_entry;
          c.bitmap = 8'((1 << replay_count) - 1);
          c.word = replay_word;
          close_queue.push_back(c);
          in_replay = 1'b0;
        end
      end
    end
  end

  // store stand-in, read data two cycles after the request
  logic       read_pipe_valid [2];
  logic [8:0] read_pipe_slot [2];

  initial begin
    st_rd_valid = 1'b0;
    st_rd_data = '0;
    read_pipe_valid[0] = 1'b0;
    read_pipe_valid[1] = 1'b0;
    forever begin
      @(negedge clk);
      st_rd_valid = read_pipe_valid[1];
      st_rd_data = read_pipe_valid[1] ? store[read_pipe_slot[1]] : 'x;
      read_pipe_valid[1] = read_pipe_valid[0];
      read_pipe_slot[1] = read_pipe_slot[0];
      read_pipe_valid[0] = st_rd_req && !rst;
      read_pipe_slot[0] = st_rd_slot;
      if (st_rd_req && !rst && !slot_used[st_rd_slot]) begin
        fail($sformatf("store read of free slot %0d", st_rd_slot));
      end
    end
  end

  // completion sink
  int cq_mode = 0;

  initial begin
    cq_ready = 1'b0;
    forever begin
      @(negedge clk);
      case (cq_mode)
        0: cq_ready = 1'b1;
        1: cq_ready = $urandom_range(0, 2) != 0;
        default: cq_ready = 1'b0;
      endcase
      #4;
      if (!rst && !ack_ready && !core_quiet) begin
        ready_low_cycles++;
      end
      if (cq_valid && cq_ready && !rst) begin
        int rsn;
        int seq;
        bit found;
        rsn = int'(cq_data[15:0]);
        seq = int'(cq_data[31:16]);
        completions++;
        if (cq_data[63:33] != '0) fail("completion upper bits");
        if (!rec_done.exists(rsn)) begin
          fail($sformatf("completion of unknown record %0d", rsn));
        end else begin
          if (rec_done[rsn] != 0) fail($sformatf("record %0d completed twice", rsn));
          rec_done[rsn]++;
          if (!free_valid || int'(free_slot) != rec_slot[rsn] || free_two != rec_two[rsn]) begin
            fail($sformatf("record %0d slot free mismatch", rsn));
          end
          slot_used[rec_slot[rsn]] = 1'b0;
          if (rec_two[rsn]) slot_used[(rec_slot[rsn] + 1) % 512] = 1'b0;
          found = 1'b0;
          if (pkt_count.exists(seq)) begin
            for (int i = 0; i < pkt_count[seq]; i++) begin
              if (pkt_rsn[seq * 8 + i] == rsn) begin
                found = 1'b1;
                if (!pkt_acked.exists(seq * 8 + i)) fail($sformatf("record %0d completed without an ack", rsn));
              end
            end
            if (pkt_replay[seq] != cq_data[32]) fail($sformatf("record %0d replay flag", rsn));
          end
          if (!found) fail($sformatf("record %0d completed under seq %0d which does not hold it", rsn, seq));
        end
      end else if (free_valid) begin
        fail("slot free without completion");
      end
    end
  end

  // fabric stand-in for acks
  logic [24:0] ack_queue [$];

  initial begin
    ack_valid = 1'b0;
    ack_data = '0;
    forever begin
      @(negedge clk);
      ack_valid = !rst && ack_queue.size() > 0;
      ack_data = ack_queue.size() > 0 ? {39'h5A5A5A5A5A, ack_queue[0]} : '0;
      #4;
      if (ack_valid && ack_ready) begin
        void'(ack_queue.pop_front());
      end
    end
  end

  // counters and coverage
  always @(posedge clk) begin
    if (!rst) begin
      if (cnt_packet) packets_closed++;
      if (cnt_replay) replays_closed++;
      if (cnt_ack_dropped) dropped++;
      if (cnt_timeout) timeouts++;
      if (pick_valid && pick_reuse && u_sched.state_q == 4'd3) reuse_picks++;
      if (u_table.retire_valid_q && u_ack.s_valid_q && u_ack.s_in_q
          && u_ack.s_entry_q == u_table.retire_entry_q) ack_in_pick++;
      if (u_sched.state_q >= 4'd3 && u_sched.state_q <= 4'd7
          && u_ack.s_valid_q && u_ack.s_in_q && u_ack.s_entry_q == u_sched.old_entry_q) ack_in_handover++;
      if (u_sched.state_q == 4'd3 && pick_valid && pick_reuse && mf_cp_gnt
          && u_completion.read_entry_q == pick_old_entry) read_at_reuse++;
    end
  end

  // test helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_ack(input int seq, input int mask, input bit nack);
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) pkt_acked[(seq % 65536) * 8 + i] = 1'b1;
    end
    ack_queue.push_back({nack, 8'(mask), 16'(seq)});
  endtask

  task automatic wait_fresh();
    int guard;
    guard = 0;
    while ((fresh_queue.size() > 0 || close_queue.size() > 0) && guard < 20000) begin
      cycles(1);
      guard++;
    end
    cycles(4);
  endtask

  task automatic wait_acks();
    while (ack_queue.size() > 0) cycles(1);
    cycles(12);
  endtask

  function automatic bit all_done();
    foreach (rec_done[r]) begin
      if (rec_done[r] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic ack_everything(input string name);
    int rounds;
    rounds = 0;
    while (!all_done() && rounds < 40) begin
      foreach (pkt_count[s]) begin
        bit open;
        open = 1'b0;
        for (int i = 0; i < pkt_count[s]; i++) begin
          if (rec_done[pkt_rsn[s * 8 + i]] == 0) open = 1'b1;
        end
        if (open) send_ack(s, (1 << pkt_count[s]) - 1, 1'b0);
      end
      wait_acks();
      cycles(200);
      rounds++;
    end
    cycles(50);
    if (!all_done()) fail($sformatf("%s: records left without completion", name));
    if (live_count != 0) fail($sformatf("%s: %0d entries still live", name, live_count));
    if (|pending) fail($sformatf("%s: replay still pending", name));
    for (int s = 0; s < 512; s++) begin
      if (slot_used[s]) begin
        fail($sformatf("%s: slot %0d never freed", name, s));
        break;
      end
    end
    $display("%s: done, records %0d, packets %0d, replays %0d, completions %0d, dropped %0d, timeouts %0d",
      name, next_rsn, packets_closed, replays_closed, completions, dropped, timeouts);
  endtask

  task automatic clear_books();
    rec_slot.delete();
    rec_two.delete();
    rec_len.delete();
    rec_done.delete();
    pkt_count.delete();
    pkt_replay.delete();
    pkt_rsn.delete();
    pkt_acked.delete();
    for (int s = 0; s < 512; s++) slot_used[s] = 1'b0;
    fresh_queue.delete();
    close_queue.delete();
    ack_queue.delete();
    in_replay = 1'b0;
    next_rsn = 0;
  endtask

  task automatic core_reset(input int quiet_cycles, input int stale_acks);
    int taken;
    rst = 1'b1;
    core_quiet = 1'b1;
    cycles(32);
    clear_books();
    rst = 1'b0;
    taken = completions;
    for (int i = 0; i < stale_acks; i++) send_ack(i % 40, 255, i % 3 == 0);
    for (int i = 0; i < quiet_cycles; i++) begin
      @(negedge clk);
      #4;
      if (!ack_ready && i > 2) fail("ack_ready low during quiet time");
    end
    if (ack_queue.size() != 0) fail("stale acks not all taken during quiet time");
    if (completions != taken) fail("completion during quiet time");
    if (live_count != 0) fail("window not empty after quiet time");
    core_quiet = 1'b0;
  endtask

  int first_seq;

  initial begin
    if (!$value$plusargs("seed=%d", first_seq)) first_seq = SEED;
    void'($urandom(first_seq));
    scan_en = 1'b0;
    cfg_timeout = 7'd0;
    cfg_tick_div = 16'd4;
    rst = 1'b1;
    core_quiet = 1'b1;
    cycles(40);
    core_reset(64, 0);

    // in-order acks with fresh traffic
    for (int p = 0; p < 60; p++) fresh_queue.push_back($urandom_range(1, 8));
    wait_fresh();
    for (int s = 0; s < 60; s++) send_ack(s, 255, 1'b0);
    ack_everything("in_order");

    // tail release in the cycle of the next packet's close write
    for (int d = 0; d < 16; d++) begin
      int s;
      s = int'(u_table.head_seq_q);
      fresh_queue.push_back(1);
      wait_fresh();
      send_ack(s, 1, 1'b0);
      cycles(d);
      fresh_queue.push_back(1);
      wait_fresh();
      cycles(30);
      send_ack(s + 1, 1, 1'b0);
      wait_acks();
      cycles(30);
    end
    ack_everything("release_at_close");

    // a chain of released entries reaches a packet in the cycle of its close write
    for (int d = 0; d < 16; d++) begin
      int s;
      s = int'(u_table.head_seq_q);
      for (int p = 0; p < 6; p++) fresh_queue.push_back(1);
      wait_fresh();
      for (int p = 1; p < 6; p++) send_ack(s + p, 1, 1'b0);
      wait_acks();
      cycles(20);
      send_ack(s, 1, 1'b0);
      cycles(d);
      fresh_queue.push_back(1);
      wait_fresh();
      cycles(30);
      send_ack(s + 6, 1, 1'b0);
      wait_acks();
      cycles(30);
    end
    ack_everything("chain_at_close");

    // partial acks, nacks and random host stalls
    cq_mode = 1;
    first_seq = int'(u_table.head_seq_q);
    for (int p = 0; p < 80; p++) fresh_queue.push_back($urandom_range(1, 8));
    for (int k = 0; k < 400; k++) begin
      int s;
      cycles(1);
      s = first_seq + $urandom_range(0, 79);
      if (pkt_count.exists(s) && $urandom_range(0, 2) == 0) begin
        send_ack(s, $urandom_range(0, 255), $urandom_range(0, 3) == 0);
      end
    end
    wait_fresh();
    stall_rtx = 1'b1;
    cycles(300);
    stall_rtx = 1'b0;
    ack_everything("partial_nack");
    cq_mode = 0;

    // timeout marks unacknowledged packets
    cfg_timeout = 7'd3;
    for (int p = 0; p < 6; p++) fresh_queue.push_back($urandom_range(1, 8));
    wait_fresh();
    cycles(400);
    cfg_timeout = 7'd0;
    cycles(100);
    if (timeouts == 0) fail("timeout never marked an entry");
    ack_everything("timeout");

    // (c) ack in the cycle of the pick and during the hand-over
    for (int d = 0; d < 14; d++) begin
      int s;
      s = int'(u_table.head_seq_q);
      fresh_queue.push_back(8);
      wait_fresh();
      send_ack(s, 1, 1'b1);
      cycles(d);
      for (int b = 1; b < 8; b++) send_ack(s, 1 << b, 1'b0);
      wait_acks();
      cycles(60);
    end
    ack_everything("ack_at_pick");
    if (ack_in_pick == 0) fail("no ack met the pick in the table cycle");
    if (ack_in_handover == 0) fail("no ack arrived during a hand-over");

    // (e) host holds cpl_ready low under back-to-back acks
    cq_mode = 2;
    first_seq = int'(u_table.head_seq_q);
    for (int p = 0; p < 30; p++) fresh_queue.push_back(4);
    wait_fresh();
    ready_low_cycles = 0;
    for (int s = 0; s < 30; s++) begin
      for (int b = 0; b < 4; b++) send_ack(first_seq + s, 1 << b, 1'b0);
    end
    cycles(400);
    if (ready_low_cycles == 0) fail("ack_ready never fell with the host stalled");
    cq_mode = 0;
    ack_everything("cpl_stall");

    // (a) full window, burst loss of the tail and the next packet
    one_beat = 1'b1;
    first_seq = int'(u_table.head_seq_q);
    for (int p = 0; p < ENTRIES + 6; p++) fresh_queue.push_back(1);
    cycles(ENTRIES + 40);
    if (live_count != 9'(ENTRIES)) fail("window did not fill");
    send_ack(first_seq, 0, 1'b1);
    send_ack(first_seq + 1, 0, 1'b1);
    cycles(300);
    if (reuse_picks < 2) fail("tail picks in a full window did not reuse the tail entry");
    if (live_count != 9'(ENTRIES)) fail("window not full after tail replays");
    ack_everything("full_tail_loss");

    // (d) full window, tail and a later entry lost
    first_seq = int'(u_table.head_seq_q);
    for (int p = 0; p < ENTRIES; p++) fresh_queue.push_back(1);
    wait_fresh();
    if (live_count != 9'(ENTRIES)) fail("window did not fill");
    send_ack(first_seq + 5, 0, 1'b1);
    cycles(100);
    if (!pending[(int'(u_table.tail_entry_q) + 5) % ENTRIES]) fail("non-tail entry picked in a full window");
    send_ack(first_seq, 0, 1'b1);
    cycles(100);
    for (int s = 1; s < 5; s++) send_ack(first_seq + s, 1, 1'b0);
    cycles(200);
    if (|pending) fail("later entry not replayed after entries freed");
    ack_everything("full_later_loss");
    one_beat = 1'b0;

    // full window, the tail owes completion reads when it is picked
    one_beat = 1'b1;
    cq_mode = 2;
    first_seq = int'(u_table.head_seq_q);
    fresh_queue.push_back(2);
    for (int p = 1; p < ENTRIES; p++) fresh_queue.push_back(1);
    wait_fresh();
    if (live_count != 9'(ENTRIES)) fail("window did not fill");
    for (int s = 1; s < 12; s++) send_ack(first_seq + s, 1, 1'b0);
    send_ack(first_seq, 1, 1'b0);
    send_ack(first_seq, 0, 1'b1);
    cycles(200);
    if (u_sched.state_q != 4'd4) fail("tail replay did not wait for the completion reads it owes");
    cq_mode = 0;
    cycles(100);
    ack_everything("full_tail_owes");

    // full window, a repeated ack for the tail while its entry is reused
    close_at_open = 1'b1;
    first_seq = int'(u_table.head_seq_q);
    for (int p = 0; p < ENTRIES + 24; p++) fresh_queue.push_back(1);
    cycles(ENTRIES + 20);
    for (int d = 0; d < 16; d++) begin
      int s;
      s = int'(u_table.tail_seq_q);
      send_ack(s, 1, 1'b0);
      repeat (d) begin
        @(negedge clk);
        if (ack_queue.size() == 0) cycles(1);
      end
      ack_queue.push_back({1'b0, 8'd1, 16'(s)});
      wait_acks();
      cycles(30);
    end
    close_at_open = 1'b0;
    ack_everything("repeated_tail_ack");

    // full window, a completion read of the tail granted in the cycle of its reuse pick
    for (int p = 0; p < 12; p++) fresh_queue.push_back(2);
    for (int p = 12; p < ENTRIES; p++) fresh_queue.push_back(1);
    wait_fresh();
    if (live_count != 9'(ENTRIES)) fail("window did not fill");
    for (int d = 0; d < 12; d++) begin
      int s;
      s = int'(u_table.tail_seq_q);
      send_ack(s, 0, 1'b1);
      while (ack_queue.size() > 0) cycles(1);
      cycles(d);
      send_ack(s, 1, 1'b0);
      wait_acks();
      cycles(60);
    end
    ack_everything("read_at_reuse_pick");
    if (read_at_reuse == 0) fail("no completion read of the tail met its reuse pick");
    one_beat = 1'b0;

    // (b) core reset in mid-traffic, old acks during the quiet time
    for (int p = 0; p < 20; p++) fresh_queue.push_back($urandom_range(1, 8));
    wait_fresh();
    for (int s = 0; s < 10; s++) send_ack(int'(u_table.tail_seq_q) + s, 15, s == 3);
    cycles(3);
    core_reset(200, 60);
    if (u_table.head_seq_q != 0) fail("sequence numbers do not restart after reset");
    for (int p = 0; p < 20; p++) fresh_queue.push_back($urandom_range(1, 8));
    wait_fresh();
    ack_everything("after_reset");

    $display("coverage: reuse picks %0d, ack at pick %0d, ack in hand-over %0d, read at reuse pick %0d",
      reuse_picks, ack_in_pick, ack_in_handover, read_at_reuse);
    if (errors == 0) begin
      $display("PASS tb_ack ENTRIES=%0d", ENTRIES);
    end else begin
      $display("FAIL tb_ack ENTRIES=%0d errors=%0d", ENTRIES, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_ack time-out");
    $finish;
  end

endmodule
