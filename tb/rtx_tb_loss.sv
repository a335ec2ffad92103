`timescale 1ns/1ps

module rtx_tb_loss;
  import rtx_tb_pkg::*;

  // a timed-out entry is found by a scan of one entry a cycle, and its replay needs a manifest and a
  // store read before the packer, so a replay may trail its timeout by one scan and some margin
  localparam int TIMEOUT_SLACK_CYCLES = MAX_ENTRIES + 64;

  int window_entries = 0;

  task automatic clean_fabric();
    u_acker.loss_permille = 0;
    u_acker.partial_nack_permille = 0;
    u_acker.nack_empty_permille = 0;
    u_acker.partial_permille = 0;
    u_acker.duplicate_permille = 0;
    u_acker.late_permille = 0;
    u_acker.stale_permille = 0;
    u_acker.replay_loss_permille = 0;
    u_acker.gap_permille = 0;
    u_acker.rtt_spread_ns = 0.0;
    u_acker.automatic_acks = 1;
  endtask

  task automatic wait_packets(input longint count, input real limit_ns, input string what);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (u_receiver.packets_received < count && $realtime < give_up) begin
      u_control.wait_core(4);
    end
    if (u_receiver.packets_received < count) begin
      u_score.error($sformatf("%s: %0d packets, expected %0d", what, u_receiver.packets_received, count));
    end
  endtask

  task automatic wait_done(input real limit_ns, input string what);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (u_score.must_complete() != 0 && $realtime < give_up) begin
      u_control.wait_core(20);
    end
    if (u_score.must_complete() != 0) begin
      u_score.error($sformatf("%s: %0d records never completed", what, u_score.must_complete()));
      u_score.report_unfinished();
    end
  endtask

  // losses, NACKs, timeouts, duplicate, late and stale acks
  task automatic loss();
    u_control.power_on();
    u_control.set_timeout(40, 16);
    u_acker.rtt_ns = 300.0;
    u_acker.rtt_spread_ns = 100.0;
    u_acker.loss_permille = 80;
    u_acker.partial_nack_permille = 100;
    u_acker.nack_empty_permille = 50;
    u_acker.partial_permille = 50;
    u_acker.duplicate_permille = 100;
    u_acker.late_permille = 300;
    u_acker.late_delay_ns = 1500.0;
    u_acker.stale_permille = 30;
    u_acker.replay_loss_permille = 100;
    u_acker.gap_permille = 100;
    u_receiver.credit_delay_min = 2;
    u_receiver.credit_delay_max = 10;
    u_sink.low_permille = 100;
    u_source.length_mode = LENGTH_MIX;
    u_source.gap_permille = 100;
    u_source.generate_left = -1;
    u_source.enable = 1;
    u_control.wait_hif(4800);
    u_control.drain(12000.0);
    u_control.check_counters(0);
    clean_fabric();
    u_sink.low_permille = 0;
    race_sweep("replay_race", 0);
    race_sweep("replay_ack_race", 1);
    tail_release_sweep();
    open_packet_ack();
    timeout_cases();
  endtask

  // replay hand-over against acks: a NACK for record 2, then an ack for records 3 up (or for every
  // record left) 0 to 15 cycles later, so that the ack lands before, in and after the cycle of the pick
  task automatic race_sweep(input string name, input bit all_left);
    longint packets;
    int seq;
    int count;
    int full;
    int rest;
    int unsigned tag;
    int before_pick;
    int dropped;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] timeouts_before;
    realtime start;

    u_score.note({"case ", name});
    u_control.set_timeout(0, 64);
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    u_acker.rtt_ns = 50.0;
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 8;
    u_source.gap_permille = 0;
    u_ring.read(REG_ACK_DROPPED, drops_before);
    dropped = u_score.acks_dropped_low();
    before_pick = 0;
    for (int run = 0; run < 16; run++) begin
      u_acker.automatic_acks = 0;
      packets = u_receiver.packets_received;
      u_source.generate_left = 8;
      u_source.enable = 1;
      wait_packets(packets + 1, 2000.0, name);
      u_control.wait_core(60);
      u_acker.automatic_acks = 1;
      seq = u_receiver.seq_log[packets];
      count = u_receiver.count_log[packets];
      for (int k = packets + 1; k < u_receiver.seq_log.size(); k++) begin
        u_acker.push($realtime, ack_word(u_receiver.seq_log[k], (1 << u_receiver.count_log[k]) - 1, 0));
      end
      if (count < 4) begin
        u_score.note($sformatf("%s: packet %0d holds only %0d records", name, seq, count));
        u_acker.push($realtime, ack_word(seq, (1 << count) - 1, 0));
        wait_done(2000.0, name);
        continue;
      end
      full = (1 << count) - 1;
      rest = all_left ? full & ~32'b100 : full & ~32'b111;
      start = $realtime + 10.0;
      u_acker.push(start, ack_word(seq, 32'b100, 1));
      u_acker.push(start + run * u_control.core_period, ack_word(seq, rest, 0));
      wait_done(3000.0, name);
      tag = u_score.pkt_tag[u_score.key(seq, 3)];
      before_pick += u_score.rec_seq[tag] == seq;
    end
    u_control.wait_core(100);
    u_ring.read(REG_ACK_DROPPED, drops_after);
    dropped = u_score.acks_dropped_low() - dropped;
    $display("%s: the ack came before the pick in %0d of 16 cases, %0d acks dropped", name, before_pick,
             drops_after - drops_before);
    if (drops_after - drops_before != dropped) begin
      u_score.error($sformatf("%s: ACK_DROPPED rose by %0d, expected %0d", name, drops_after - drops_before,
                              dropped));
    end
    u_control.expect_timeouts(name, timeouts_before, 0);
  endtask

  // A packet alone in the window is NACKed at successive cycles against a STATUS read. Its replay is
  // live from the cycle after the pick's result cycle, and the NACKed packet until the end of the cycle
  // after the replay's manifest read is granted. With no close competing the read is granted at once,
  // so both are live for two cycles and exactly two consecutive offsets find them.
  localparam int RELEASE_OFFSETS = 32;

  // time since the last clk_core edge, taken modulo the period
  function automatic real core_phase(input realtime at);
    return at - u_control.core_period * $floor(at / u_control.core_period);
  endfunction

  function automatic bit same_phase(input real first, input real second);
    real apart;
    apart = (first > second) ? first - second : second - first;
    if (apart > u_control.core_period / 2.0) begin
      apart = u_control.core_period - apart;
    end
    return apart < 0.01;
  endfunction

  task automatic tail_release_sweep();
    longint packets;
    int seq;
    int live;
    int both;
    int first_both;
    bit one_before;
    bit one_after;
    string seen;
    logic [31:0] status;
    real phase;
    int edges;

    u_score.note("case replay_tail_release");
    u_control.set_timeout(0, 64);
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 8;
    u_source.gap_permille = 0;
    u_acker.automatic_acks = 0;
    both = 0;
    first_both = -1;
    one_before = 0;
    one_after = 0;
    seen = "";
    phase = -1.0;
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      packets = u_receiver.packets_received;
      u_source.generate_left = 1;
      u_source.enable = 1;
      wait_packets(packets + 1, 1000.0, "replay_tail_release");
      seq = u_receiver.seq_log[packets];
      u_control.wait_core(40);

      // Each pass starts on a ring edge at the phase of clk_core of the first, so that an offset is the
      // same number of core cycles ahead of the cycle in which the read samples STATUS.
      edges = 0;
      do begin
        u_control.wait_ring(1);
        edges++;
        if (phase < 0.0) begin
          phase = core_phase($realtime);
        end
      end while (!same_phase(core_phase($realtime), phase) && edges < 200);
      if (edges == 200) begin
        u_score.error("replay_tail_release: no ring edge at the phase of the first pass");
      end
      u_acker.push($realtime + offset * u_control.core_period, ack_word(seq, 0, 1));
      u_ring.read(REG_STATUS, status);
      live = status[15:8];
      seen = {seen, $sformatf(" %0d", live)};
      if (live == 2) begin
        both++;
        if (first_both < 0) begin
          first_both = offset;
        end else if (offset != first_both + both - 1) begin
          u_score.error($sformatf("replay_tail_release: two live entries at offsets %0d and %0d, apart", first_both,
                                  offset));
        end
      end else if (live == 1) begin
        one_before |= both == 0;
        one_after |= both != 0;
      end else begin
        u_score.error($sformatf("replay_tail_release: STATUS %h at offset %0d shows %0d live entries", status,
                                offset, live));
      end

      wait_packets(packets + 2, 1000.0, "replay_tail_release");
      u_acker.push($realtime, ack_word(u_receiver.seq_log[packets + 1], 1, 0));
      wait_done(1000.0, "replay_tail_release");
    end
    u_acker.automatic_acks = 1;
    $display("replay_tail_release: live entries by offset:%s", seen);
    if (both != 2 || !one_before || !one_after) begin
      u_score.error($sformatf("replay_tail_release: %0d offsets found two live entries, expected 2 between offsets with one",
                              both));
    end
  endtask

  // an ack for a packet whose first flit has left but which has not closed clears nothing
  task automatic open_packet_ack();
    longint packets;
    int waited;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    u_score.note("case ack_open_packet");
    u_ring.write(REG_IDLE_CLOSE, 15);
    u_ring.read(REG_ACK_DROPPED, drops_before);
    packets = u_receiver.packets_received;
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 64;
    u_source.min_gap = 5;
    u_source.generate_left = 8;
    u_source.enable = 1;
    waited = 0;
    while (!u_receiver.in_packet && waited < 1000) begin
      u_control.wait_core(1);
      waited++;
    end
    u_acker.push($realtime, ack_word(u_receiver.last_seq, 8'hff, 0));
    wait_packets(packets + 1, 1000.0, "ack_open_packet");
    wait_done(1000.0, "ack_open_packet");
    u_ring.read(REG_ACK_DROPPED, drops_after);
    if (drops_after - drops_before != 1) begin
      u_score.error($sformatf("ack_open_packet: ACK_DROPPED rose by %0d, expected 1", drops_after - drops_before));
    end
    u_source.min_gap = 0;
    u_ring.write(REG_IDLE_CLOSE, 4);
  endtask

  task automatic timeout_cases();
    longint packets;
    int seq;
    int fresh;
    int waited;
    int count;
    logic [31:0] timeouts_before;
    u_source.fixed_length = 36;

    // a TICK_DIV of 0 counts as 8: six lost packets at staggered times, each replayed in time
    u_score.note("case tick_div_zero");
    u_control.set_timeout(40, 0);
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    u_acker.lose_fresh = 1;
    packets = u_receiver.packets_received;
    for (int i = 0; i < 6; i++) begin
      fresh = u_acker.fresh_packets;
      u_source.generate_left = 1;
      waited = 0;
      while (u_acker.fresh_packets == fresh && waited < 1000) begin
        u_control.wait_core(1);
        waited++;
      end
      u_control.wait_core(37);
    end
    u_control.wait_core(40 * TICK_DIV_MIN + TIMEOUT_SLACK_CYCLES + 200);
    u_acker.lose_fresh = 0;

    // the six fresh packets, with the replays of the first ones between them
    count = 0;
    for (longint k = packets; k < u_receiver.seq_log.size() && count < 6; k++) begin
      seq = u_receiver.seq_log[k];
      if (u_score.pkt_replay[seq]) begin
        continue;
      end
      count++;
      if (!u_score.pkt_replayed_ns.exists(seq)) begin
        u_score.error($sformatf("tick_div_zero: lost packet %0d not replayed %0.1f ns after it was sent", seq,
                                $realtime - u_score.pkt_end_ns[seq]));
        u_acker.push($realtime, ack_word(seq, 0, 1));
      end else if (u_score.pkt_replayed_ns[seq] - u_score.pkt_end_ns[seq] >
                   ((40 + 1) * TICK_DIV_MIN + TIMEOUT_SLACK_CYCLES) * u_control.core_period) begin
        u_score.error($sformatf("tick_div_zero: packet %0d replayed %0.1f ns after it was sent, timeout 320 cycles",
                                seq, u_score.pkt_replayed_ns[seq] - u_score.pkt_end_ns[seq]));
      end
    end
    if (count != 6) begin
      u_score.error($sformatf("tick_div_zero: %0d fresh packets, expected 6", count));
    end
    wait_done(1000.0, "tick_div_zero");
    u_control.expect_timeouts("tick_div_zero", timeouts_before, 6);

    // a TIMEOUT of 0 disables the timeout
    u_score.note("case timeout_off");
    u_control.set_timeout(0, 1);
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    u_acker.automatic_acks = 0;
    packets = u_receiver.packets_received;
    u_source.generate_left = 1;
    wait_packets(packets + 1, 1000.0, "timeout off");
    seq = u_receiver.seq_log[packets];
    u_control.wait_core(2000);
    if (u_receiver.packets_received != packets + 1) begin
      u_score.error("timeout off: a packet was replayed without a NACK");
    end
    u_acker.automatic_acks = 1;
    u_acker.push($realtime, ack_word(seq, 0, 1));
    wait_done(1000.0, "timeout off");
    u_control.expect_timeouts("timeout_off", timeouts_before, 0);
    u_control.drain(2000.0);
    u_control.check_counters(0);
  endtask

  // every entry live: a first packet of head records, then one-record packets 8.75 ns apart until no
  // packet opens; the first fill finds the number of entries
  task automatic fill_window(input string what, input int head, output longint first);
    int records;
    int count;
    longint seen;
    int quiet;
    int waited;
    u_score.note({"case ", what});
    first = u_receiver.packets_received;
    u_acker.automatic_acks = 0;
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 8;
    if (head > 1) begin
      u_ring.write(REG_IDLE_CLOSE, 15);
      u_source.min_gap = 0;
      u_source.generate_left = head;
      u_source.enable = 1;
      wait_packets(first + 1, 1000.0, what);
      u_ring.write(REG_IDLE_CLOSE, 0);
    end
    u_source.min_gap = 5;
    u_source.generate_left = MAX_ENTRIES - (head > 1) + 40;
    u_source.enable = 1;
    seen = first;
    quiet = 0;
    waited = 0;
    while (quiet < 400 && waited < 8000) begin
      u_control.wait_core(8);
      waited += 8;
      quiet = (u_receiver.packets_received == seen) ? quiet + 8 : 0;
      seen = u_receiver.packets_received;
    end
    count = u_receiver.packets_received - first;
    if (window_entries == 0) begin
      window_entries = count;
      u_score.note($sformatf("%0d packets opened before the window was full", count));
    end
    if (count != window_entries || count < MIN_ENTRIES || count > MAX_ENTRIES ||
        (u_score.entries != 0 && count != u_score.entries)) begin
      u_score.error($sformatf("%s: %0d packets opened before the window was full, %0d entries before, entry field wraps at %0d",
                              what, count, window_entries, u_score.entries));
    end
    records = 0;
    for (longint i = first; i < u_receiver.count_log.size(); i++) begin
      records += u_receiver.count_log[i];
    end
    if (records != count - 1 + head || u_receiver.count_log[first] != head) begin
      u_score.error($sformatf("%s: %0d records in %0d packets, the first holds %0d", what, records, count,
                              u_receiver.count_log[first]));
    end
  endtask

  function automatic logic [63:0] full_ack(input longint packet);
    return ack_word(u_receiver.seq_log[packet], (1 << u_receiver.count_log[packet]) - 1, 0);
  endfunction

  task automatic window();
    longint first;
    logic [31:0] status;
    logic [31:0] timeouts_before;
    int live;
    u_control.power_on();
    u_ring.write(REG_IDLE_CLOSE, 0);
    u_control.set_timeout(40, 64);
    u_acker.rtt_ns = 200.0;

    // every entry live, the tail lost and a later packet NACKed: the tail times out and is taken over,
    // and the NACKed packet, marked already, is not counted by its own timeout
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    fill_window("full_window_deadlock", 1, first);
    live = (window_entries > 255) ? 255 : window_entries;
    u_ring.read(REG_STATUS, status);
    if (status[15:8] != live) begin
      u_score.error($sformatf("full_window_deadlock: STATUS %h does not show %0d live entries", status, live));
    end
    u_acker.push($realtime, ack_word(u_receiver.seq_log[first + 5], 0, 1));
    for (int i = 1; i < window_entries; i++) begin
      if (i != 5) begin
        u_acker.push($realtime, full_ack(first + i));
      end
    end
    u_acker.automatic_acks = 1;
    u_control.wait_core(600);
    u_ring.read(REG_STATUS, status);
    if (!status[STATUS_REPLAY] || status[15:8] != live) begin
      u_score.error($sformatf("full_window_deadlock: STATUS %h while the tail holds the window", status));
    end
    wait_done(6000.0, "full_window_deadlock");
    u_control.expect_timeouts("full_window_deadlock", timeouts_before, 1);

    // the tail NACKed while it owes a completion read behind held completions
    fill_window("replay_window_full_tail_lost", 4, first);
    u_sink.hold_low = 1;
    for (int i = 1; i <= 20; i++) begin
      u_acker.push($realtime, full_ack(first + i));
    end
    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first], 8'b0011, 1));
    u_acker.automatic_acks = 1;
    u_control.wait_core(1000);
    u_sink.hold_low = 0;
    for (int i = 21; i < window_entries; i++) begin
      u_acker.push($realtime, full_ack(first + i));
    end
    wait_done(6000.0, "replay_window_full_tail_lost");

    // tail entries freed one at a time and reused at once, under NACK replays, then the same with the
    // completion reads held back
    for (int held = 0; held < 2; held++) begin
      fill_window(held ? "entry_reuse_owed_read" : "entry_reuse_manifest", 1, first);
      u_sink.hold_low = held;
      for (int i = 0; i < 48; i++) begin
        u_acker.push($realtime + 3 * i, full_ack(first + i));
        if (i % 6 == 0) begin
          u_acker.push($realtime + 3 * i + 1, ack_word(u_receiver.seq_log[first + 48 + i], 0, 1));
        end
      end
      u_acker.automatic_acks = 1;
      u_control.wait_core(600);
      u_sink.hold_low = 0;
      for (int i = 48; i < window_entries; i++) begin
        if (i >= 96 || (i - 48) % 6 != 0) begin
          u_acker.push($realtime + 400.0, full_ack(first + i));
        end
      end
      wait_done(6000.0, held ? "entry_reuse_owed_read" : "entry_reuse_manifest");
    end

    // a freed entry wanted at once by a fresh packet and by the pick of a NACKed packet
    fill_window("replay_fresh_entry_race", 1, first);
    for (int i = 0; i < 32; i++) begin
      u_acker.push($realtime + 25.0 * i, full_ack(first + i));
      u_acker.push($realtime + 25.0 * i + (i % 8), ack_word(u_receiver.seq_log[first + 64 + i], 0, 1));
    end
    u_acker.automatic_acks = 1;
    for (int i = 32; i < window_entries; i++) begin
      if (i < 64 || i >= 96) begin
        u_acker.push($realtime + 900.0, full_ack(first + i));
      end
    end
    wait_done(6000.0, "replay_fresh_entry_race");

    // every entry holds a lost packet, and each packet is counted once by its timeout
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    fill_window("timeout_every_entry", 1, first);
    u_acker.automatic_acks = 1;
    wait_done(8000.0, "timeout_every_entry");
    u_control.expect_timeouts("timeout_every_entry", timeouts_before, window_entries);

    u_source.min_gap = 0;
    u_control.drain(6000.0);
    u_control.check_counters(0);
  endtask

  // Records of lost packets are held in the store while every other one is freed by a partial ack, so
  // that no two neighbouring slots are free below the held block. Two-beat records then need a pair of
  // slots, and the held records are NACKed and replayed. Record slots are allocated in order when the
  // records come a few cycles apart, but the offset of the held block is not known, so each run is made
  // with either half freed.
  localparam int HELD_RECORDS = 336;

  task automatic store();
    longint first;
    longint count;
    int index;
    int mask;
    u_control.power_on();
    u_control.set_timeout(0, 64);
    u_ring.write(REG_IDLE_CLOSE, 15);
    u_acker.rtt_ns = 100.0;
    for (int half = 0; half < 2; half++) begin
      u_score.note($sformatf("case store_fragment %0d", half));
      first = u_receiver.packets_received;
      u_acker.automatic_acks = 0;
      u_source.length_mode = LENGTH_FIXED;
      u_source.fixed_length = 24 + 4 * half;
      u_source.min_gap = 2;
      u_source.generate_left = HELD_RECORDS;
      u_source.enable = 1;
      wait_packets(first + HELD_RECORDS / MAX_RECORDS, 6000.0, "store_fragment");
      while (!u_source.idle()) begin
        u_control.wait_core(8);
      end
      u_control.wait_core(100);
      count = u_receiver.packets_received - first;

      // free every other record
      index = 0;
      for (longint k = first; k < first + count; k++) begin
        mask = 0;
        for (int i = 0; i < u_receiver.count_log[k]; i++) begin
          if ((index + i) % 2 == half) begin
            mask |= 1 << i;
          end
        end
        index += u_receiver.count_log[k];
        u_acker.push($realtime, ack_word(u_receiver.seq_log[k], mask, 0));
      end
      u_control.wait_core(200 + 2 * index);

      // two-beat records into the fragmented store
      u_acker.automatic_acks = 1;
      u_source.fixed_length = 64;
      u_source.min_gap = 6;
      u_source.generate_left = 24;
      wait_packets(first + count + 3, 2000.0, "store_fragment");
      u_control.wait_core(100);

      // the held records come back intact
      for (longint k = first; k < first + count; k++) begin
        u_acker.push($realtime + 2 * (k - first), ack_word(u_receiver.seq_log[k], 0, 1));
      end
      wait_done(6000.0, "store_fragment");
    end

    // the same store with mixed traffic and random losses after it
    u_source.min_gap = 0;
    u_source.length_mode = LENGTH_MIX;
    u_control.set_timeout(20, 16);
    u_acker.loss_permille = 50;
    u_acker.partial_nack_permille = 100;
    u_source.generate_left = 600;
    u_control.wait_host(8000.0);
    u_control.drain(8000.0);
    u_control.check_counters(0);
  endtask

endmodule
