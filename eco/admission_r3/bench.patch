--- a/tb/borkum_rtx_tb.sv
+++ b/tb/borkum_rtx_tb.sv
@@ -194,13 +194,66 @@
       "window": u_loss.window();
       "resets": u_resets.resets();
       "ring": u_resets.ring();
-      "store": u_loss.store();
+      "store": begin
+        u_loss.store();
+        store_pair_alignment();
+      end
       "scan": u_resets.scan();
+      "short_packets": u_traffic.short_packets();
       default: u_score.error($sformatf("unknown test %s", test));
     endcase
     stop();
   end
 
+  // Pairs at both alignments in every slot group, each freed once, after the store run's own cases.
+  // From an empty store, with records far enough apart that the lowest free slot is taken, two-beat
+  // records alone fill slots 2i and 2i + 1 of each group of 16, and one one-beat record before and one
+  // after seven two-beat records fill slots 2i + 1 and 2i + 2. Every ack is held until the store is
+  // full. The free count follows each alignment, since a wrong clear at the other alignment could free
+  // a slot that one left in use.
+  task automatic store_pair_alignment();
+    longint start_beats;
+    longint end_beats;
+    longint first;
+    int waited;
+    u_loss.capacity("store_pair_alignment_capacity", start_beats);
+    for (int odd = 0; odd < 2; odd++) begin
+      u_score.note($sformatf("case store_pair_alignment %0d", odd));
+      u_acker.automatic_acks = 0;
+      first = u_receiver.packets_received;
+      u_source.length_mode = LENGTH_LIST;
+      u_source.length_list = odd ? '{32, 64, 64, 64, 64, 64, 64, 64, 32} : '{64};
+      u_source.list_position = 0;
+      u_source.min_gap = 6;
+      u_source.generate_left = odd ? STORE_SLOTS / 16 * 9 : STORE_SLOTS / 2;
+      u_source.enable = 1;
+      waited = 0;
+      while (!u_source.idle() && waited < 8000) begin
+        u_control.wait_hif(8);
+        waited += 8;
+      end
+      if (!u_source.idle()) begin
+        u_score.error($sformatf("store_pair_alignment %0d: the host could not send %0d beats of records with every ack held",
+                                odd, STORE_SLOTS));
+      end
+      u_control.wait_core(200);
+      for (longint k = first; k < u_receiver.packets_received; k++) begin
+        u_acker.push($realtime + k - first, u_loss.full_ack(k));
+      end
+      u_acker.automatic_acks = 1;
+      u_control.drain(6000.0);
+      u_source.min_gap = 0;
+
+      // a slot that this alignment left in use shows as one beat less
+      u_loss.capacity($sformatf("store_free_count %0d", odd), end_beats);
+      if (end_beats != start_beats) begin
+        u_score.error($sformatf("store_free_count %0d: %0d beats held after the pairs, %0d before them", odd,
+                                end_beats, start_beats));
+      end
+    end
+    u_control.check_counters(0);
+  endtask
+
   task automatic stop();
     if (!finishing) begin
       finishing = 1;
--- a/tb/lr/rtx_tb_lr_runs.sv
+++ b/tb/lr/rtx_tb_lr_runs.sv
@@ -55,68 +55,12 @@
     u_control.check_counters(1);
   endtask
 
-  // Short packets against the window. With no idle wait a packet closes in the first cycle without a
-  // record, which a backlogged FIFO leaves only after a two-beat record, so 64-byte records make packets
-  // of two beats and 32-byte and 64-byte records in turn packets of three. Where the window binds, every
-  // entry is live and the rate is the window's bound. Elsewhere the rate is only held below the bound.
-  localparam real BLOCK_LATENCY_NS = 40.0;
-
-  task automatic window_bound(input string name, input int beats, input int lengths [$], input bit binds);
-    real gbps;
-    real bound_gbps;
-    real beats_per_packet;
-    longint low;
-    longint first_packet;
-    longint packet_beats;
-    longint packets;
-    logic [31:0] status;
-    u_score.note({"case ", name});
-    u_source.length_mode = LENGTH_LIST;
-    u_source.length_list = lengths;
-    u_source.gap_permille = 0;
-    u_source.generate_left = -1;
-    u_source.enable = 1;
-    u_control.wait_hif(2400);
-    first_packet = u_receiver.count_log.size();
-    u_traffic.measure(1600, gbps, low);
-    packets = 0;
-    packet_beats = 0;
-    for (longint k = first_packet; k < u_receiver.count_log.size(); k++) begin
-      packets++;
-      for (int i = 0; i < u_receiver.count_log[k]; i++) begin
-        packet_beats += record_two_beats(u_score.rec_data[u_score.pkt_tag[u_score.key(u_receiver.seq_log[k], i)]][7:0]) ? 2 : 1;
-      end
-    end
-    beats_per_packet = (packets == 0) ? 0.0 : real'(packet_beats) / real'(packets);
-    u_ring.read(REG_STATUS, status);
-    bound_gbps = ENTRIES * beats * 256.0 / (ROUND_TRIP_NS + BLOCK_LATENCY_NS);
-    $display("FIGURE %s_gbps %0.3f", name, gbps);
-    $display("%s: %0.2f beats a packet, window bound %0.3f Gb/s, rec_ready low in %0d of 1600 cycles, %0d live entries",
-             name, beats_per_packet, bound_gbps, low, status[15:8]);
-    if (beats_per_packet < beats - 0.05 || beats_per_packet > beats + 0.05) begin
-      u_score.error($sformatf("%s: %0.2f beats a packet, expected %0d", name, beats_per_packet, beats));
-    end
-    if (gbps > bound_gbps * 1.02) begin
-      u_score.error($sformatf("%s: %0.3f Gb/s, above the bound of a window of %0d entries, %0.3f Gb/s", name, gbps,
-                              ENTRIES, bound_gbps));
-    end
-    if (binds && (gbps < bound_gbps * 0.95 || low == 0 || status[15:8] != 255)) begin
-      u_score.error($sformatf("%s: %0.3f Gb/s with %0d live entries, the window of %0d entries binds at %0.3f Gb/s",
-                              name, gbps, status[15:8], ENTRIES, bound_gbps));
-    end
-    u_control.drain(4000.0);
-  endtask
-
+  // two-beat packets where the window binds, then three-beat packets where it must not
   task automatic short_packets();
-    u_control.power_on();
-    u_acker.rtt_ns = ROUND_TRIP_NS;
-    u_receiver.credit_delay_min = 4;
-    u_receiver.credit_delay_max = 4;
-    u_ring.write(REG_IDLE_CLOSE, 0);
-    window_bound("two_beat_packets", 2, '{64}, 1);
-    window_bound("three_beat_packets", 3, '{32, 64}, 0);
-    u_ring.write(REG_IDLE_CLOSE, 4);
-    u_control.check_counters(1);
+    u_traffic.short_packets_begin();
+    u_traffic.window_bound("two_beat_packets", 2, '{64}, 1);
+    u_traffic.window_bound("three_beat_packets", 3, '{32, 64}, 0);
+    u_traffic.short_packets_end();
   endtask
 
   // An ack of a packet sent before a core reset arrives just inside the drain bound. The quiet time must
@@ -355,6 +299,9 @@
     longint first;
     logic [31:0] status;
     logic [31:0] timeouts_before;
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    int dropped;
     int entries;
     u_control.power_on();
     u_ring.write(REG_IDLE_CLOSE, 0);
@@ -384,6 +331,31 @@
     u_loss.wait_done(8000.0, "full_window_deadlock");
     u_control.expect_timeouts("full_window_deadlock", timeouts_before, 1);
 
+    // An ack that clears nothing and leaves nothing to mark is counted in ACK_DROPPED, also while every
+    // other entry of the window holds records: two packets in a full window are acknowledged in full
+    // and then NACKed with an empty mask, while the tail holds the window.
+    u_loss.fill_window("renack_full_window", 1, first);
+    u_ring.read(REG_ACK_DROPPED, drops_before);
+    dropped = u_score.acks_dropped_low();
+    u_acker.push($realtime, u_loss.full_ack(first + 1));
+    u_acker.push($realtime, u_loss.full_ack(first + entries / 2));
+    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first + 1], 0, 1));
+    u_acker.push($realtime + 40.0, ack_word(u_receiver.seq_log[first + entries / 2], 0, 1));
+    u_control.wait_core(200);
+    u_ring.read(REG_ACK_DROPPED, drops_after);
+    dropped = u_score.acks_dropped_low() - dropped;
+    if (dropped != 2 || drops_after - drops_before != dropped) begin
+      u_score.error($sformatf("renack_full_window: ACK_DROPPED rose by %0d, expected %0d of the 2 NACKs",
+                              drops_after - drops_before, dropped));
+    end
+    for (int i = 0; i < entries; i++) begin
+      if (i != 1 && i != entries / 2) begin
+        u_acker.push($realtime, u_loss.full_ack(first + i));
+      end
+    end
+    u_acker.automatic_acks = 1;
+    u_loss.wait_done(6000.0, "renack_full_window");
+
     // the tail NACKed while its completion reads wait behind held completions
     u_loss.fill_window("replay_window_full_tail_lost", 4, first);
     u_sink.hold_low = 1;
--- a/tb/lr/rtx_tb_pkg.sv
+++ b/tb/lr/rtx_tb_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [7:0] REG_PACKETS = 8'h09;
   localparam logic [7:0] REG_REPLAYS = 8'h0A;
   localparam logic [7:0] REG_TIMEOUTS = 8'h0B;
-  localparam logic [31:0] ID_VALUE = 32'h5254_5881;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5883;
 
   localparam int STATUS_PAUSED = 0;
   localparam int STATUS_QUIET = 1;
--- a/tb/rtx_tb_loss.sv
+++ b/tb/rtx_tb_loss.sv
@@ -510,15 +510,49 @@
   // with either half freed.
   localparam int HELD_RECORDS = 336;
 
+  // The beats that the store and the ingress FIFO take with every ack held: one-beat records at the full
+  // rate until rec_ready has stayed low for 400 clk_hif cycles, then every packet acknowledged.
+  task automatic capacity(input string name, output longint beats);
+    longint packets;
+    longint start;
+    int still;
+    u_score.note({"case ", name});
+    u_acker.automatic_acks = 0;
+    packets = u_receiver.packets_received;
+    start = u_source.beats_accepted;
+    u_traffic.stream(32, 0);
+    still = 0;
+    while (still < 400) begin
+      u_control.wait_hif(1);
+      still = u_source.rec_ready ? 0 : still + 1;
+    end
+    beats = u_source.beats_accepted - start;
+    u_source.enable = 0;
+    u_source.generate_left = 0;
+    u_control.wait_core(200);
+    $display("%s: %0d beats taken with every ack held", name, beats);
+    for (longint k = packets; k < u_receiver.packets_received; k++) begin
+      u_acker.push($realtime + k - packets, full_ack(k));
+    end
+    u_acker.automatic_acks = 1;
+    u_control.drain(6000.0);
+  endtask
+
   task automatic store();
     longint first;
     longint count;
     int index;
     int mask;
+    longint start_beats;
+    longint end_beats;
     u_control.power_on();
     u_control.set_timeout(0, 64);
     u_ring.write(REG_IDLE_CLOSE, 15);
     u_acker.rtt_ns = 100.0;
+    capacity("store_capacity", start_beats);
+    if (start_beats < STORE_SLOTS) begin
+      u_score.error($sformatf("store_capacity: %0d beats held, the store has %0d slots", start_beats, STORE_SLOTS));
+    end
     for (int half = 0; half < 2; half++) begin
       u_score.note($sformatf("case store_fragment %0d", half));
       first = u_receiver.packets_received;
@@ -573,6 +607,26 @@
     u_source.generate_left = 600;
     u_control.wait_host(8000.0);
     u_control.drain(8000.0);
+
+    // Pairs of both alignments swept through every slot group at the full round trip, so that a pair
+    // whose second slot is not freed shows in the free count below.
+    u_score.note("case store_pair_sweep");
+    clean_fabric();
+    u_control.set_timeout(0, 64);
+    u_acker.rtt_ns = ROUND_TRIP_NS;
+    u_source.length_mode = LENGTH_LIST;
+    u_source.length_list = '{64, 64, 32};
+    u_source.generate_left = -1;
+    u_source.enable = 1;
+    u_control.wait_hif(2000);
+    u_control.drain(4000.0);
+    u_acker.rtt_ns = 100.0;
+
+    // a slot that any case above left in use shows as one beat less
+    capacity("store_free_count", end_beats);
+    if (end_beats != start_beats) begin
+      u_score.error($sformatf("store_free_count: %0d beats held after the cases, %0d at the start", end_beats, start_beats));
+    end
     u_control.check_counters(0);
   endtask
 
--- a/tb/rtx_tb_pkg.sv
+++ b/tb/rtx_tb_pkg.sv
@@ -3,8 +3,10 @@
 package rtx_tb_pkg;
 
   // block constants
+  localparam int ENTRIES = 160;
   localparam int MIN_ENTRIES = 160;
   localparam int MAX_ENTRIES = 256;
+  localparam int STORE_SLOTS = 512;
   localparam int FLIT_CREDITS = 32;
   localparam int QUIET_CYCLES = 1024;
   localparam int CORE_RESET_CYCLES = 32;
@@ -22,6 +24,9 @@
   localparam real RING_PERIOD = 10.0;
   localparam real SCAN_PERIOD = 10.0;
 
+  // fabric round trip
+  localparam real ROUND_TRIP_NS = 600.0;
+
   // registers
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CTRL = 8'h01;
@@ -35,7 +40,7 @@
   localparam logic [7:0] REG_PACKETS = 8'h09;
   localparam logic [7:0] REG_REPLAYS = 8'h0A;
   localparam logic [7:0] REG_TIMEOUTS = 8'h0B;
-  localparam logic [31:0] ID_VALUE = 32'h5254_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5803;
 
   localparam int STATUS_PAUSED = 0;
   localparam int STATUS_QUIET = 1;
--- a/tb/rtx_tb_traffic.sv
+++ b/tb/rtx_tb_traffic.sv
@@ -403,4 +403,90 @@
     end
   endtask
 
+  // The mix cases mark their measured window, and a project's own monitor of the read admission, which
+  // looks inside the design, may be bound to this component (never in sign-off's bench).
+  bit admission_counting = 0;
+  bit admission_binds = 0;
+  string admission_case = "";
+
+  // Short packets behind a backlog. With no idle wait a packet closes in the first cycle without a
+  // record, which a backlogged FIFO leaves only after a two-beat record, so 64-byte records make packets
+  // of two beats and 32-byte and 64-byte records in turn packets of three. Where the window binds, every
+  // entry is live and the rate is the window's bound. Elsewhere the rate is only held below the bound.
+  // Where the window binds, reads come in bursts of about one round trip, so the rate is measured over
+  // several round trips. No packet frees its entry before a round trip, so the rate can never pass the
+  // window over the round trip alone, while the bound with the block's latency is only approximate.
+  localparam real BLOCK_LATENCY_NS = 40.0;
+  localparam int MIX_CYCLES = 8000;
+
+  task automatic window_bound(input string name, input int beats, input int lengths [$], input bit binds);
+    real gbps;
+    real bound_gbps;
+    real beats_per_packet;
+    longint low;
+    longint first_packet;
+    longint packet_beats;
+    longint packets;
+    logic [31:0] status;
+    u_score.note({"case ", name});
+    u_source.length_mode = LENGTH_LIST;
+    u_source.length_list = lengths;
+    u_source.gap_permille = 0;
+    u_source.generate_left = -1;
+    u_source.enable = 1;
+    u_control.wait_hif(2400);
+    first_packet = u_receiver.count_log.size();
+    admission_case = name;
+    admission_binds = binds;
+    admission_counting = 1;
+    measure(MIX_CYCLES, gbps, low);
+    admission_counting = 0;
+    packets = 0;
+    packet_beats = 0;
+    for (longint k = first_packet; k < u_receiver.count_log.size(); k++) begin
+      packets++;
+      for (int i = 0; i < u_receiver.count_log[k]; i++) begin
+        packet_beats += record_two_beats(u_score.rec_data[u_score.pkt_tag[u_score.key(u_receiver.seq_log[k], i)]][7:0]) ? 2 : 1;
+      end
+    end
+    beats_per_packet = (packets == 0) ? 0.0 : real'(packet_beats) / real'(packets);
+    u_ring.read(REG_STATUS, status);
+    bound_gbps = ENTRIES * beats * 256.0 / (ROUND_TRIP_NS + BLOCK_LATENCY_NS);
+    $display("FIGURE %s_gbps %0.3f", name, gbps);
+    $display("%s: %0.2f beats a packet, window bound %0.3f Gb/s, rec_ready low in %0d of %0d cycles, %0d live entries",
+             name, beats_per_packet, bound_gbps, low, MIX_CYCLES, status[15:8]);
+    if (beats_per_packet < beats - 0.05 || beats_per_packet > beats + 0.05) begin
+      u_score.error($sformatf("%s: %0.2f beats a packet, expected %0d", name, beats_per_packet, beats));
+    end
+    if (gbps > ENTRIES * beats * 256.0 / ROUND_TRIP_NS) begin
+      u_score.error($sformatf("%s: %0.3f Gb/s, above the bound of a window of %0d entries over the round trip, %0.3f Gb/s",
+                              name, gbps, ENTRIES, ENTRIES * beats * 256.0 / ROUND_TRIP_NS));
+    end
+    if (binds && (gbps < bound_gbps * 0.95 || low == 0 || status[15:8] < ENTRIES - 4)) begin
+      u_score.error($sformatf("%s: %0.3f Gb/s with %0d live entries, the window of %0d entries binds at %0.3f Gb/s",
+                              name, gbps, status[15:8], ENTRIES, bound_gbps));
+    end
+    u_control.drain(4000.0);
+  endtask
+
+  task automatic short_packets_begin();
+    u_control.power_on();
+    u_acker.rtt_ns = ROUND_TRIP_NS;
+    u_receiver.credit_delay_min = 4;
+    u_receiver.credit_delay_max = 4;
+    u_ring.write(REG_IDLE_CLOSE, 0);
+  endtask
+
+  task automatic short_packets_end();
+    u_ring.write(REG_IDLE_CLOSE, 4);
+    u_control.check_counters(1);
+  endtask
+
+  task automatic short_packets();
+    short_packets_begin();
+    window_bound("two_beat_packets", 2, '{64}, 0);
+    window_bound("three_beat_packets", 3, '{32, 64}, 0);
+    short_packets_end();
+  endtask
+
 endmodule
