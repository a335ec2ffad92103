`timescale 1ns / 1ps

module tb_fwd;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic core_quiet = 1'b1;

  always #0.5 clk = ~clk;

  // ingress side
  logic         fresh_rd;
  logic         fresh_ready;
  logic         alloc_ok;
  logic         alloc_ok_single;
  logic         alloc_ok_pair;
  logic [8:0]   alloc_slot;
  logic         beat_valid = 1'b0;
  logic         beat_first = 1'b0;
  logic [255:0] beat_data = '0;
  logic         beat_two = 1'b0;
  logic [6:0]   beat_len = '0;
  logic [15:0]  beat_rsn = '0;
  logic [8:0]   beat_slot = '0;
  logic [255:0] rf_rdata = '0;

  // scheduler side
  logic         rtx_valid = 1'b0;
  logic         rtx_ready;
  logic [511:0] rtx_data = '0;
  logic [6:0]   rtx_len = '0;
  logic         rtx_two = 1'b0;
  logic [8:0]   rtx_slot = '0;
  logic [2:0]   rtx_rsn_offset = '0;
  logic [15:0]  rtx_base_rsn = '0;
  logic         rtx_last = 1'b0;
  logic [15:0]  rtx_seq = '0;
  logic [7:0]   rtx_entry = '0;
  logic         retx_pending = 1'b0;
  logic         st_rd_req = 1'b0;
  logic [8:0]   st_rd_slot = '0;
  logic         st_rd_valid;
  logic [255:0] st_rd_data;
  logic         free_valid = 1'b0;
  logic [8:0]   free_slot = '0;
  logic         free_two = 1'b0;

  // window side
  logic         open_req;
  logic         open_grant;
  logic [15:0]  open_seq = '0;
  logic [7:0]   open_entry = '0;
  logic         close_valid;
  logic [7:0]   close_entry;
  logic [7:0]   close_bitmap;
  logic         mf_wr_req;
  logic [7:0]   mf_wr_entry;
  logic [127:0] mf_wr_data;
  logic [3:0]   cfg_idle_close = 4'd4;

  // flit path
  logic         egress_advance;
  logic         pk_flit_valid;
  logic         pk_flit_last;
  logic [255:0] pk_flit_data;
  logic [2:0]   pk_flit_starts;
  logic         crc_valid;
  logic         crc_last;
  logic [255:0] crc_data;
  logic [2:0]   crc_starts;
  logic         flit_valid;
  logic         flit_last;
  logic [255:0] flit_data;
  logic         flit_credit = 1'b0;

  assign open_grant = open_req;

  rtx_store u_store (
    .clk, .rst, .scan_en,
    .alloc_take (fresh_rd), .alloc_two (next_two), .alloc_slot, .alloc_ok, .alloc_ok_single, .alloc_ok_pair,
    .beat_valid, .beat_slot, .beat_data,
    .st_rd_req, .st_rd_slot, .st_rd_valid, .st_rd_data,
    .free_valid, .free_slot, .free_two
  );

  rtx_packer u_packer (
    .clk, .rst, .scan_en,
    .fresh_rd, .fresh_ready, .beat_valid, .beat_first, .beat_data, .beat_two, .beat_len, .beat_rsn,
    .beat_slot, .rf_rdata,
    .rtx_valid, .rtx_ready, .rtx_data, .rtx_len, .rtx_two, .rtx_slot, .rtx_rsn_offset, .rtx_base_rsn,
    .rtx_last, .rtx_seq, .rtx_entry,
    .open_req, .open_grant, .open_seq, .open_entry,
    .close_valid, .close_entry, .close_bitmap,
    .mf_wr_req, .mf_wr_entry, .mf_wr_data, .mf_wr_gnt (1'b1),
    .cfg_idle_close,
    .egress_advance, .pk_flit_valid, .pk_flit_last, .pk_flit_data, .pk_flit_starts
  );

  rtx_crc u_crc (
    .clk, .rst, .scan_en, .advance (egress_advance),
    .in_valid (pk_flit_valid), .in_last (pk_flit_last), .in_data (pk_flit_data), .in_starts (pk_flit_starts),
    .out_valid (crc_valid), .out_last (crc_last), .out_data (crc_data), .out_starts (crc_starts)
  );

  rtx_egress u_egress (
    .clk, .rst, .scan_en, .core_quiet,
    .in_valid (crc_valid), .in_last (crc_last), .in_data (crc_data), .in_starts (crc_starts),
    .egress_advance, .flit_valid, .flit_last, .flit_data, .flit_credit,
    .fresh_rd, .retx_pending
  );

  // reference crc, one bit at a time
  function automatic logic [31:0] crc32_bytes(input logic [7:0] bytes [$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  `include "bench_errors.svh"

  // records
  typedef struct {
    int           len;
    logic [511:0] data;
    int           slot;
    int           rsn;
    int           read_cycle;
  } record_t;

  record_t source [$];
  record_t sent [$];
  record_t by_rsn [int];
  int      rsn_count = 0;

  function automatic record_t make_record(input int len);
    record_t r;
    r.len = len;
    for (int i = 0; i < 16; i++) r.data[32 * i +: 32] = $urandom;
    r.data[7:0] = 8'(len);
    for (int g = (len + 3) / 4; g < 16; g++) r.data[32 * g +: 32] = '0;
    r.slot = -1;
    r.rsn = -1;
    r.read_cycle = -1;
    return r;
  endfunction

  // ingress timing: fresh_rd in cycle c, regfile data in c + 1, beat register in c + 2
  int      pattern_period = 5;
  int      pattern_skip = 1;
  int      beats_arrived = 0;
  int      beats_taken = 0;
  logic    second_q = 1'b0;
  logic    next_two;
  logic    available;
  logic    stage_valid = 1'b0;
  logic    stage_first = 1'b0;
  logic [255:0] stage_data;
  logic [255:0] high_beat;
  record_t stage_record;
  record_t second_record;
  logic    slot_used [512];
  logic    hold_reads = 1'b0;
  int      read_at [2] = '{-1, -1};

  assign next_two = source.size() != 0 && source[0].len > 32;
  assign available = source.size() != 0 && beats_arrived >= beats_taken + (next_two ? 2 : 1);
  assign fresh_rd = !rst && !core_quiet && (!hold_reads || cycle == read_at[0] || cycle == read_at[1]) && available && !second_q && fresh_ready && alloc_ok;

  always @(posedge clk) begin
    if (!rst && !core_quiet && (cycle % pattern_period) >= pattern_skip) beats_arrived <= beats_arrived + 1;
    if (source.size() == 0) beats_arrived <= beats_taken;
  end

  always @(posedge clk) begin
    record_t r;
    second_q <= 1'b0;
    stage_valid <= 1'b0;
    if (fresh_rd) begin
      r = source.pop_front();
      r.slot = alloc_slot;
      r.rsn = rsn_count;
      r.read_cycle = cycle;
      rsn_count++;
      if (slot_used[r.slot]) fail($sformatf("slot %0d allocated twice", r.slot));
      slot_used[r.slot] = 1'b1;
      if (r.len > 32) begin
        if (slot_used[r.slot + 1]) fail($sformatf("slot %0d allocated twice", r.slot + 1));
        slot_used[r.slot + 1] = 1'b1;
      end
      beats_taken <= beats_taken + (r.len > 32 ? 2 : 1);
      sent.push_back(r);
      by_rsn[r.rsn] = r;
      stage_valid <= 1'b1;
      stage_first <= 1'b1;
      stage_data <= r.data[255:0];
      stage_record <= r;
      second_q <= r.len > 32;
      second_record <= r;
    end else if (second_q) begin
      stage_valid <= 1'b1;
      stage_first <= 1'b0;
      stage_data <= second_record.data[511:256];
      stage_record <= second_record;
    end
    beat_valid <= stage_valid;
    beat_first <= stage_valid && stage_first;
    if (stage_valid) begin
      beat_data <= stage_data;
      beat_two <= stage_record.len > 32;
      beat_len <= 7'(stage_record.len);
      beat_rsn <= 16'(stage_record.rsn);
      beat_slot <= stage_first ? 9'(stage_record.slot) : 9'(stage_record.slot + 1);
    end
  end

  assign rf_rdata = stage_data;

  // window model
  always @(posedge clk) begin
    if (open_grant) begin
      open_seq <= open_seq + 16'd1;
      open_entry <= open_entry + 8'd1;
    end
  end

  // credits come back 6 cycles after each flit unless held
  logic [15:0] credit_pipe = '0;
  int          credit_hold = 0;
  int          credits_owed = 0;
  always @(posedge clk) begin
    credit_pipe <= {credit_pipe[14:0], flit_valid};
    if (credit_pipe[5]) credits_owed = credits_owed + 1;
    flit_credit <= 1'b0;
    if (credit_hold == 0 && credits_owed > 0) begin
      flit_credit <= 1'b1;
      credits_owed = credits_owed - 1;
    end
    if (credit_hold > 0) credit_hold <= credit_hold - 1;
  end

  // expected closes and manifest words
  typedef struct {
    int           entry;
    logic [7:0]   bitmap;
    logic [127:0] word;
  } close_t;
  close_t closes [$];
  always @(posedge clk) begin
    if (!rst && close_valid) begin
      close_t c;
      if (!mf_wr_req || mf_wr_entry != close_entry) fail("manifest write does not follow close");
      c.entry = close_entry;
      c.bitmap = close_bitmap;
      c.word = mf_wr_data;
      closes.push_back(c);
    end
  end

  // replay expectations
  record_t replay_expect [$];
  int      replay_seq_expect [$];
  int      replay_entry_expect [$];

  // port checker
  logic [255:0] packet_flits [$];
  int           packets = 0;
  int           replay_packets = 0;
  int           records_seen = 0;
  int           fresh_index = 0;
  int           flits_seen = 0;
  int           last_flit_of_rsn [int];
  int           flit_of_rsn [int];
  int           free_queue [$];
  logic         free_enable = 1'b1;

  task automatic check_packet();
    logic [7:0]  bytes [$];
    logic [31:0] header;
    int          flits;
    int          granule;
    int          flit;
    int          count;
    int          replay;
    int          limit;
    logic [31:0] crc;
    logic [7:0]  bitmap;
    close_t      c;
    flits = packet_flits.size();
    foreach (packet_flits[f]) begin
      for (int b = 0; b < 32; b++) begin
        if (f == flits - 1 && b >= 28) bytes.push_back(8'd0);
        else bytes.push_back(packet_flits[f][8 * b +: 8]);
      end
    end
    crc = crc32_bytes(bytes);
    if (packet_flits[flits - 1][255:224] != crc) fail($sformatf("crc %h expected %h", packet_flits[flits - 1][255:224], crc));
    header = packet_flits[0][31:0];
    replay = header[24];
    if (header[31:25] != 0 || packet_flits[0][63:32] != 0) fail("header reserved bits");
    flit = 0;
    granule = 2;
    count = 0;
    while (flit < flits) begin
      limit = (flit == flits - 1) ? 7 : 8;
      if (granule >= limit || packet_flits[flit][32 * granule +: 8] == 0) begin
        for (int g = granule; g < limit; g++) begin
          if (packet_flits[flit][32 * g +: 32] != 0) fail($sformatf("padding granule %0d of flit %0d not zero", g, flit));
        end
        flit++;
        granule = 0;
      end else begin
        int len;
        int n;
        record_t expect_record;
        logic [511:0] got;
        len = packet_flits[flit][32 * granule +: 8];
        n = (len + 3) / 4;
        got = '0;
        for (int i = 0; i < n; i++) begin
          got[32 * i +: 32] = packet_flits[flit][32 * granule +: 32];
          granule++;
          if (granule == 8) begin
            flit++;
            granule = 0;
          end
        end
        if (replay) begin
          if (replay_expect.size() == 0) begin
            fail("unexpected replay record");
            return;
          end
          expect_record = replay_expect.pop_front();
        end else begin
          if (fresh_index >= sent.size()) begin
            fail("unexpected fresh record");
            return;
          end
          expect_record = sent[fresh_index];
          fresh_index++;
          flit_of_rsn[expect_record.rsn] = flits_seen + flit - ((granule == 0 && n > 0) ? 1 : 0);
          if (free_enable) begin
            free_queue.push_back(expect_record.slot);
            free_queue.push_back(expect_record.len > 32 ? 1 : 0);
          end
        end
        if (got != expect_record.data) fail($sformatf("record rsn %0d data mismatch (len %0d)", expect_record.rsn, len));
        count++;
      end
    end
    if (count < 1 || count > 8) fail($sformatf("packet with %0d records", count));
    if (replay) begin
      replay_packets++;
      if (header[15:0] != 16'(replay_seq_expect.pop_front())) fail("replay sequence number");
      if (header[23:16] != 8'(replay_entry_expect.pop_front())) fail("replay entry");
    end
    if (closes.size() == 0) fail("packet without close");
    else begin
      c = closes.pop_front();
      bitmap = 8'((1 << count) - 1);
      if (c.entry != header[23:16]) fail("close entry");
      if (c.bitmap != bitmap) fail($sformatf("close bitmap %b for %0d records", c.bitmap, count));
      if (c.word[120] != replay) fail("manifest replay bit");
    end
    records_seen += count;
    packets++;
  endtask

  always @(posedge clk) begin
    if (!rst && flit_valid) begin
      packet_flits.push_back(flit_data);
      if (flit_last) begin
        check_packet();
        flits_seen += packet_flits.size();
        packet_flits.delete();
      end
    end
  end

  // slot frees after the packet is seen
  always @(posedge clk) begin
    free_valid <= 1'b0;
    if (free_queue.size() >= 2) begin
      int s;
      int two;
      s = free_queue.pop_front();
      two = free_queue.pop_front();
      free_valid <= 1'b1;
      free_slot <= 9'(s);
      free_two <= two != 0;
      if (!slot_used[s] && !(s inside {freed})) fail($sformatf("bench frees slot %0d twice", s));
      slot_used[s] = 1'b0;
      if (two != 0) slot_used[s + 1] = 1'b0;
    end
  end

  // scheduler model: read a record back from the store and hand it over
  // Signals driven from this task change at the falling edge, so the design samples them
  // cleanly at the next rising edge.
  task automatic replay_record(input record_t r, input logic last, input int seq, input int entry, input int offset);
    logic [511:0] data;
    int           wait_cycles;
    @(negedge clk);
    st_rd_req = 1'b1;
    st_rd_slot = 9'(r.slot);
    @(negedge clk);
    if (r.len > 32) st_rd_slot = 9'(r.slot + 1);
    else st_rd_req = 1'b0;
    @(negedge clk);
    st_rd_req = 1'b0;
    if (!st_rd_valid) fail("store read latency");
    data[255:0] = st_rd_data;
    if (r.len > 32) begin
      @(negedge clk);
      if (!st_rd_valid) fail("store read latency");
      data[511:256] = st_rd_data;
    end else begin
      data[511:256] = {8{$urandom}};
    end
    if (data[255:0] != r.data[255:0] || (r.len > 32 && data != r.data)) fail($sformatf("store data of rsn %0d", r.rsn));
    rtx_valid = 1'b1;
    rtx_data = data;
    rtx_len = 7'(r.len);
    rtx_two = r.len > 32;
    rtx_slot = 9'(r.slot);
    rtx_rsn_offset = 3'(offset);
    rtx_base_rsn = 16'(r.rsn - offset);
    rtx_last = last;
    rtx_seq = 16'(seq);
    rtx_entry = 8'(entry);
    wait_cycles = 0;
    while (!rtx_ready) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    rtx_valid = 1'b0;
    // the register empties within 4 cycles although fresh records are waiting
    if (wait_cycles > 4) fail($sformatf("retransmit record waited %0d cycles", wait_cycles));
    replay_expect.push_back(r);
  endtask

  // utilities
  task automatic wait_idle(input int extra);
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 40) begin
      @(posedge clk);
      if (source.size() == 0 && !flit_valid && !pk_flit_valid && !crc_valid) quiet_cycles++;
      else quiet_cycles = 0;
    end
    repeat (extra) @(posedge clk);
  endtask

  function automatic int count_used();
    int n;
    n = 0;
    for (int s = 0; s < 512; s++) if (slot_used[s]) n++;
    return n;
  endfunction

  int lengths [5] = '{8, 12, 32, 36, 64};
  int start_cycle;
  int start_flits;
  int start_records;
  int filled;
  int freed [$];

  initial begin
    bit stall_test;
    stall_test = $test$plusargs("stall_test");
    foreach (slot_used[s]) slot_used[s] = 1'b0;
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    repeat (30) @(posedge clk);
    core_quiet <= 1'b0;
    repeat (10) @(posedge clk);

    if (stall_test) begin
      // credits withheld after the reads, so the latency assertion must fire
      for (int i = 0; i < 60; i++) source.push_back(make_record(32));
      repeat (20) @(posedge clk);
      credit_hold = 100;
      repeat (300) @(posedge clk);
      $display("stall test: latency assertion did not fire");
      $fatal(1, "stall test passed unexpectedly");
    end

    // every record length
    $display("phase 1: lengths 8, 12, 32, 36, 64");
    for (int i = 0; i < 300; i++) source.push_back(make_record(lengths[$urandom_range(0, 4)]));
    wait_idle(0);
    if (fresh_index != sent.size()) fail($sformatf("%0d of %0d records seen", fresh_index, sent.size()));

    // 32-byte records at full rate
    $display("phase 2: 32-byte records, 4 per 5 cycles");
    pattern_period = 5;
    pattern_skip = 1;
    for (int i = 0; i < 800; i++) source.push_back(make_record(32));
    repeat (100) @(posedge clk);
    start_cycle = cycle;
    start_flits = flits_seen;
    start_records = records_seen;
    repeat (500) @(posedge clk);
    $display("  %0d records and %0d flits in %0d cycles", records_seen - start_records, flits_seen - start_flits,
             cycle - start_cycle);
    if (records_seen - start_records < 396) fail("32-byte records below 4 per 5 cycles");
    if (flits_seen - start_flits > 455) fail("more than 9 flits per 10 cycles");
    if (beats_arrived - beats_taken > 8) fail($sformatf("ingress backlog of %0d beats", beats_arrived - beats_taken));
    wait_idle(0);

    // 8-byte records at one per host cycle
    $display("phase 3: 8-byte records, 4 per 5 cycles");
    for (int i = 0; i < 800; i++) source.push_back(make_record(8));
    repeat (100) @(posedge clk);
    start_records = records_seen;
    repeat (500) @(posedge clk);
    $display("  %0d records in 500 cycles", records_seen - start_records);
    if (records_seen - start_records < 396) fail("8-byte records below 4 per 5 cycles");
    if (beats_arrived - beats_taken > 8) fail($sformatf("ingress backlog of %0d beats", beats_arrived - beats_taken));
    wait_idle(0);

    // one-cycle wait: reads 2 cycles apart share a flit, 3 apart do not
    $display("phase 4: one-cycle wait");
    pattern_period = 1;
    pattern_skip = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      int a;
      hold_reads <= 1'b1;
      @(posedge clk);
      a = rsn_count;
      source.push_back(make_record(8));
      source.push_back(make_record(8));
      read_at[0] = cycle + 6;
      read_at[1] = cycle + 6 + gap;
      wait_idle(0);
      hold_reads <= 1'b0;
      if (rsn_count != a + 2 || sent[a + 1].read_cycle - sent[a].read_cycle != gap) fail("read spacing");
      if ((flit_of_rsn[a] == flit_of_rsn[a + 1]) != (gap <= 2)) fail($sformatf("records %0d cycles apart: flits %0d and %0d",
          gap, flit_of_rsn[a], flit_of_rsn[a + 1]));
    end

    // retransmit priority
    $display("phase 5: retransmit priority");
    free_enable = 1'b0;
    pattern_period = 5;
    pattern_skip = 1;
    for (int i = 0; i < 40; i++) source.push_back(make_record(lengths[$urandom_range(0, 4)]));
    repeat (30) @(posedge clk);
    begin
      int first;
      int seq;
      first = rsn_count - 12;
      seq = 40000;
      retx_pending <= 1'b1;
      replay_seq_expect.push_back(seq);
      replay_entry_expect.push_back(200);
      for (int i = 0; i < 3; i++) replay_record(by_rsn[first + 2 * i], i == 2, seq, 200, 2 * i);
      retx_pending <= 1'b0;
    end
    wait_idle(0);
    if (replay_packets != 1) fail("replay packet count");
    if (replay_expect.size() != 0) fail("replay records missing");
    for (int r = rsn_count - 40; r < rsn_count; r++) begin
      free_queue.push_back(by_rsn[r].slot);
      free_queue.push_back(by_rsn[r].len > 32 ? 1 : 0);
    end
    wait_idle(0);
    free_enable = 1'b1;

    // store allocation after a fill
    $display("phase 6: store allocation after a fill");
    free_enable = 1'b0;
    pattern_period = 1;
    pattern_skip = 0;
    for (int i = 0; i < 600; i++) source.push_back(make_record(8));
    wait (source.size() < 600 && !alloc_ok);
    repeat (100) @(posedge clk);
    filled = count_used();
    $display("  %0d slots in use when allocation stopped, %0d records waiting", filled, source.size());
    if (filled < 505) fail("store stopped before it was full");
    for (int i = 0; i < 40; i++) begin
      int s;
      s = $urandom_range(0, 511);
      if (slot_used[s]) begin
        slot_used[s] = 1'b0;
        freed.push_back(s);
        free_queue.push_back(s);
        free_queue.push_back(0);
      end
    end
    start_records = rsn_count;
    start_cycle = cycle;
    repeat (freed.size() + 12) @(posedge clk);
    $display("  %0d slots freed, %0d records read in %0d cycles", freed.size(), rsn_count - start_records,
             cycle - start_cycle);
    if (rsn_count - start_records < freed.size() - 3) fail("freed slots not reused promptly");
    free_enable = 1'b1;
    for (int s = 0; s < 512; s++) begin
      if (slot_used[s]) begin
        free_queue.push_back(s);
        free_queue.push_back(0);
      end
    end
    wait_idle(0);
    if (fresh_index != sent.size()) fail($sformatf("%0d of %0d records seen", fresh_index, sent.size()));

    $display("%0d packets (%0d replay), %0d records, %0d flits", packets, replay_packets, records_seen, flits_seen);
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("source %0d sent %0d seen %0d alloc_ok %b fresh_ready %b rtx_ready %b", source.size(), sent.size(),
             fresh_index, alloc_ok, fresh_ready, rtx_ready);
    $fatal(1, "time-out");
  end

endmodule
