`timescale 1ns/1ps

module rtx_tb_traffic;
  import rtx_tb_pkg::*;

  // Bound on a record's latency from its last beat taken at rec_* to its first granule sampled on flit_data:
  // two clk_hif cycles to write the beat and publish the record count, three clk_core cycles to pass the
  // two synchronizer stages after up to one cycle of phase, one cycle for a read that waits behind the
  // second beat of an earlier two-beat record, the read cycle and the eight stages to the east port
  // register, and one cycle until the bench samples the port.
  localparam real LATENCY_BOUND_NS = 2 * HIF_PERIOD + (3 + 1 + 1 + 8 + 1) * 1.0;


  task automatic measure(input int cycles, output real gbps, output longint ready_low);
    longint beats;
    longint low;
    beats = u_source.beats_accepted;
    low = u_source.ready_low_cycles;
    u_control.wait_hif(cycles);
    gbps = real'(u_source.beats_accepted - beats) * 256.0 / (real'(cycles) * HIF_PERIOD);
    ready_low = u_source.ready_low_cycles - low;
  endtask

  task automatic stream(input int length, input int gap);
    u_source.length_mode = LENGTH_FIXED;
    u_source.fixed_length = length;
    u_source.gap_permille = gap;
    u_source.beat_gap_permille = 0;
    u_source.generate_left = -1;
    u_source.enable = 1;
  endtask

  task automatic wait_sent(input real limit_ns);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (!u_source.idle() && $realtime < give_up) begin
      u_control.wait_hif(8);
    end
    if (!u_source.idle()) begin
      u_score.error("the host could not send its records");
    end
  endtask

  // workload: 32-byte records at full rate against a 600 ns round trip
  task automatic workload();
    real gbps;
    longint low;
    longint flits;
    u_control.power_on();
    u_acker.rtt_ns = 600.0;
    u_receiver.credit_delay_min = 4;
    u_receiver.credit_delay_max = 4;
    stream(32, 0);
    u_control.wait_hif(1600);

    // egress with 32-byte records
    u_score.note("case workload_rate");
    flits = u_receiver.flits;
    measure(1600, gbps, low);
    $display("FIGURE ingress_gbps %0.3f", gbps);
    $display("egress flits per clk_core cycle %0.3f", real'(u_receiver.flits - flits) / (1600 * HIF_PERIOD));
    if (low != 0) begin
      u_score.error($sformatf("workload: rec_ready low in %0d of 1600 cycles", low));
    end

    // waiting record does not stall the store
    u_score.note("case nack_full_rate");
    u_acker.periodic_nack = 8;
    u_control.wait_hif(1000);
    measure(1600, gbps, low);
    $display("ingress with a NACK every 8 packets %0.3f Gb/s", gbps);
    if (low != 0) begin
      u_score.error($sformatf("nack_full_rate: rec_ready low in %0d of 1600 cycles", low));
    end
    u_acker.periodic_nack = 0;

    // store that fills once
    u_score.note("case store_fill_recovery");
    u_acker.hold = 1;
    #50.0;
    u_acker.hold = 0;
    measure(800, gbps, low);
    $display("ingress after a 50 ns ack stall %0.3f Gb/s, %0d cycles not ready", gbps, low);
    measure(800, gbps, low);
    if (low != 0) begin
      u_score.error($sformatf("store_fill_recovery: rec_ready low in %0d of 800 cycles 1 us after the stall", low));
    end

    u_control.drain(4000.0);
    u_control.check_counters(1);
  endtask

  // directed vectors from the reference model, one record per packet
  task automatic directed();
    logic [515:0] records [0:63];
    logic [259:0] flits [0:255];
    logic [67:0] acks [0:63];
    logic [67:0] completions [0:63];
    int flit_position;
    int ack_position;
    int seq_offset;
    int entry_offset;
    int expected_completions;
    longint packets;
    bit first;
    logic [31:0] value;

    for (int i = 0; i < 64; i++) begin
      records[i] = '0;
      acks[i] = '0;
      completions[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      flits[i] = '0;
    end
    $readmemh("tests/cases/directed_records.hex", records);
    $readmemh("tests/cases/directed_flits.hex", flits);
    $readmemh("tests/cases/directed_acks.hex", acks);
    $readmemh("tests/cases/directed_completions.hex", completions);
    if (records[0][515:512] == 0 || flits[0][259:256] == 0) begin
      u_score.error("directed vectors missing in tests/cases");
      return;
    end

    u_score.note("case directed_vectors");
    u_ring.write(REG_IDLE_CLOSE, 0);
    u_acker.automatic_acks = 0;
    u_sink.keep_log = 1;
    u_sink.completion_log.delete();
    u_source.generate_left = 0;
    u_source.enable = 1;
    flit_position = 0;
    ack_position = 0;
    seq_offset = 0;
    entry_offset = 0;
    first = 1;
    for (int r = 0; r < 64 && records[r][515:512] != 0; r++) begin
      u_source.explicit_records.push_back(records[r][511:0]);
      do begin
        packets = u_receiver.packets_received;
        wait_packet(packets);
        compare_packet(flits, flit_position, first, seq_offset, entry_offset);
        first = 0;
        u_acker.push($realtime + 20.0, rebase_ack(acks[ack_position][63:0], seq_offset));
        ack_position++;
      end while (acks[ack_position - 1][24] && flits[flit_position][259:256] != 0);
    end

    expected_completions = 0;
    while (expected_completions < 64 && completions[expected_completions][67:64] != 0) begin
      expected_completions++;
    end
    for (int wait_cycles = 0; wait_cycles < 2000 && u_sink.completion_log.size() < expected_completions;
         wait_cycles++) begin
      u_control.wait_hif(1);
    end
    if (u_sink.completion_log.size() != expected_completions) begin
      u_score.error($sformatf("directed: %0d completions, expected %0d", u_sink.completion_log.size(),
                              expected_completions));
    end
    for (int i = 0; i < expected_completions && i < u_sink.completion_log.size(); i++) begin
      value = completions[i][31:16] + seq_offset;
      if (u_sink.completion_log[i] != {completions[i][63:32], value[15:0], completions[i][15:0]}) begin
        u_score.error($sformatf("directed completion %0d is %h, expected %h with sequence offset %0d", i,
                                u_sink.completion_log[i], completions[i][63:0], seq_offset));
      end
    end
    u_ring.read(REG_LEN_ERRORS, value);
    if (value != 2) begin
      u_score.error($sformatf("directed: LEN_ERRORS %0d after records of length 3 and 200", value));
    end
    u_sink.keep_log = 0;
    u_acker.automatic_acks = 1;
    u_ring.write(REG_IDLE_CLOSE, 4);
  endtask

  task automatic wait_packet(input longint previous);
    int waited;
    waited = 0;
    while (u_receiver.packets_received == previous && waited < 4000) begin
      u_control.wait_core(1);
      waited++;
    end
    if (u_receiver.packets_received == previous) begin
      u_score.error("directed: no packet within 4000 cycles");
    end
  endtask

  function automatic logic [63:0] rebase_ack(input logic [63:0] word, input int seq_offset);
    logic [15:0] seq;
    seq = word[15:0] + seq_offset;
    return {word[63:16], seq};
  endfunction

  // packet against the model's flits, with the header rebased to the first sequence number seen
  task automatic compare_packet(input logic [259:0] flits [0:255], inout int position, input bit first,
                                inout int seq_offset, inout int entry_offset);
    int count;
    logic [255:0] expected;
    logic [255:0] seen;
    logic [15:0] seq;
    logic [7:0] entry;
    count = 0;
    while (position + count < 256 && flits[position + count][259:256] == 4'h2) begin
      count++;
    end
    count++;
    if (u_receiver.packet_flits.size() != count) begin
      u_score.error($sformatf("directed: packet %0d has %0d flits, the model has %0d", u_receiver.last_seq,
                              u_receiver.packet_flits.size(), count));
      position += count;
      return;
    end
    if (first) begin
      seq_offset = (u_receiver.last_seq - flits[position][15:0]) & 16'hffff;
      entry_offset = (u_receiver.last_entry - flits[position][23:16]) & 8'hff;
    end
    for (int i = 0; i < count; i++) begin
      expected = flits[position + i][255:0];
      seen = u_receiver.packet_flits[i];
      if (i == 0) begin
        seq = expected[15:0] + seq_offset;
        entry = expected[23:16] + entry_offset;
        if (seen[31:0] != {expected[31:24], entry, seq}) begin
          u_score.error($sformatf("directed: header %h, expected %h", seen[31:0], {expected[31:24], entry, seq}));
        end
        seen[31:0] = expected[31:0];
      end
      if (i == count - 1 && (seq_offset != 0 || entry_offset != 0)) begin
        seen[255:224] = expected[255:224];
      end
      if (seen != expected) begin
        u_score.error($sformatf("directed: flit %0d of packet %0d is %h, the model has %h", i, u_receiver.last_seq,
                                u_receiver.packet_flits[i], expected));
      end
    end
    position += count;
  endtask

  // eight records 7 clk_hif cycles apart: one packet when IDLE_CLOSE outlasts the gap, else one each
  task automatic idle_close(input int cycles, input int packets);
    longint first;
    u_score.note($sformatf("case idle_close %0d", cycles));
    u_ring.write(REG_IDLE_CLOSE, cycles);
    first = u_receiver.packets_received;
    stream(12, 0);
    u_source.min_gap = 5;
    u_source.generate_left = 8;
    wait_sent(500.0);
    u_control.wait_core(100);
    if (u_receiver.packets_received - first != packets) begin
      u_score.error($sformatf("idle_close: 8 records 8.75 ns apart made %0d packets with IDLE_CLOSE %0d, expected %0d",
                              u_receiver.packets_received - first, cycles, packets));
    end
    u_source.min_gap = 0;
    u_control.drain(1000.0);
  endtask

  // mixed lengths with backpressure on every port
  task automatic mixed();
    int close_cycles [4] = '{1, 0, 7, 15};
    u_control.power_on();
    u_acker.rtt_ns = 200.0;
    directed();
    u_control.drain(2000.0);
    idle_close(15, 1);
    idle_close(2, 8);
    u_ring.write(REG_IDLE_CLOSE, 4);

    u_source.length_mode = LENGTH_MIX;
    u_source.gap_permille = 200;
    u_source.beat_gap_permille = 150;
    u_source.generate_left = -1;
    u_source.enable = 1;
    u_sink.low_permille = 300;
    u_receiver.credit_delay_min = 2;
    u_receiver.credit_delay_max = 40;
    u_receiver.stall_permille = 4;
    u_receiver.stall_cycles = 60;
    u_acker.rtt_ns = 150.0;
    u_acker.rtt_spread_ns = 500.0;
    u_acker.gap_permille = 200;
    for (int phase = 0; phase < 4; phase++) begin
      u_ring.write(REG_IDLE_CLOSE, close_cycles[phase]);
      u_control.wait_hif(1200);
    end
    u_control.drain(5000.0);
    u_control.check_counters(0);
  endtask

  // latency of back-to-back records, then the completion rate of 8-byte records
  task automatic latency();
    int lengths [4] = '{8, 12, 36, 64};
    real gbps;
    longint low;
    longint taken;
    u_control.power_on();
    u_acker.rtt_ns = 100.0;
    u_receiver.credit_delay_min = 2;
    u_receiver.credit_delay_max = 2;
    u_score.note("case latency_bound");
    u_score.latency_check = 1;
    u_score.latency_bound_ns = LATENCY_BOUND_NS;
    for (int i = 0; i < 4; i++) begin
      stream(lengths[i], 0);
      u_source.generate_left = 48;
      wait_sent(2000.0);
      u_control.wait_core(200);
    end
    u_source.length_mode = LENGTH_LIST;
    u_source.length_list = '{8, 64, 12, 36, 8, 8, 64, 36, 12, 12, 64, 8};
    u_source.generate_left = 96;
    wait_sent(2000.0);
    u_control.wait_core(200);
    u_score.latency_check = 0;
    $display("FIGURE latency_max_ns %0.3f", u_score.latency_max_ns);
    $display("latency of %0d records checked against %0.3f ns", u_score.latency_records, LATENCY_BOUND_NS);

    // one completion per clk_hif cycle with 8-byte records and cpl_ready high
    u_score.note("case completion_rate");
    u_acker.rtt_ns = 200.0;
    stream(8, 0);
    u_control.wait_hif(800);
    taken = u_sink.taken;
    measure(800, gbps, low);
    taken = u_sink.taken - taken;
    $display("8-byte records: %0.3f Gb/s in, %0d completions in 800 cycles", gbps, taken);
    if (low != 0 || taken < 800 - CPL_FIFO_DEPTH) begin
      u_score.error($sformatf("completion_rate: %0d completions and %0d cycles not ready in 800 cycles", taken, low));
    end
    u_control.drain(3000.0);
    u_control.check_counters(1);
  endtask

  // cpl_ready held low under back-to-back acks
  task automatic cplstall();
    longint accepted;
    longint packets;
    int short_packets;
    u_control.power_on();
    u_control.set_timeout(0, 64);
    u_acker.rtt_ns = 100.0;
    u_acker.hold = 1;
    u_sink.hold_low = 1;
    packets = u_receiver.packets_received;
    u_acker.duplicate_permille = 300;
    u_acker.duplicate_delay_ns = 20.0;
    u_acker.stale_permille = 300;
    stream(8, 0);
    u_source.generate_left = 240;
    wait_sent(2000.0);
    u_control.wait_core(300);
    short_packets = 0;
    for (int i = packets; i < u_receiver.count_log.size(); i++) begin
      short_packets += u_receiver.count_log[i] != MAX_RECORDS;
    end
    if (short_packets != 0) begin
      $display("cplstall: %0d packets hold fewer than 8 records", short_packets);
    end

    // ack_ready never lets in more than the queue holds
    u_score.note("case ack_queue_bound");
    accepted = u_acker.accepted;
    u_acker.hold = 0;
    u_control.wait_core(2000);
    accepted = u_acker.accepted - accepted;
    $display("cplstall: %0d acks taken with cpl_ready low", accepted);
    if (u_sink.taken != 0) begin
      u_score.error("cplstall: a completion was taken while cpl_ready was low");
    end
    if (u_acker.pending() == 0) begin
      u_score.error("cplstall: every ack was taken while cpl_ready was low");
    end
    u_sink.hold_low = 0;
    u_acker.duplicate_permille = 0;
    u_acker.stale_permille = 0;
    u_control.drain(3000.0);

    // a dropped ack gives its place back, so ack_ready stays up for a run of them with cpl_ready low
    u_score.note("case ack_ready_two_places");
    u_sink.hold_low = 1;
    for (int i = 0; i < 64; i++) begin
      u_acker.push($realtime, ack_word(u_receiver.last_seq + 3000 + i, 8'hff, 0));
    end
    u_control.wait_core(400);
    if (u_acker.pending() != 0) begin
      u_score.error($sformatf("ack_ready_two_places: %0d dropped acks still wait, their places were not returned",
                              u_acker.pending()));
    end
    u_sink.hold_low = 0;
    u_control.set_timeout(32, 64);

    // cpl_ready mostly low while acks keep coming
    u_sink.low_permille = 700;
    u_acker.rtt_ns = 60.0;
    stream(8, 0);
    u_control.wait_hif(2400);
    u_sink.low_permille = 0;
    u_control.drain(4000.0);
    u_control.check_counters(1);
    if (!u_control.ack_ready) begin
      u_score.error("cplstall: ack_ready low after the drain");
    end
  endtask

endmodule
