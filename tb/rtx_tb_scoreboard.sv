`timescale 1ns/1ps

module rtx_tb_scoreboard;
  import rtx_tb_pkg::*;

  // failures
  int errors = 0;
  int error_limit = 20;

  function automatic void error(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // +trace_from_ns and +trace_to_ns print every transfer in a window
  real trace_from_ns = -1.0;
  real trace_to_ns = -1.0;

  initial begin
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
  end

  function automatic void trace(input string message);
    if (trace_from_ns >= 0.0 && $realtime >= trace_from_ns && (trace_to_ns < 0.0 || $realtime <= trace_to_ns)) begin
      $display("[%0.3f ns] trace %s", $realtime, message);
    end
  endfunction

  // records by tag
  logic [511:0] rec_data [int unsigned];
  int rec_rsn [int unsigned];
  int rec_state [int unsigned];
  int rec_seq [int unsigned];
  int rec_index [int unsigned];
  bit rec_optional [int unsigned];
  realtime rec_accept_ns [int unsigned];
  int unsigned fresh_queue [$];
  int unsigned rsn_tag [int];
  int unsigned void_list [$];
  int unsigned dropped_list [$];
  int next_rsn = 0;

  // packets by sequence number, since the last core reset
  bit pkt_replay [int];
  int pkt_count [int];
  int pkt_origin [int];
  int pkt_acked [int];
  bit pkt_nacked [int];
  bit pkt_retired [int];
  realtime pkt_end_ns [int];
  realtime pkt_replayed_ns [int];
  int unsigned pkt_tag [int];
  int pkt_first_ack [int];
  realtime pkt_close_low_ns [int];
  realtime pkt_settled_ns [int];
  bit pkt_by_timeout [int];

  // TIMEOUT and TICK_DIV (in cycles) since the last core reset, each from the time it may take effect
  realtime setting_from_ns [$];
  int setting_ticks [$];
  int setting_cycles [$];

  // packet being received
  int current_seq = 0;
  bit current_replay = 0;
  int current_origin = -1;
  int current_origin_index = -1;
  int current_records = 0;
  int expected_seq = -1;
  int seq_missing [int];
  int entries = 0;

  // acks
  int ack_index = 0;
  bit ack_new_bits [int];
  bit ack_effective [int];
  int last_cpl_key = -1;

  // figures since the last core reset
  int packets = 0;
  int replays = 0;
  int replays_by_timeout = 0;
  int fresh_records = 0;
  int completions = 0;
  int len_errors = 0;
  int acks_accepted = 0;
  int acks_certain_drop = 0;
  int acks_outside = 0;
  int acks_quiet = 0;
  int acks_renack = 0;
  int acks_marking = 0;
  bit completions_lossy = 0;

  // reset windows
  bit void_window = 0;
  realtime hif_window_end = 0.0;

  // checks that the tests switch
  bit latency_check = 0;
  real latency_bound_ns = 0.0;
  real latency_max_ns = 0.0;
  int latency_records = 0;
  real timeout_min_ns = -1.0;

  function automatic int key(input int seq, input int index);
    return seq * 8 + index;
  endfunction

  // host side
  function automatic void accept(input int unsigned tag, input logic [511:0] data, input realtime at);
    trace($sformatf("record tag %0h length %0d RSN %0d", tag, data[7:0], next_rsn));
    rec_data[tag] = data;
    rec_accept_ns[tag] = at;
    rec_optional[tag] = 0;
    rec_seq[tag] = -1;
    rec_index[tag] = -1;
    if (clamp_length(data[7:0]) != data[7:0]) begin
      len_errors++;
    end
    if (void_window) begin
      rec_state[tag] = REC_VOID;
      rec_rsn[tag] = -1;
      void_list.push_back(tag);
      return;
    end
    if (rsn_tag.exists(next_rsn)) begin
      error($sformatf("RSN %0d would be given twice (tag %0h)", next_rsn, tag));
    end
    rec_state[tag] = REC_QUEUED;
    rec_rsn[tag] = next_rsn;
    rsn_tag[next_rsn] = tag;
    next_rsn = (next_rsn + 1) & 16'hffff;
    fresh_queue.push_back(tag);
  endfunction

  // fabric side
  // Packets leave in the order they close, not of their numbers: a replay takes its number at the pick,
  // and a fresh packet that opens while the replay is fetched may leave first.
  localparam int MAX_REORDER = 8;

  function automatic void packet_begin(input int seq, input int entry, input bit replay);
    int expected_entry;
    int ahead;
    trace($sformatf("packet %0d entry %0d%s begins", seq, entry, replay ? " replay" : ""));
    foreach (seq_missing[missing]) begin
      seq_missing[missing]++;
      if (seq_missing[missing] > MAX_REORDER) begin
        error($sformatf("packet sequence number %0d skipped", missing));
        seq_missing.delete(missing);
      end
    end
    // the number of entries shows when the entry field first wraps
    if (entries == 0 && entry != seq && seq - entry >= MIN_ENTRIES && seq - entry <= MAX_ENTRIES) begin
      entries = seq - entry;
      note($sformatf("the entry field wraps after %0d packets", entries));
    end
    expected_entry = (entries == 0) ? seq : seq % entries;
    if (entry != expected_entry) begin
      error($sformatf("packet %0d names entry %0d, expected %0d", seq, entry, expected_entry));
    end
    if (expected_seq >= 0) begin
      ahead = seq_distance(expected_seq, seq);
      if (seq_missing.exists(seq)) begin
        seq_missing.delete(seq);
      end else if (ahead <= MAX_REORDER) begin
        for (int i = 0; i < ahead; i++) begin
          seq_missing[(expected_seq + i) & 16'hffff] = 0;
        end
        expected_seq = (seq + 1) & 16'hffff;
      end else begin
        error($sformatf("packet sequence number %0d, expected %0d", seq, expected_seq));
        expected_seq = (seq + 1) & 16'hffff;
      end
    end else begin
      if (seq != 0) begin
        error($sformatf("first packet after a core reset has sequence number %0d", seq));
      end
      expected_seq = (seq + 1) & 16'hffff;
    end
    if (pkt_count.exists(seq)) begin
      error($sformatf("packet sequence number %0d used twice", seq));
    end
    current_seq = seq;
    current_replay = replay;
    current_origin = -1;
    current_origin_index = -1;
    current_records = 0;
    pkt_replay[seq] = replay;
    pkt_close_low_ns[seq] = 0.0;
    pkt_acked[seq] = 0;
    pkt_nacked[seq] = 0;
    pkt_retired[seq] = 0;
    pkt_origin[seq] = -1;
  endfunction

  function automatic void packet_record(input int index, input logic [511:0] bits, input int granules,
                                        input realtime first_ns);
    int unsigned tag;
    logic [511:0] mask;
    real latency;
    int origin;
    tag = record_tag(bits);
    current_records = index + 1;
    trace($sformatf("packet %0d record %0d tag %0h first granule at %0.3f", current_seq, index, tag, first_ns));
    if (!rec_data.exists(tag)) begin
      error($sformatf("packet %0d record %0d carries unknown tag %0h", current_seq, index, tag));
      return;
    end
    mask = granule_mask(granules);
    if (granules != record_granules(rec_data[tag][7:0]) || (bits & mask) != (rec_data[tag] & mask)) begin
      error($sformatf("packet %0d record %0d (tag %0h) differs from the record sent", current_seq, index, tag));
    end
    pkt_tag[key(current_seq, index)] = tag;

    // fresh records come in ingress order
    if (!current_replay) begin
      if (fresh_queue.size() == 0 || fresh_queue[0] != tag) begin
        error($sformatf("fresh packet %0d record %0d is tag %0h (state %0d), expected %s", current_seq,
                        index, tag, rec_state[tag],
                        fresh_queue.size() ? $sformatf("%0h", fresh_queue[0]) : "none"));
        return;
      end
      void'(fresh_queue.pop_front());
      // a packet closes after its last record was taken from the host
      if (rec_accept_ns[tag] > pkt_close_low_ns[current_seq]) begin
        pkt_close_low_ns[current_seq] = rec_accept_ns[tag];
      end
      rec_state[tag] = REC_SENT;
      rec_seq[tag] = current_seq;
      rec_index[tag] = index;
      fresh_records++;
      if (latency_check) begin
        latency = first_ns - rec_accept_ns[tag];
        latency_records++;
        if (latency > latency_max_ns) begin
          latency_max_ns = latency;
        end
        if (latency > latency_bound_ns) begin
          error($sformatf("record tag %0h took %0.3f ns to the east port, bound %0.3f ns", tag, latency,
                          latency_bound_ns));
        end
      end
      return;
    end

    // a replay carries unacknowledged records of one earlier packet
    if (rec_state[tag] != REC_SENT) begin
      error($sformatf("replay packet %0d carries tag %0h in state %0d", current_seq, tag, rec_state[tag]));
      return;
    end
    origin = rec_seq[tag];
    if (current_origin < 0) begin
      current_origin = origin;
      pkt_origin[current_seq] = origin;
      if (pkt_retired[origin]) begin
        error($sformatf("packet %0d replayed a second time", origin));
      end
      pkt_retired[origin] = 1;
      pkt_replayed_ns[origin] = $realtime;
      pkt_close_low_ns[current_seq] = pkt_close_low_ns[origin];
      if (!pkt_nacked[origin]) begin
        replays_by_timeout++;
        pkt_by_timeout[origin] = 1;
        if (timeout_min_ns < 0.0) begin
          error($sformatf("packet %0d replayed without a NACK while the timeout is off", origin));
        end else if ($realtime - pkt_end_ns[origin] < timeout_min_ns) begin
          error($sformatf("packet %0d replayed %0.1f ns after it was sent, before its timeout", origin,
                          $realtime - pkt_end_ns[origin]));
        end
      end
    end else if (origin != current_origin) begin
      error($sformatf("replay packet %0d mixes records of packets %0d and %0d", current_seq, current_origin,
                      origin));
    end

    // replayed records keep their order in the packet they came from
    if (rec_index[tag] <= current_origin_index) begin
      error($sformatf("replay packet %0d takes record %0d of packet %0d after record %0d", current_seq,
                      rec_index[tag], origin, current_origin_index));
    end
    current_origin_index = rec_index[tag];
    rec_seq[tag] = current_seq;
    rec_index[tag] = index;
  endfunction

  function automatic void packet_end(input realtime at);
    int origin;
    int taken;
    pkt_count[current_seq] = current_records;
    pkt_end_ns[current_seq] = at;
    packets++;
    if (!current_replay) begin
      return;
    end
    replays++;
    origin = current_origin;
    if (origin < 0) begin
      return;
    end

    // every record of the origin that no accepted ack covered must be in the replay
    taken = 0;
    for (int i = 0; i < current_records; i++) begin
      if (pkt_tag.exists(key(current_seq, i)) && rec_seq[pkt_tag[key(current_seq, i)]] == current_seq) begin
        taken |= 1 << rec_index_in(origin, pkt_tag[key(current_seq, i)]);
      end
    end
    for (int i = 0; i < pkt_count[origin]; i++) begin
      if (!taken[i] && !pkt_acked[origin][i]) begin
        error($sformatf("replay packet %0d of packet %0d leaves out unacknowledged record %0d", current_seq,
                        origin, i));
      end
    end
  endfunction

  function automatic int rec_index_in(input int seq, input int unsigned tag);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if (pkt_tag.exists(key(seq, i)) && pkt_tag[key(seq, i)] == tag) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic void ack_accepted(input logic [63:0] word, input realtime at);
    int seq;
    int mask;
    int full;
    int fresh_bits;
    bit nack;
    seq = word[15:0];
    mask = word[23:16];
    nack = word[24];
    ack_index++;
    trace($sformatf("ack %0d packet %0d mask %02h%s", ack_index, seq, mask, nack ? " nack" : ""));
    acks_accepted++;
    if ($realtime < u_receiver.no_flit_before) begin
      acks_quiet++;
      return;
    end
    if (!pkt_count.exists(seq) || pkt_retired[seq]) begin
      acks_certain_drop++;
      acks_outside++;
      return;
    end
    full = (1 << pkt_count[seq]) - 1;
    fresh_bits = mask & full & ~pkt_acked[seq];
    if (fresh_bits != 0) begin
      ack_new_bits[ack_index] = 1;
      for (int i = 0; i < MAX_RECORDS; i++) begin
        if (fresh_bits[i]) begin
          pkt_first_ack[key(seq, i)] = ack_index;
          if (at < hif_window_end) begin
            rec_optional[pkt_tag[key(seq, i)]] = 1;
          end
        end
      end
      pkt_acked[seq] |= fresh_bits;
    end
    // a NACK that leaves records unacknowledged marks the packet, also when it is marked already
    if (nack && (full & ~pkt_acked[seq]) != 0) begin
      // A packet that was never marked cannot have been picked, so the NACK certainly marks it.
      if (fresh_bits == 0 && (pkt_nacked[seq] || timeout_possible(seq, at))) begin
        acks_marking++;
        acks_renack += pkt_nacked[seq];
      end
      pkt_nacked[seq] = 1;
      if (!pkt_settled_ns.exists(seq)) begin
        pkt_settled_ns[seq] = at;
      end
    end else if (fresh_bits == 0) begin
      acks_certain_drop++;
    end
    if ((full & ~pkt_acked[seq]) == 0 && !pkt_settled_ns.exists(seq)) begin
      pkt_settled_ns[seq] = at;
    end
  endfunction

  // timeout count
  // An accepted ack reaches the ack table within a few cycles, and a timeout marks only a packet that is
  // neither marked nor fully acknowledged, so a packet can be counted only while it is unsettled.
  localparam int ACK_APPLY_CYCLES = 16;

  function automatic void timeout_setting(input int ticks, input int cycles);
    setting_from_ns.push_back($realtime);
    setting_ticks.push_back(ticks);
    setting_cycles.push_back(cycles);
  endfunction

  function automatic void timeout_settings_reset();
    setting_from_ns.delete();
    setting_ticks.delete();
    setting_cycles.delete();
    timeout_setting(32, 64);
  endfunction

  // whether the packet's age can have reached the shortest timeout in force before it settled
  function automatic bit timeout_possible(input int seq, input realtime settled);
    realtime start;
    realtime finish;
    int ticks;
    int cycles;
    start = pkt_close_low_ns[seq];
    finish = settled + ACK_APPLY_CYCLES * u_control.core_period;
    ticks = 0;
    cycles = 0;
    for (int i = 0; i < setting_from_ns.size(); i++) begin
      if (setting_from_ns[i] > finish) begin
        break;
      end
      if (i + 1 < setting_from_ns.size() && setting_from_ns[i + 1] <= start) begin
        continue;
      end
      if (setting_ticks[i] != 0 && (ticks == 0 || setting_ticks[i] < ticks)) begin
        ticks = setting_ticks[i];
      end
      if (cycles == 0 || setting_cycles[i] < cycles) begin
        cycles = setting_cycles[i];
      end
    end
    if (ticks == 0) begin
      return 0;
    end
    return finish - start >= ((ticks - 1) * cycles - 8) * u_control.core_period;
  endfunction

  // every packet replayed without a NACK was marked by its timeout, and any other packet may have been
  // marked and then fully acknowledged before the pick, or NACKed after the mark
  function automatic int timeouts_high();
    int count;
    count = replays_by_timeout;
    foreach (pkt_count[seq]) begin
      if (!pkt_by_timeout.exists(seq)
          && timeout_possible(seq, pkt_settled_ns.exists(seq) ? pkt_settled_ns[seq] : $realtime)) begin
        count++;
      end
    end
    return count;
  endfunction

  // host side
  function automatic void completion(input logic [63:0] word);
    int rsn;
    int seq;
    int index;
    int ack;
    int order;
    int unsigned tag;
    rsn = word[15:0];
    seq = word[31:16];
    trace($sformatf("completion RSN %0d packet %0d%s", rsn, seq, word[32] ? " replay" : ""));
    if (word[63:33] != 0) begin
      error($sformatf("completion %h has bits 63:33 set", word));
    end
    if (!rsn_tag.exists(rsn)) begin
      error($sformatf("completion of RSN %0d (packet %0d), which is not outstanding", rsn, seq));
      return;
    end
    tag = rsn_tag[rsn];
    if (rec_state[tag] == REC_VOID && !void_window) begin
      error($sformatf("completion of RSN %0d after the core reset that discarded it", rsn));
      return;
    end
    if (rec_state[tag] == REC_QUEUED || rec_seq[tag] < 0) begin
      error($sformatf("completion of RSN %0d before the record was sent", rsn));
      return;
    end
    if (seq != rec_seq[tag]) begin
      error($sformatf("completion of RSN %0d names packet %0d, the record was last sent in packet %0d", rsn,
                      seq, rec_seq[tag]));
      return;
    end
    index = rec_index[tag];
    if (!pkt_first_ack.exists(key(seq, index))) begin
      error($sformatf("completion of RSN %0d (packet %0d record %0d) before an ack covered it", rsn, seq,
                      index));
      return;
    end
    if (word[32] != pkt_replay[seq]) begin
      error($sformatf("completion of RSN %0d has replay bit %0d, packet %0d is %s", rsn, word[32], seq,
                      pkt_replay[seq] ? "a replay" : "fresh"));
    end
    ack = pkt_first_ack[key(seq, index)];
    ack_effective[ack] = 1;
    order = ack * 8 + index;
    if (rec_state[tag] != REC_VOID) begin
      if (order <= last_cpl_key) begin
        error($sformatf("completion of RSN %0d (ack %0d record %0d) out of order", rsn, ack, index));
      end
      last_cpl_key = order;
      completions++;
    end
    rec_state[tag] = REC_DONE;
    rsn_tag.delete(rsn);
  endfunction

  // resets
  function automatic void core_reset_begin();
    foreach (rec_state[tag]) begin
      if (rec_state[tag] == REC_QUEUED || rec_state[tag] == REC_SENT) begin
        rec_state[tag] = REC_VOID;
        void_list.push_back(tag);
      end
    end
    fresh_queue.delete();
    void_window = 1;
  endfunction

  function automatic void core_reset_end();
    void_window = 0;
    rsn_tag.delete();
    pkt_replay.delete();
    pkt_count.delete();
    pkt_origin.delete();
    pkt_acked.delete();
    pkt_nacked.delete();
    pkt_retired.delete();
    pkt_end_ns.delete();
    pkt_replayed_ns.delete();
    pkt_tag.delete();
    pkt_first_ack.delete();
    pkt_close_low_ns.delete();
    pkt_settled_ns.delete();
    pkt_by_timeout.delete();
    expected_seq = -1;
    seq_missing.delete();
    next_rsn = 0;
    packets = 0;
    replays = 0;
    replays_by_timeout = 0;
    fresh_records = 0;
    len_errors = 0;
    acks_accepted = 0;
    acks_certain_drop = 0;
    acks_outside = 0;
    acks_quiet = 0;
    acks_renack = 0;
    acks_marking = 0;
    completions_lossy = 0;
    ack_new_bits.delete();
    ack_effective.delete();
  endfunction

  function automatic void hif_reset_begin();
    foreach (rec_state[tag]) begin
      if (rec_state[tag] == REC_QUEUED || rec_state[tag] == REC_SENT) begin
        rec_optional[tag] = 1;
      end
    end
    completions_lossy = 1;
    hif_window_end = 1.0e12;
  endfunction

  // completions of acks taken up to 200 ns after the reset may still be lost in the FIFO handshake
  function automatic void hif_reset_end();
    hif_window_end = $realtime + 200.0;
  endfunction

  // records past NEXT_RSN never left the FIFO and are sent again
  function automatic void resolve_next_rsn(input int value);
    int first;
    int unsigned tag;
    first = fresh_queue.size() ? rec_rsn[fresh_queue[0]] : next_rsn;
    if (seq_distance(first, value) > seq_distance(first, next_rsn)) begin
      error($sformatf("NEXT_RSN is %0d, expected between %0d and %0d", value, first, next_rsn));
      return;
    end
    while (fresh_queue.size() && seq_distance(first, rec_rsn[fresh_queue[$]]) >= seq_distance(first, value)) begin
      tag = fresh_queue.pop_back();
      rec_state[tag] = REC_DROPPED;
      rsn_tag.delete(rec_rsn[tag]);
      dropped_list.push_back(tag);
    end
    next_rsn = value;
  endfunction

  // end of a run
  function automatic int must_complete();
    int count;
    count = 0;
    foreach (rec_state[tag]) begin
      if ((rec_state[tag] == REC_QUEUED || rec_state[tag] == REC_SENT) && !rec_optional[tag]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_unfinished();
    int shown;
    shown = 0;
    foreach (rec_state[tag]) begin
      if ((rec_state[tag] == REC_QUEUED || rec_state[tag] == REC_SENT) && !rec_optional[tag]) begin
        if (shown < 8) begin
          error($sformatf("record tag %0h RSN %0d never completed (state %0d, packet %0d)", tag, rec_rsn[tag],
                          rec_state[tag], rec_seq[tag]));
        end
        shown++;
      end
    end
  endfunction

  // acks with new bits are dropped exactly when no completion came of them
  function automatic int acks_dropped_low();
    int count;
    count = acks_certain_drop;
    foreach (ack_new_bits[index]) begin
      if (!ack_effective.exists(index)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int acks_dropped_high();
    return acks_dropped_low() + acks_marking;
  endfunction

endmodule
