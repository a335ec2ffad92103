`timescale 1ps/1ps

module ingress_fifo_tb;

  localparam int MAX_RECORDS = 16384;

  logic         clk_hif = 1'b0;
  logic         clk_core = 1'b0;
  logic         hif_rst = 1'b1;
  logic         core_rst = 1'b1;

  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;

  logic         fresh_ready = 1'b0;
  logic         alloc_ok = 1'b0;
  logic [8:0]   alloc_slot = '0;
  logic         core_quiet = 1'b0;
  logic         ingress_pause = 1'b1;
  logic         fresh_rd;
  logic         alloc_take;
  logic         alloc_two;
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic         beat_two;
  logic [6:0]   beat_len;
  logic [15:0]  beat_rsn;
  logic [8:0]   beat_slot;
  logic [255:0] rf_rdata;
  logic [15:0]  next_rsn;
  logic         cnt_len_error;
  logic         hif_reset_seen;
  logic         link_running;

  rtx_ingress_fifo dut (
    .clk_hif        (clk_hif),
    .hif_rst        (hif_rst),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (1'b0),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .fresh_ready    (fresh_ready),
    .alloc_ok       (alloc_ok),
    .alloc_slot     (alloc_slot),
    .core_quiet     (core_quiet),
    .ingress_pause  (ingress_pause),
    .fresh_rd       (fresh_rd),
    .alloc_take     (alloc_take),
    .alloc_two      (alloc_two),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .beat_two       (beat_two),
    .beat_len       (beat_len),
    .beat_rsn       (beat_rsn),
    .beat_slot      (beat_slot),
    .rf_rdata       (rf_rdata),
    .next_rsn       (next_rsn),
    .cnt_len_error  (cnt_len_error),
    .hif_reset_seen (hif_reset_seen)
  );

  assign link_running = dut.u_link_core.run;

  // clocks, 800 MHz and 1 GHz with an odd phase
  initial begin
    #313;
    forever #625 clk_hif = !clk_hif;
  end

  always #500 clk_core = !clk_core;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // record table
  logic [7:0]   record_len_byte [MAX_RECORDS];
  logic [255:0] record_beat0 [MAX_RECORDS];
  logic [255:0] record_beat1 [MAX_RECORDS];
  int           record_epoch [MAX_RECORDS];
  bit           record_delivered [MAX_RECORDS];
  bit           record_accepted [MAX_RECORDS];

  int epoch = 0;
  int last_delivered = -1;
  int delivered_count = 0;
  int len_error_expected = 0;
  int len_error_seen = 0;

  function automatic logic [7:0] pick_length(input int mode);
    int roll;
    roll = $urandom_range(0, 99);
    if (mode == 1) begin
      return 8'($urandom_range(8, 32));
    end
    if (roll < 5) begin
      return 8'($urandom_range(0, 7));
    end
    if (roll < 10) begin
      return 8'($urandom_range(65, 255));
    end
    return 8'($urandom_range(8, 64));
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // host
  int  next_id = 0;
  int  host_id = -1;
  int  host_beat = 0;
  int  host_mode = 0;
  int  host_valid_pct = 70;
  bit  host_enable = 1'b0;
  bit  host_restart = 1'b0;
  int  beats_accepted = 0;

  task automatic host_new_record();
    host_id = next_id;
    next_id++;
    record_len_byte[host_id] = pick_length(host_mode);
    record_beat0[host_id] = random_beat();
    record_beat0[host_id][7:0] = record_len_byte[host_id];
    record_beat0[host_id][63:32] = host_id;
    record_beat1[host_id] = random_beat();
    record_accepted[host_id] = 1'b0;
    record_delivered[host_id] = 1'b0;
    host_beat = 0;
  endtask

  always @(posedge clk_hif) begin
    if (rec_valid && rec_ready) begin
      beats_accepted++;
      if (host_beat == 0 && record_len_byte[host_id] > 32) begin
        host_beat = 1;
      end else begin
        record_accepted[host_id] = 1'b1;
        record_epoch[host_id] = epoch;
        host_id = -1;
      end
    end
    if (host_restart || hif_rst) begin
      host_id = -1;
    end
    if (host_id < 0 && host_enable && !hif_rst) begin
      host_new_record();
    end
    if (host_id >= 0 && host_enable && !hif_rst
        && (rec_valid && !rec_ready || $urandom_range(0, 99) < host_valid_pct)) begin
      rec_valid <= 1'b1;
      rec_data <= (host_beat == 0) ? record_beat0[host_id] : record_beat1[host_id];
    end else begin
      rec_valid <= 1'b0;
    end
  end

  // no beat is taken while the hif side is in reset
  logic hif_rst_q = 1'b0;

  always @(posedge clk_hif) begin
    if (hif_rst_q && rec_ready) begin
      fail("rec_ready high during a hif reset");
    end
    hif_rst_q <= hif_rst;
  end

  // core consumer
  int ready_pct = 80;
  int alloc_pct = 90;

  always @(posedge clk_core) begin
    fresh_ready <= ($urandom_range(0, 99) < ready_pct);
    alloc_ok <= ($urandom_range(0, 99) < alloc_pct);
    alloc_slot <= 9'($urandom());
  end

  // quiet time after a core reset, shortened for the bench
  int quiet_count = 0;
  int quiet_age = 0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      core_quiet <= 1'b1;
      quiet_count <= 0;
    end else if (core_quiet) begin
      quiet_count <= quiet_count + 1;
      if (quiet_count == 99) begin
        core_quiet <= 1'b0;
      end
    end
    quiet_age <= core_quiet ? quiet_age + 1 : 0;
  end

  always @(posedge clk_hif) begin
    if (quiet_age > 8 && rec_ready) begin
      fail("rec_ready high in the quiet time");
    end
  end

  // pause as the top keeps it
  bit resume_request = 1'b0;
  bit pause_follow = 1'b1;

  always @(posedge clk_core) begin
    if (core_rst || (hif_reset_seen && pause_follow)) begin
      ingress_pause <= 1'b1;
    end else if (resume_request) begin
      ingress_pause <= 1'b0;
    end
  end

  // read side checks
  logic [8:0] slot_queue [$];
  logic       two_queue [$];
  logic [2:0] read_history = '0;
  int         expected_rsn = 0;
  int         read_rsn = 0;
  int         current_id = -1;
  logic [8:0] current_slot;
  bit         expect_second = 1'b0;

  always @(posedge clk_core) begin
    read_history <= {read_history[1:0], fresh_rd};
    if (core_rst) begin
      slot_queue.delete();
      two_queue.delete();
      read_history <= '0;
      expected_rsn = 0;
      read_rsn = 0;
      expect_second = 1'b0;
    end else begin
      if (fresh_rd) begin
        if (next_rsn !== 16'(read_rsn)) begin
          fail("next_rsn");
        end
        read_rsn++;
        if (!alloc_ok || !fresh_ready || ingress_pause || core_quiet) begin
          fail("fresh_rd without its conditions");
        end
        if (alloc_take !== 1'b1) begin
          fail("alloc_take differs from fresh_rd");
        end
        slot_queue.push_back(alloc_slot);
        two_queue.push_back(alloc_two);
      end
      if (beat_valid && beat_first && !read_history[1]) begin
        fail("first beat not two cycles after its read");
      end
      if (read_history[1] && !(beat_valid && beat_first)) begin
        fail("read without a first beat");
      end
      if (expect_second) begin
        expect_second = 1'b0;
        if (!beat_valid || beat_first) begin
          fail("second beat missing");
        end else begin
          if (beat_data !== record_beat1[current_id]) begin
            fail($sformatf("record %0d second beat data", current_id));
          end
          if (beat_slot !== current_slot + 9'd1) begin
            fail("second beat slot");
          end
          if (beat_rsn !== 16'(expected_rsn - 1) || !beat_two) begin
            fail("second beat fields");
          end
        end
      end else if (beat_valid && !beat_first) begin
        fail("unexpected second beat");
      end
      if (beat_valid && beat_first) begin
        check_first_beat();
      end
      if (cnt_len_error) begin
        len_error_seen++;
      end
    end
  end

  task automatic check_first_beat();
    int         id;
    logic [7:0] len_byte;
    logic [6:0] clamped;
    logic       two;
    logic [8:0] slot;
    logic       queued_two;

    id = int'(beat_data[63:32]);
    if (id < 0 || id >= next_id) begin
      fail($sformatf("unknown record id %0d", id));
      return;
    end
    if (id <= last_delivered) begin
      fail($sformatf("record %0d out of order or repeated after %0d", id, last_delivered));
    end
    for (int i = last_delivered + 1; i < id; i++) begin
      if (record_accepted[i] && record_epoch[i] == epoch) begin
        fail($sformatf("record %0d lost without a reset", i));
      end
    end
    if (!record_accepted[id]) begin
      fail($sformatf("record %0d read before its last beat was taken", id));
    end
    last_delivered = id;
    delivered_count++;
    record_delivered[id] = 1'b1;
    len_byte = record_len_byte[id];
    clamped = (len_byte < 8) ? 7'd8 : (len_byte > 64) ? 7'd64 : len_byte[6:0];
    two = (len_byte > 32);
    if (len_byte < 8 || len_byte > 64) begin
      len_error_expected++;
    end
    slot = slot_queue.pop_front();
    queued_two = two_queue.pop_front();
    if (beat_data !== record_beat0[id]) begin
      fail($sformatf("record %0d first beat data", id));
    end
    if (beat_len !== clamped || beat_two !== two || queued_two !== two) begin
      fail($sformatf("record %0d length %0d two %0d alloc_two %0d", id, beat_len, beat_two, queued_two));
    end
    if (beat_rsn !== 16'(expected_rsn)) begin
      fail($sformatf("record %0d rsn %0d expected %0d", id, beat_rsn, expected_rsn));
    end
    if (beat_slot !== slot) begin
      fail($sformatf("record %0d slot", id));
    end
    if (two && rf_rdata !== record_beat1[id]) begin
      fail($sformatf("record %0d second beat not on rf_rdata", id));
    end
    expected_rsn++;
    current_id = id;
    current_slot = slot;
    expect_second = two;
  endtask

  int hif_seen_count = 0;
  logic core_rst_q = 1'b0;

  always @(posedge clk_core) begin
    core_rst_q <= core_rst;
    if (core_rst_q && (beat_valid || fresh_rd)) begin
      fail("beat or read during a core reset");
    end
  end

  always @(posedge clk_core) begin
    if (hif_reset_seen) begin
      hif_seen_count++;
    end
  end

  // sequencing tasks
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic hif_cycles(input int count);
    repeat (count) @(posedge clk_hif);
  endtask

  task automatic resume();
    @(posedge clk_core);
    resume_request <= 1'b1;
    @(posedge clk_core);
    resume_request <= 1'b0;
  endtask

  task automatic wait_link();
    int guard;
    guard = 0;
    while (!link_running && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (!link_running) begin
      fail("link did not come back after reset");
    end
  endtask

  // the host starts again at a record boundary after any reset
  task automatic restart_host();
    @(posedge clk_hif);
    host_restart <= 1'b1;
    @(posedge clk_hif);
    host_restart <= 1'b0;
  endtask

  task automatic reset_hif(input int cycles);
    @(posedge clk_hif);
    hif_rst <= 1'b1;
    hif_cycles(cycles);
    hif_rst <= 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    core_rst <= 1'b1;
    core_cycles(cycles);
    core_rst <= 1'b0;
  endtask

  task automatic reset_both(input int hif_length, input int core_length, input int offset);
    fork
      begin
        @(posedge clk_hif);
        hif_rst <= 1'b1;
        hif_cycles(hif_length);
        hif_rst <= 1'b0;
      end
      begin
        core_cycles(offset);
        core_rst <= 1'b1;
        core_cycles(core_length);
        core_rst <= 1'b0;
      end
    join
  endtask

  task automatic recover();
    wait_link();
    core_cycles($urandom_range(5, 150));
    if (rec_ready) begin
      fail("rec_ready high before resume");
    end
    restart_host();
    epoch++;
    resume();
  endtask

  task automatic drain();
    host_enable = 1'b0;
    ready_pct = 100;
    alloc_pct = 100;
    core_cycles(400);
  endtask

  // accept rate with one-beat records and a core that never stalls
  task automatic full_rate_check();
    int start_beats;
    host_mode = 1;
    host_valid_pct = 100;
    ready_pct = 100;
    alloc_pct = 100;
    host_enable = 1'b1;
    hif_cycles(50);
    start_beats = beats_accepted;
    hif_cycles(1000);
    if (beats_accepted - start_beats < 990) begin
      fail($sformatf("full rate took %0d beats in 1000 cycles", beats_accepted - start_beats));
    end
    $display("full rate: %0d beats in 1000 hif cycles", beats_accepted - start_beats);
    host_mode = 0;
    host_valid_pct = 70;
    ready_pct = 80;
    alloc_pct = 90;
  endtask

  // fill to the last place, then drain
  task automatic fill_check();
    int guard;
    ready_pct = 0;
    host_valid_pct = 100;
    guard = 0;
    while (rec_ready && guard < 400) begin
      @(posedge clk_hif);
      guard++;
    end
    hif_cycles(20);
    if (rec_ready) begin
      fail("rec_ready never fell with the core stalled");
    end
    if (int'(7'(dut.taken_q - dut.read_bin_q)) != 64) begin
      fail($sformatf("full FIFO holds %0d beats", int'(7'(dut.taken_q - dut.read_bin_q))));
    end
    ready_pct = 80;
    host_valid_pct = 70;
    core_cycles(300);
  endtask

  task automatic wait_two_beat_gap();
    int guard;
    guard = 0;
    while (!(host_id >= 0 && host_beat == 1) && guard < 1000) begin
      @(posedge clk_hif);
      guard++;
    end
  endtask

  task automatic wait_two_beat_read();
    int guard;
    guard = 0;
    while (!(fresh_rd && alloc_two) && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
  endtask

  initial begin
    int kind;
    int final_missing;

    // power-up: both resets, then resume
    fork
      begin hif_cycles(32); hif_rst <= 1'b0; end
      begin core_cycles(32); core_rst <= 1'b0; end
    join
    recover();
    host_enable = 1'b1;
    core_cycles(3000);

    full_rate_check();
    fill_check();

    // hif reset between the two beats of a record
    wait_two_beat_gap();
    reset_hif(32);
    if (hif_seen_count == 0) begin
      fail("hif reset not reported to the core");
    end
    recover();
    core_cycles(1000);

    // core reset while a two-beat record is being read
    wait_two_beat_read();
    reset_core(32);
    recover();
    core_cycles(1000);

    // resets at the minimum length at random points of the traffic
    for (int round = 0; round < 40; round++) begin
      core_cycles($urandom_range(0, 300));
      kind = $urandom_range(0, 2);
      if (kind == 0) begin
        reset_hif(32);
      end else if (kind == 1) begin
        reset_core(32);
      end else begin
        reset_both(32, 32, $urandom_range(0, 40));
      end
      recover();
    end
    core_cycles(2000);

    // hif resets with the pause left off, so traffic restarts as soon as the link is back;
    // every other one is shorter than the minimum to stress the handshake
    pause_follow = 1'b0;
    for (int round = 0; round < 30; round++) begin
      core_cycles($urandom_range(0, 200));
      reset_hif((round % 2 == 0) ? 32 : $urandom_range(1, 6));
      epoch++;
      wait_link();
    end
    core_cycles(1000);

    drain();
    final_missing = 0;
    for (int i = 0; i < next_id; i++) begin
      if (record_accepted[i] && record_epoch[i] == epoch && !record_delivered[i]) begin
        final_missing++;
      end
    end
    if (final_missing != 0) begin
      fail($sformatf("%0d records of the last epoch never delivered", final_missing));
    end
    if (len_error_seen != len_error_expected) begin
      fail($sformatf("length errors %0d, expected %0d", len_error_seen, len_error_expected));
    end
    $display("records sent %0d, delivered %0d, length errors %0d, resets %0d", next_id, delivered_count,
             len_error_seen, epoch);
    if (errors == 0 && delivered_count > 5000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
