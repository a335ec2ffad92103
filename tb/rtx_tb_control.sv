`timescale 1ns/1ps

module rtx_tb_control (
  input  logic clk_core,
  input  logic clk_hif,
  input  logic clk_ring,
  output logic rst_core_n,
  output logic rst_hif_n,
  output logic rst_ring_n,
  input  logic rec_ready,
  input  logic cpl_valid,
  input  logic flit_valid,
  input  logic ack_ready
);
  import rtx_tb_pkg::*;

  // A reset takes effect three cycles after its port falls, and a registered port shows it a cycle later.
  localparam int RESET_TAKES_EFFECT = 4;

  real core_period = 1.0;
  bit armed = 0;
  bit expect_paused = 0;
  bit expect_no_completion = 0;
  int core_low = 0;
  int hif_low = 0;
  longint core_cycles = 0;
  int timeout_ticks = 32;
  int tick_div = 64;

  initial begin
    rst_core_n = 0;
    rst_hif_n = 0;
    rst_ring_n = 0;
  end

  // ports while a reset is in effect
  always @(posedge clk_core) begin
    core_cycles++;
    core_low = rst_core_n ? 0 : core_low + 1;
    if (armed && core_low > RESET_TAKES_EFFECT && (flit_valid || ack_ready)) begin
      u_score.error($sformatf("flit_valid %0d ack_ready %0d during a core reset", flit_valid, ack_ready));
    end
  end

  always @(posedge clk_hif) begin
    hif_low = rst_hif_n ? 0 : hif_low + 1;
    if (armed && hif_low > RESET_TAKES_EFFECT && (rec_ready || cpl_valid)) begin
      u_score.error($sformatf("rec_ready %0d cpl_valid %0d during a host-interface reset", rec_ready, cpl_valid));
    end
    if (armed && expect_paused && rec_ready) begin
      u_score.error("rec_ready high while ingress is paused");
    end
    if (armed && expect_no_completion && cpl_valid) begin
      u_score.error("cpl_valid high after a core reset emptied the completion FIFO");
    end
  end

  // Tests resume just after the edge, so that what they set never races the bench's clocked blocks.
  localparam real SETTLE_NS = 0.05;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(SETTLE_NS);
  endtask

  task automatic wait_hif(input int cycles);
    repeat (cycles) @(posedge clk_hif);
    #(SETTLE_NS);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
    #(SETTLE_NS);
  endtask

  // resets, each split so that tests can overlap them
  task automatic core_reset_assert();
    u_sink.exempt = 1;
    u_score.core_reset_begin();
    u_acker.flush();
    rst_core_n = 0;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    u_score.core_reset_end();
    register_defaults();
    u_receiver.no_flit_before = $realtime + QUIET_CYCLES * core_period;
    u_source.abandon = 1;
    if (rec_ready || cpl_valid) begin
      u_score.error($sformatf("rec_ready %0d cpl_valid %0d at the end of a core reset", rec_ready, cpl_valid));
    end
    expect_paused = 1;
    expect_no_completion = 1;
    while (u_score.void_list.size() != 0) begin
      u_source.send_again(u_score.rec_data[u_score.void_list.pop_front()]);
    end
  endtask

  task automatic hif_reset_assert();
    u_sink.exempt = 1;
    u_score.hif_reset_begin();
    rst_hif_n = 0;
  endtask

  task automatic hif_reset_release();
    rst_hif_n = 1;
    u_score.hif_reset_end();
    u_source.abandon = 1;
    expect_paused = 1;
  endtask

  task automatic ring_reset_assert();
    u_ring.reset_begin();
    rst_ring_n = 0;
  endtask

  task automatic ring_reset_release();
    rst_ring_n = 1;
    u_ring.reset_end();
  endtask

  // releases fall inside a cycle, so that the bench can drive a port in the first cycle after them
  task automatic core_reset(input int cycles);
    core_reset_assert();
    wait_core(cycles);
    #(0.4 * core_period);
    core_reset_release();
  endtask

  task automatic hif_reset(input int cycles);
    hif_reset_assert();
    wait_hif(cycles);
    #(0.4 * HIF_PERIOD);
    hif_reset_release();
  endtask

  task automatic ring_reset(input int cycles);
    ring_reset_assert();
    wait_ring(cycles);
    #(0.4 * RING_PERIOD);
    ring_reset_release();
  endtask

  // acks are taken and dropped during the quiet time
  task automatic check_quiet_acks();
    int high;
    high = 0;
    wait_core(RESET_TAKES_EFFECT + 8);
    repeat (16) begin
      @(posedge clk_core);
      high += ack_ready;
    end
    if (high == 0) begin
      u_score.error("ack_ready stays low in the quiet time");
    end
  endtask

  task automatic power_on();
    rst_core_n = 0;
    rst_hif_n = 0;
    rst_ring_n = 0;
    wait_hif(HIF_RESET_CYCLES + 4);
    rst_ring_n = 1;
    rst_hif_n = 1;
    rst_core_n = 1;
    register_defaults();
    u_receiver.no_flit_before = $realtime + QUIET_CYCLES * core_period;
    wait_ring(8);
    armed = 1;
    u_sink.armed = 1;
    u_receiver.armed = 1;
    u_ring.armed = 1;
    expect_paused = 1;
    resume(1, 0);
  endtask

  // the host's side of a reset: NEXT_RSN, then CTRL.resume
  task automatic resume(input bit after_core, input bit after_hif);
    bit err;
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    // the first polls may come before the core has answered the ring after its reset
    polls = 0;
    do begin
      if (polls != 0) begin
        wait_core(100);
      end
      u_ring.access(0, REG_STATUS, 32'd0, RING_EITHER, err, status);
      polls++;
    end while ((err || status[STATUS_QUIET] || !status[STATUS_PAUSED]) && polls < 40);
    if (status[STATUS_QUIET] || !status[STATUS_PAUSED]) begin
      u_score.error($sformatf("STATUS %h: quiet time does not end or ingress is not paused", status));
    end
    if (after_core && !status[STATUS_CORE_RESET]) begin
      u_score.error($sformatf("STATUS %h does not report the core reset", status));
    end
    if (after_hif && !status[STATUS_HIF_RESET]) begin
      u_score.error($sformatf("STATUS %h does not report the host-interface reset", status));
    end

    u_ring.read(REG_NEXT_RSN, value);
    if (after_core && value != 0) begin
      u_score.error($sformatf("NEXT_RSN %0d after a core reset", value));
    end
    u_score.resolve_next_rsn(value[15:0]);
    while (u_score.dropped_list.size() != 0) begin
      u_source.send_again(u_score.rec_data[u_score.dropped_list.pop_front()]);
    end

    expect_paused = 0;
    expect_no_completion = 0;
    u_sink.exempt = 0;
    u_ring.write(REG_CTRL, 32'd1);
    polls = 0;
    while (!rec_ready && polls < 200) begin
      @(posedge clk_hif);
      polls++;
    end
    if (!rec_ready) begin
      u_score.error("rec_ready does not rise after the resume");
    end
    u_ring.read(REG_STATUS, status);
    if (status[STATUS_PAUSED] || status[STATUS_CORE_RESET] || status[STATUS_HIF_RESET]) begin
      u_score.error($sformatf("STATUS %h after the resume", status));
    end
  endtask

  // a core reset returns the registers to their reset values
  function automatic void register_defaults();
    timeout_ticks = 32;
    tick_div = 64;
    u_score.timeout_min_ns = ((timeout_ticks - 1) * tick_div - 8) * core_period;
    u_score.timeout_settings_reset();
  endfunction

  // a divider below 8 counts as 8
  function automatic int tick_cycles();
    return (tick_div < TICK_DIV_MIN) ? TICK_DIV_MIN : tick_div;
  endfunction

  // Until both writes are done either register may hold its old value, so the shorter of each pair is
  // in force for the timeout count meanwhile.
  task automatic set_timeout(input int ticks, input int divider);
    int old_ticks;
    int old_cycles;
    if (ticks > TIMEOUT_MAX) begin
      u_score.error($sformatf("bench sets TIMEOUT %0d, above its field", ticks));
    end
    old_ticks = timeout_ticks;
    old_cycles = tick_cycles();
    timeout_ticks = ticks;
    tick_div = divider;
    u_score.timeout_setting((old_ticks == 0 || (ticks != 0 && ticks < old_ticks)) ? ticks : old_ticks,
                            (tick_cycles() < old_cycles) ? tick_cycles() : old_cycles);
    u_ring.write(REG_TIMEOUT, ticks);
    u_ring.write(REG_TICK_DIV, divider);
    u_score.timeout_setting(ticks, tick_cycles());
    if (ticks == 0) begin
      u_score.timeout_min_ns = -1.0;
    end else begin
      u_score.timeout_min_ns = ((ticks - 1) * tick_cycles() - 8) * core_period;
    end
  endtask

  task automatic expect_timeouts(input string what, input logic [31:0] count_before, input int count);
    logic [31:0] value;
    u_ring.read(REG_TIMEOUTS, value);
    if (value - count_before != count) begin
      u_score.error($sformatf("%s: TIMEOUTS rose by %0d, expected %0d", what, value - count_before, count));
    end
  endtask

  // shift mode: the functional clocks stop low, then scan_mode changes while scan_clk is low
  task automatic enter_shift();
    borkum_rtx_tb.stop_clocks = 1;
    #(2.0 * RING_PERIOD);
    @(negedge borkum_rtx_tb.scan_clk);
    #(SCAN_PERIOD / 4.0);
    borkum_rtx_tb.scan_mode = 1;
  endtask

  task automatic leave_shift();
    @(negedge borkum_rtx_tb.scan_clk);
    #(SCAN_PERIOD / 4.0);
    borkum_rtx_tb.scan_mode = 0;
    borkum_rtx_tb.stop_clocks = 0;
  endtask

  // let the host send what it was given
  task automatic wait_host(input real limit_ns);
    realtime give_up;
    give_up = $realtime + limit_ns;
    while (!u_source.idle() && $realtime < give_up) begin
      wait_hif(8);
    end
    if (!u_source.idle()) begin
      u_score.error($sformatf("the host could not send its records in %0.0f ns", limit_ns));
    end
  endtask

  // stop the host and wait for every record to complete
  task automatic drain(input real limit_ns);
    realtime give_up;
    u_source.enable = 1;
    u_source.generate_left = 0;
    give_up = $realtime + limit_ns;
    while ((u_source.busy || u_source.has_record() || u_score.must_complete() != 0) && $realtime < give_up) begin
      wait_core(50);
    end
    if (u_score.must_complete() != 0 || u_source.busy) begin
      u_score.error($sformatf("%0d records still open %0.0f ns after the host stopped", u_score.must_complete(),
                              limit_ns));
      u_score.report_unfinished();
    end
    u_source.enable = 0;
  endtask

  // counters against the bench's own count since the last core reset
  task automatic check_counters(input bit exact_drops);
    logic [31:0] value;
    int low;
    int high;
    u_ring.read(REG_PACKETS, value);
    if (value != u_score.packets) begin
      u_score.error($sformatf("PACKETS %0d, the fabric received %0d", value, u_score.packets));
    end
    u_ring.read(REG_REPLAYS, value);
    if (value != u_score.replays) begin
      u_score.error($sformatf("REPLAYS %0d, the fabric received %0d", value, u_score.replays));
    end
    u_ring.read(REG_LEN_ERRORS, value);
    if (value != u_score.len_errors) begin
      u_score.error($sformatf("LEN_ERRORS %0d, expected %0d", value, u_score.len_errors));
    end
    u_ring.read(REG_NEXT_RSN, value);
    if (value != u_score.next_rsn) begin
      u_score.error($sformatf("NEXT_RSN %0d, expected %0d", value, u_score.next_rsn));
    end
    u_ring.read(REG_TIMEOUTS, value);
    low = u_score.replays_by_timeout;
    high = u_score.timeouts_high();
    if (value < low || value > high) begin
      u_score.error($sformatf("TIMEOUTS %0d, expected %0d to %0d (%0d replays came from timeouts)", value, low, high,
                              u_score.replays_by_timeout));
    end
    if (!u_score.completions_lossy) begin
      u_ring.read(REG_ACK_DROPPED, value);
      low = u_score.acks_dropped_low();
      high = exact_drops ? low : u_score.acks_dropped_high();
      if (value < low || value > high) begin
        u_score.error($sformatf("ACK_DROPPED %0d, expected %0d to %0d (%0d outside the window, %0d NACKs of a packet already marked, %0d that may mark)",
                                value, low, high, u_score.acks_outside, u_score.acks_renack, u_score.acks_marking));
      end
    end
    u_ring.read(REG_STATUS, value);
    if (value[15:8] != 0 || value[STATUS_REPLAY]) begin
      u_score.error($sformatf("STATUS %h after the drain: entries still live", value));
    end
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", core_cycles);
    $display("records %0d packets %0d completions %0d acks %0d ring words %0d errors %0d", u_source.records_accepted,
             u_receiver.packets_received, u_sink.taken, u_acker.accepted, u_ring.forwarded, u_score.errors);
    if (u_score.errors != 0) begin
      $display("BENCH FAIL: %0d errors", u_score.errors);
      $error("bench failed with %0d errors", u_score.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
