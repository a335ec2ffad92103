`timescale 1ns/1ps

module rtx_tb_resets;
  import rtx_tb_pkg::*;


  task automatic traffic();
    u_source.length_mode = LENGTH_MIX;
    u_source.gap_permille = 100;
    u_source.beat_gap_permille = 100;
    u_source.generate_left = -1;
    u_source.enable = 1;
    u_sink.low_permille = 150;
    u_acker.rtt_ns = 150.0;
    u_acker.gap_permille = 100;
    u_receiver.credit_delay_min = 2;
    u_receiver.credit_delay_max = 8;
  endtask

  // a reset lands a given number of clk_hif cycles after the first beat of a two-beat record
  task automatic align(input int offset);
    longint seen;
    realtime target;
    int waited;
    seen = u_source.two_beat_starts;
    waited = 0;
    while (u_source.two_beat_starts == seen && waited < 4000) begin
      u_control.wait_hif(1);
      waited++;
    end
    if (waited == 4000) begin
      u_score.error("no two-beat record to align a reset to");
    end
    target = u_source.two_beat_start_ns + offset * HIF_PERIOD + 0.23 * offset;
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic old_ack_after_core_reset(input int old_seq);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    u_ring.read(REG_ACK_DROPPED, dropped_before);
    u_acker.push($realtime, ack_word(old_seq, 8'hff, 0));
    u_acker.push($realtime, ack_word(old_seq + 1, 8'hff, 1));
    u_control.wait_core(40);
    u_ring.read(REG_ACK_DROPPED, dropped_after);
    if (dropped_after - dropped_before != 2) begin
      u_score.error($sformatf("old_ack_after_core_reset: ACK_DROPPED rose by %0d, expected 2", dropped_after - dropped_before));
    end
  endtask

  // first cycle after a core reset: an old ack, a credit pulse and a ring request
  task automatic after_core_release(input int old_seq);
    bit err;
    logic [31:0] data;
    u_acker.push($realtime, ack_word(old_seq, 8'hff, 0));
    u_receiver.ignored_pulses = 4;
    fork
      u_control.check_quiet_acks();
      u_ring.access(0, REG_ID, 32'd0, RING_EITHER, err, data);
    join
    if (!err && data != ID_VALUE) begin
      u_score.error($sformatf("ID read after a core reset returned %h", data));
    end
  endtask

  task automatic resets();
    int old_seq;
    bit err;
    logic [31:0] data;
    u_control.power_on();
    traffic();
    u_control.wait_hif(400);

    // host-interface reset alone, at each cycle offset of a two-beat record
    for (int offset = 0; offset < 6; offset++) begin
      align(offset);
      u_score.note($sformatf("case hif_reset_mid_record %0d", offset));
      u_control.hif_reset(HIF_RESET_CYCLES);
      u_ring.read(REG_ID, data);
      u_control.resume(0, 1);
      u_control.wait_hif(200);
    end

    // core reset alone, at each cycle offset of a two-beat record
    for (int offset = 0; offset < 6; offset++) begin
      align(offset);
      u_score.note($sformatf("case core_reset_mid_record %0d", offset));
      old_seq = u_receiver.last_seq;
      u_control.core_reset(CORE_RESET_CYCLES);
      if (offset == 0) begin
        u_score.note("case reset_quiet_old_ack");
      end
      after_core_release(old_seq);
      if (offset == 0) begin
        u_source.enable = 0;
      end
      u_control.resume(1, 0);
      if (offset == 0) begin
        u_score.note("case old_ack_after_core_reset");
        old_ack_after_core_reset(old_seq);
        u_source.enable = 1;
      end
      u_control.wait_hif(200);
    end

    // ring reset alone while a request is served, then a request in the first cycle after it
    u_score.note("case ring_reset_first_cycle");
    u_ring.write(REG_IDLE_CLOSE, 9);
    fork
      u_ring.access(0, REG_TICK_DIV, 32'd0, RING_SERVE, err, data);
      begin
        u_control.wait_ring(2);
        u_control.ring_reset(RING_RESET_CYCLES);
      end
    join
    u_ring.read(REG_ID, data);
    if (data != ID_VALUE) begin
      u_score.error($sformatf("ID read in the first cycle after a ring reset returned %h", data));
    end
    u_ring.read(REG_IDLE_CLOSE, data);
    if (data[3:0] != 9) begin
      u_score.error($sformatf("IDLE_CLOSE %h after a ring reset, written 9", data));
    end
    u_ring.write(REG_IDLE_CLOSE, 4);
    u_control.wait_hif(200);

    // all three together at their minimum lengths
    align(1);
    u_score.note("case resets_together");
    old_seq = u_receiver.last_seq;
    u_control.ring_reset_assert();
    u_control.hif_reset_assert();
    u_control.core_reset_assert();
    fork
      begin
        u_control.wait_core(CORE_RESET_CYCLES);
        u_control.core_reset_release();
      end
      begin
        u_control.wait_hif(HIF_RESET_CYCLES);
        u_control.hif_reset_release();
      end
      begin
        u_control.wait_ring(RING_RESET_CYCLES);
        u_control.ring_reset_release();
      end
    join
    u_ring.read(REG_ID, data);
    u_control.resume(1, 1);
    u_control.wait_hif(200);

    // overlapping: the host-interface reset ends inside the core reset
    align(3);
    u_score.note("case hif_reset_inside_core_reset");
    u_control.hif_reset_assert();
    u_control.wait_hif(20);
    u_control.core_reset_assert();
    u_control.wait_hif(HIF_RESET_CYCLES - 20);
    u_control.hif_reset_release();
    u_control.wait_core(CORE_RESET_CYCLES);
    u_control.core_reset_release();

    // the core domain was in reset for the whole host-interface reset, so STATUS bit 3 is not required
    u_control.resume(1, 0);
    u_control.wait_hif(200);

    // overlapping: the core reset ends inside the host-interface reset
    align(2);
    u_score.note("case core_reset_inside_hif_reset");
    u_control.core_reset_assert();
    u_control.wait_core(10);
    u_control.hif_reset_assert();
    u_control.wait_core(CORE_RESET_CYCLES - 10);
    u_control.core_reset_release();
    u_control.wait_hif(HIF_RESET_CYCLES);
    u_control.hif_reset_release();
    u_control.resume(1, 1);

    u_control.wait_hif(400);
    u_control.drain(4000.0);
    u_control.check_counters(0);
  endtask

  // register ring
  task automatic ring();
    logic [31:0] data;
    logic [31:0] id;
    bit err;
    logic [7:0] read_only [9] = '{REG_ID, REG_STATUS, REG_NEXT_RSN, REG_ACK_DROPPED, REG_LEN_ERRORS,
                                  REG_PACKETS, REG_REPLAYS, REG_TIMEOUTS, REG_ID};
    logic [7:0] unknown [5] = '{8'h0C, 8'h0F, 8'h3F, 8'h80, 8'hFF};

    u_control.power_on();
    u_ring.background_permille = 500;

    // reset values
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff);
    check_read(REG_IDLE_CLOSE, 4, 32'hffff_ffff);
    check_read(REG_TIMEOUT, 32, 32'hffff_ffff);
    check_read(REG_TICK_DIV, 64, 32'hffff_ffff);
    check_read(REG_NEXT_RSN, 0, 32'hffff_ffff);
    for (int address = REG_ACK_DROPPED; address <= REG_TIMEOUTS; address++) begin
      check_read(address, 0, 32'hffff_ffff);
    end
    check_read(REG_STATUS, 0, 32'h0001_ff0f);

    // read and write
    for (int value = 0; value < 16; value += 5) begin
      u_ring.write(REG_IDLE_CLOSE, value);
      check_read(REG_IDLE_CLOSE, value, 32'hffff_ffff);
    end
    u_ring.write(REG_IDLE_CLOSE, 32'hffff_fff5);
    check_read(REG_IDLE_CLOSE, 5, 32'hffff_ffff);
    u_ring.write(REG_TIMEOUT, TIMEOUT_MAX);
    check_read(REG_TIMEOUT, TIMEOUT_MAX, 32'hffff_ffff);
    u_ring.write(REG_TIMEOUT, 32'hffff_ff85);
    check_read(REG_TIMEOUT, 32'h05, 32'hffff_ffff);
    u_ring.write(REG_TICK_DIV, 32'hffff_1234);
    check_read(REG_TICK_DIV, 16'h1234, 32'hffff_ffff);
    u_ring.write(REG_TICK_DIV, 0);
    check_read(REG_TICK_DIV, 0, 32'hffff_ffff);
    u_ring.write(REG_IDLE_CLOSE, 4);
    u_ring.write(REG_TIMEOUT, 32);
    u_ring.write(REG_TICK_DIV, 64);

    // read-only, write-only and unknown addresses
    foreach (read_only[i]) begin
      expect_error(1, read_only[i], 32'h0000_0005);
    end
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff);
    check_read(REG_NEXT_RSN, 0, 32'hffff_ffff);
    expect_error(0, REG_CTRL, 0);
    foreach (unknown[i]) begin
      expect_error(0, unknown[i], 0);
      expect_error(1, unknown[i], 32'h0000_0001);
    end

    // busy: a second request while the first is served
    u_score.note("case ring_busy");
    u_ring.busy_pair(REG_ID, REG_STATUS, id, err);
    if (id != ID_VALUE || !err) begin
      u_score.error($sformatf("busy pair: first read %h, second error %0d", id, err));
    end

    // some traffic, then the counters
    u_acker.rtt_ns = 200.0;
    u_source.length_mode = LENGTH_MIX;
    u_source.generate_left = 200;
    u_source.enable = 1;
    u_control.wait_host(3000.0);
    u_control.drain(3000.0);
    u_control.check_counters(1);

    // access during a core reset, with a request in flight as it starts
    u_score.note("case ring_during_core_reset");
    fork
      u_ring.access(0, REG_STATUS, 32'd0, RING_EITHER, err, data);
      begin
        u_control.wait_ring(1);
        u_control.core_reset_assert();
      end
    join
    u_control.wait_ring(6);
    u_ring.access(0, REG_ID, 32'd0, RING_ERROR_AT_ONCE, err, data);
    u_ring.access(1, REG_IDLE_CLOSE, 32'd7, RING_ERROR_AT_ONCE, err, data);
    #(0.4 * u_control.core_period);
    u_control.core_reset_release();
    u_ring.access(0, REG_ID, 32'd0, RING_EITHER, err, data);
    u_control.resume(1, 0);
    check_read(REG_IDLE_CLOSE, 4, 32'hffff_ffff);
    u_control.check_counters(1);
  endtask

  // Shift mode with scan_en low: the functional clocks stop and every domain runs on scan_clk, so ring
  // words, register accesses, records, flits, acks and completions all move on its edges.
  task automatic scan();
    logic [31:0] data;
    u_control.power_on();
    u_acker.rtt_ns = 200.0;
    u_ring.background_permille = 500;
    u_source.length_mode = LENGTH_MIX;
    u_source.generate_left = 100;
    u_source.enable = 1;
    u_control.wait_host(3000.0);
    u_control.drain(3000.0);

    u_score.note("case shift_mode");
    u_control.enter_shift();
    check_read(REG_ID, ID_VALUE, 32'hffff_ffff);
    u_ring.write(REG_IDLE_CLOSE, 2);
    check_read(REG_IDLE_CLOSE, 2, 32'hffff_ffff);
    u_source.gap_permille = 200;
    u_source.beat_gap_permille = 100;
    u_sink.low_permille = 200;
    u_source.generate_left = 80;
    u_source.enable = 1;
    u_control.wait_host(10000.0);
    u_control.drain(20000.0);
    u_control.check_counters(1);
    u_control.leave_shift();

    // functional mode again
    u_score.note("case shift_mode_exit");
    u_ring.write(REG_IDLE_CLOSE, 4);
    check_read(REG_IDLE_CLOSE, 4, 32'hffff_ffff);
    u_source.generate_left = 200;
    u_source.enable = 1;
    u_control.wait_host(3000.0);
    u_control.drain(4000.0);
    u_control.check_counters(1);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    u_ring.read(address, data);
    if ((data & mask) != (expected & mask)) begin
      u_score.error($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input logic [31:0] data);
    bit err;
    logic [31:0] read_data;
    u_ring.access(write, address, data, RING_SERVE, err, read_data);
    if (!err) begin
      u_score.error($sformatf("%s of register %h gave no error", write ? "write" : "read", address));
    end
  endtask

endmodule
