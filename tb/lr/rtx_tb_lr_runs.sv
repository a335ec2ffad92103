`timescale 1ns/1ps

module rtx_tb_lr_runs;
  import rtx_tb_pkg::*;

  // workload: 32-byte records at full rate against the derivative's round trip
  task automatic workload();
    real gbps;
    longint low;
    longint flits;
    u_control.power_on();
    u_acker.rtt_ns = ROUND_TRIP_NS;
    u_receiver.credit_delay_min = 4;
    u_receiver.credit_delay_max = 4;
    u_traffic.stream(32, 0);
    u_control.wait_hif(2400);

    u_score.note("case workload_rate");
    flits = u_receiver.flits;
    u_traffic.measure(1600, gbps, low);
    $display("FIGURE ingress_gbps %0.3f", gbps);
    $display("egress flits per clk_core cycle %0.3f", real'(u_receiver.flits - flits) / (1600 * HIF_PERIOD));
    if (low != 0) begin
      u_score.error($sformatf("workload: rec_ready low in %0d of 1600 cycles", low));
    end

    // a NACKed record holds its slots for a second round trip
    u_score.note("case nack_full_rate");
    u_acker.periodic_nack = 8;
    u_control.wait_hif(2400);
    u_traffic.measure(1600, gbps, low);
    $display("ingress with a NACK every 8 packets %0.3f Gb/s", gbps);
    if (low != 0) begin
      u_score.error($sformatf("nack_full_rate: rec_ready low in %0d of 1600 cycles", low));
    end
    u_acker.periodic_nack = 0;
    u_control.wait_hif(1200);

    // The stall outlasts the 80 ns that the store holds beyond the round trip, so the store fills once.
    u_score.note("case store_fill_recovery");
    u_acker.hold = 1;
    #100.0;
    u_acker.hold = 0;
    u_traffic.measure(800, gbps, low);
    $display("ingress after a 100 ns ack stall %0.3f Gb/s, %0d cycles not ready", gbps, low);
    if (low == 0) begin
      u_score.error("store_fill_recovery: a 100 ns ack stall did not fill the store");
    end
    u_traffic.measure(800, gbps, low);
    if (low != 0) begin
      u_score.error($sformatf("store_fill_recovery: rec_ready low in %0d of 800 cycles 1 us after the stall", low));
    end

    u_control.drain(4000.0);
    u_control.check_counters(1);
  endtask

  // two-beat packets where the window binds, then three-beat packets where it must not
  task automatic short_packets();
    u_traffic.short_packets_begin();
    u_traffic.window_bound("two_beat_packets", 2, '{64}, 1);
    u_traffic.window_bound("three_beat_packets", 3, '{32, 64}, 0);
    u_traffic.short_packets_end();
  endtask

  // An ack of a packet sent before a core reset arrives just inside the drain bound. The quiet time must
  // still be running, so the ack is taken and dropped without a count and completes no new record.
  localparam real OLD_ACK_NS = DRAIN_BOUND_NS - 30.0;

  task automatic old_ack();
    realtime released;
    realtime resumed;
    int old_seq;
    int quiet_acks;
    int unsigned tag;
    u_control.power_on();
    u_acker.rtt_ns = ROUND_TRIP_NS;
    u_receiver.credit_delay_min = 2;
    u_receiver.credit_delay_max = 8;
    u_source.length_mode = LENGTH_MIX;
    u_source.gap_permille = 100;
    u_source.generate_left = -1;
    u_source.enable = 1;
    u_control.wait_hif(2400);
    old_seq = 0;
    if (u_receiver.last_seq < 16) begin
      u_score.error($sformatf("old_ack: only %0d packets before the core reset", u_receiver.last_seq));
    end

    u_score.note("case old_ack_inside_drain_bound");
    u_control.core_reset(CORE_RESET_CYCLES);
    released = $realtime;
    u_acker.push(released + OLD_ACK_NS, ack_word(old_seq, 8'hff, 0));
    u_acker.push(released + OLD_ACK_NS, ack_word(old_seq + 1, 8'h00, 1));
    u_control.resume(1, 0);
    resumed = $realtime;
    if (resumed - released < DRAIN_BOUND_NS) begin
      u_score.error($sformatf("old_ack: ingress resumed %0.0f ns after the core reset, inside the drain bound of %0.0f ns",
                              resumed - released, DRAIN_BOUND_NS));
    end
    quiet_acks = u_score.acks_quiet;
    if (quiet_acks != 2) begin
      u_score.error($sformatf("old_ack: %0d acks taken in the quiet time, expected the 2 old ones", quiet_acks));
    end

    // a new packet of the old number must still wait for its own ack once the old one has been applied
    if ($realtime < released + OLD_ACK_NS + 100.0) begin
      #(released + OLD_ACK_NS + 100.0 - $realtime);
    end
    if (u_score.pkt_tag.exists(u_score.key(old_seq, 0))) begin
      tag = u_score.pkt_tag[u_score.key(old_seq, 0)];
      if (u_score.rec_state[tag] == REC_DONE && $realtime < u_score.pkt_end_ns[old_seq] + ROUND_TRIP_NS) begin
        u_score.error($sformatf("old_ack: record RSN %0d of the new packet %0d completed by an ack from before the core reset",
                                u_score.rec_rsn[tag], old_seq));
      end
    end
    u_control.wait_hif(1600);
    u_control.drain(4000.0);
    u_control.check_counters(1);
  endtask

  // store fragmented at the derivative's size, two thirds of the slots held by lost packets
  localparam int HELD_RECORDS = STORE_SLOTS * 2 / 3;

  task automatic fragment(input int half);
    longint first;
    longint count;
    int index;
    int mask;
    u_score.note($sformatf("case store_fragment %0d", half));
    first = u_receiver.packets_received;
    u_acker.automatic_acks = 0;
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 20 + 4 * half;
    u_source.min_gap = 2;
    u_source.generate_left = HELD_RECORDS;
    u_source.enable = 1;
    u_loss.wait_packets(first + HELD_RECORDS / MAX_RECORDS, 8000.0, "store_fragment");
    while (!u_source.idle()) begin
      u_control.wait_core(8);
    end
    u_control.wait_core(100);
    count = u_receiver.packets_received - first;

    // every other record freed by a partial ack
    index = 0;
    for (longint k = first; k < first + count; k++) begin
      mask = 0;
      for (int i = 0; i < u_receiver.count_log[k]; i++) begin
        mask |= ((index + i) % 2 == half) << i;
      end
      index += u_receiver.count_log[k];
      u_acker.push($realtime, ack_word(u_receiver.seq_log[k], mask, 0));
    end
    u_control.wait_core(200 + 2 * index);

    u_acker.automatic_acks = 1;
    u_source.fixed_length = 64;
    u_source.min_gap = 6;
    u_source.generate_left = 48;
    u_loss.wait_packets(first + count + 6, 3000.0, "store_fragment");
    u_control.wait_core(100);

    for (longint k = first; k < first + count; k++) begin
      u_acker.push($realtime + 2 * (k - first), ack_word(u_receiver.seq_log[k], 0, 1));
    end
    u_loss.wait_done(8000.0, "store_fragment");
    u_source.min_gap = 0;
  endtask

  // Eight two-beat records in one packet, NACKed for some of them and replayed. Record 7 is always among
  // the replayed ones, since its beat bit is the top bit of the manifest word.
  task automatic replay_two_beat(input int round, input int acked);
    longint first;
    int seq;
    int replayed;
    int flagged;
    int expected;
    u_score.note($sformatf("case replay_eight_two_beat %0d, acked mask %02h", round, acked));
    u_acker.automatic_acks = 0;
    u_sink.completion_log.delete();
    u_sink.keep_log = 1;
    first = u_receiver.packets_received;
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = 64;
    u_source.min_gap = 0;
    u_source.generate_left = MAX_RECORDS;
    u_source.enable = 1;
    u_loss.wait_packets(first + 1, 2000.0, "replay_eight_two_beat");
    u_control.wait_core(20);
    seq = u_receiver.seq_log[first];
    if (u_receiver.count_log[first] != MAX_RECORDS || u_receiver.packets_received != first + 1) begin
      u_score.error($sformatf("replay_eight_two_beat: packet %0d holds %0d records, %0d packets", seq,
                              u_receiver.count_log[first], u_receiver.packets_received - first));
    end
    u_acker.push($realtime, ack_word(seq, acked, 1));
    u_loss.wait_packets(first + 2, 2000.0, "replay_eight_two_beat");
    u_control.wait_core(20);
    u_acker.push($realtime, ack_word(u_receiver.seq_log[first + 1], 8'hff, 0));
    u_acker.automatic_acks = 1;
    u_loss.wait_done(2000.0, "replay_eight_two_beat");
    u_control.wait_hif(40);

    expected = MAX_RECORDS - $countones(acked);
    replayed = 0;
    flagged = 0;
    foreach (u_sink.completion_log[i]) begin
      if (u_sink.completion_log[i][31:16] == u_receiver.seq_log[first + 1]) begin
        replayed++;
        flagged += u_sink.completion_log[i][32];
      end
    end
    if (u_receiver.count_log[first + 1] != expected || replayed != expected || flagged != expected) begin
      u_score.error($sformatf("replay_eight_two_beat: %0d records replayed, %0d completions of the replay, %0d with bit 32, expected %0d",
                              u_receiver.count_log[first + 1], replayed, flagged, expected));
    end
    u_sink.keep_log = 0;
  endtask

  // beats taken with every ack held, until rec_ready stays low: the free slots plus the ingress FIFO
  task automatic capacity(input string name, output longint beats);
    longint first;
    longint start;
    int still;
    u_score.note({"case ", name});
    u_acker.automatic_acks = 0;
    first = u_receiver.packets_received;
    start = u_source.beats_accepted;
    u_traffic.stream(32, 0);
    still = 0;
    while (still < 400) begin
      u_control.wait_hif(1);
      still = u_source.rec_ready ? 0 : still + 1;
    end
    beats = u_source.beats_accepted - start;
    u_source.enable = 0;
    u_source.generate_left = 0;
    u_control.wait_core(200);
    $display("%s: %0d beats taken with every ack held", name, beats);
    for (longint k = first; k < u_receiver.packets_received; k++) begin
      u_acker.push($realtime + k - first, ack_word(u_receiver.seq_log[k], 8'hff, 0));
    end
    u_acker.automatic_acks = 1;
    u_control.drain(6000.0);
  endtask

  task automatic store();
    longint start_beats;
    longint end_beats;
    int acked [5] = '{8'h00, 8'h7f, 8'h55, 8'h0f, 8'h3c};
    u_control.power_on();
    u_control.set_timeout(0, 64);
    u_ring.write(REG_IDLE_CLOSE, 15);
    u_acker.rtt_ns = 100.0;
    capacity("store_capacity", start_beats);
    if (start_beats < STORE_SLOTS || start_beats > STORE_SLOTS + INGRESS_BEATS) begin
      u_score.error($sformatf("store_capacity: %0d beats held, expected %0d slots and at most %0d FIFO places",
                              start_beats, STORE_SLOTS, INGRESS_BEATS));
    end

    // the replayed packet at five write positions, 272 slots apart, so that both depth halves hold one
    for (int round = 0; round < 5; round++) begin
      replay_two_beat(round, acked[round]);
      u_traffic.stream(32, 0);
      u_source.generate_left = 256;
      u_control.wait_host(2000.0);
      u_control.drain(2000.0);
    end

    fragment(0);
    fragment(1);

    // Pairs of both alignments swept through every group at the full round trip, so that a second beat
    // that is not freed at any one slot shows in the free count below.
    u_score.note("case store_pair_sweep");
    u_acker.rtt_ns = ROUND_TRIP_NS;
    u_source.length_mode = LENGTH_LIST;
    u_source.length_list = '{64, 64, 32};
    u_source.generate_left = -1;
    u_source.enable = 1;
    u_control.wait_hif(4000);
    u_control.drain(4000.0);
    u_acker.rtt_ns = 100.0;

    // a slot lost by any case above shows as one beat less
    capacity("store_free_count", end_beats);
    if (end_beats != start_beats) begin
      u_score.error($sformatf("store_free_count: %0d beats held after the replays, %0d at the start", end_beats, start_beats));
    end
    u_control.check_counters(0);
  endtask

  // The window cases of the base at 256 entries. Filling the window with one-record packets 8.75 ns apart
  // takes about 2.6 us here, past the 2,560 ns timeout that the base's run sets, so the tail would be
  // replayed before the full window is looked at. TIMEOUT 63 (about 4 us) outlasts the fill.
  localparam int WINDOW_TIMEOUT = 63;

  task automatic window();
    longint first;
    logic [31:0] status;
    logic [31:0] timeouts_before;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int dropped;
    int entries;
    u_control.power_on();
    u_ring.write(REG_IDLE_CLOSE, 0);
    u_control.set_timeout(WINDOW_TIMEOUT, 64);
    u_acker.rtt_ns = 200.0;

    // the tail lost and the sixth packet NACKed in a full window
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    u_loss.fill_window("full_window_deadlock", 1, first);
    entries = u_loss.window_entries;
    u_ring.read(REG_STATUS, status);
    if (status[15:8] != 255) begin
      u_score.error($sformatf("full_window_deadlock: STATUS %h does not show 255 live entries", status));
    end
    u_acker.push($realtime, ack_word(u_receiver.seq_log[first + 5], 0, 1));
    for (int i = 1; i < entries; i++) begin
      if (i != 5) begin
        u_acker.push($realtime, u_loss.full_ack(first + i));
      end
    end
    u_acker.automatic_acks = 1;
    u_control.wait_core(600);
    u_ring.read(REG_STATUS, status);
    if (!status[STATUS_REPLAY] || status[15:8] != 255) begin
      u_score.error($sformatf("full_window_deadlock: STATUS %h while the tail holds the window", status));
    end
    u_loss.wait_done(8000.0, "full_window_deadlock");
    u_control.expect_timeouts("full_window_deadlock", timeouts_before, 1);

    // An ack that clears nothing and leaves nothing to mark is counted in ACK_DROPPED, also while every
    // other entry of the window holds records: two packets in a full window are acknowledged in full
    // and then NACKed with an empty mask, while the tail holds the window.
    u_loss.fill_window("renack_full_window", 1, first);
    u_ring.read(REG_ACK_DROPPED, drops_before);
    dropped = u_score.acks_dropped_low();
    u_acker.push($realtime, u_loss.full_ack(first + 1));
    u_acker.push($realtime, u_loss.full_ack(first + entries / 2));
    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first + 1], 0, 1));
    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first + entries / 2], 0, 1));
    u_control.wait_core(200);
    u_ring.read(REG_ACK_DROPPED, drops_after);
    dropped = u_score.acks_dropped_low() - dropped;
    if (dropped != 2 || drops_after - drops_before != dropped) begin
      u_score.error($sformatf("renack_full_window: ACK_DROPPED rose by %0d, expected %0d of the 2 NACKs",
                              drops_after - drops_before, dropped));
    end
    for (int i = 0; i < entries; i++) begin
      if (i != 1 && i != entries / 2) begin
        u_acker.push($realtime, u_loss.full_ack(first + i));
      end
    end
    u_acker.automatic_acks = 1;
    u_loss.wait_done(6000.0, "renack_full_window");

    // the tail NACKed while its completion reads wait behind held completions
    u_loss.fill_window("replay_window_full_tail_lost", 4, first);
    u_sink.hold_low = 1;
    for (int i = 1; i <= 20; i++) begin
      u_acker.push($realtime, u_loss.full_ack(first + i));
    end
    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first], 8'b0011, 1));
    u_acker.automatic_acks = 1;
    u_control.wait_core(1000);
    u_sink.hold_low = 0;
    for (int i = 21; i < entries; i++) begin
      u_acker.push($realtime, u_loss.full_ack(first + i));
    end
    u_loss.wait_done(6000.0, "replay_window_full_tail_lost");

    // tail entries reused at once under NACK replays, then with the completion reads held back
    for (int held = 0; held < 2; held++) begin
      u_loss.fill_window(held ? "entry_reuse_owed_read" : "entry_reuse_manifest", 1, first);
      u_sink.hold_low = held;
      for (int i = 0; i < 48; i++) begin
        u_acker.push($realtime + 3 * i, u_loss.full_ack(first + i));
        if (i % 6 == 0) begin
          u_acker.push($realtime + 3 * i + 1, ack_word(u_receiver.seq_log[first + 48 + i], 0, 1));
        end
      end
      u_acker.automatic_acks = 1;
      u_control.wait_core(600);
      u_sink.hold_low = 0;
      for (int i = 48; i < entries; i++) begin
        if (i >= 96 || (i - 48) % 6 != 0) begin
          u_acker.push($realtime + 400.0, u_loss.full_ack(first + i));
        end
      end
      u_loss.wait_done(6000.0, held ? "entry_reuse_owed_read" : "entry_reuse_manifest");
    end

    // a freed entry wanted at once by a fresh packet and by a replay pick
    u_loss.fill_window("replay_fresh_entry_race", 1, first);
    for (int i = 0; i < 32; i++) begin
      u_acker.push($realtime + 25.0 * i, u_loss.full_ack(first + i));
      u_acker.push($realtime + 25.0 * i + (i % 8), ack_word(u_receiver.seq_log[first + 64 + i], 0, 1));
    end
    u_acker.automatic_acks = 1;
    for (int i = 32; i < entries; i++) begin
      if (i < 64 || i >= 96) begin
        u_acker.push($realtime + 900.0, u_loss.full_ack(first + i));
      end
    end
    u_loss.wait_done(6000.0, "replay_fresh_entry_race");

    // every entry times out once
    u_ring.read(REG_TIMEOUTS, timeouts_before);
    u_loss.fill_window("timeout_every_entry", 1, first);
    u_acker.automatic_acks = 1;
    u_loss.wait_done(10000.0, "timeout_every_entry");
    u_control.expect_timeouts("timeout_every_entry", timeouts_before, entries);

    u_source.min_gap = 0;
    u_control.drain(6000.0);
    u_control.check_counters(0);
  endtask

  // register ring, then the derivative's own ID
  task automatic ring();
    logic [31:0] id;
    u_resets.ring();
    u_score.note("case id_derivative");
    u_ring.read(REG_ID, id);
    $display("ID %h", id);
    if (id != ID_VALUE) begin
      u_score.error($sformatf("ID %h, the derivative's is %h", id, ID_VALUE));
    end
  endtask

endmodule
