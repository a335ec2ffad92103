`timescale 1ps/1ps

module ring_csr_tb;

  localparam logic [5:0] NODE = 6'd5;

  logic        clk_ring = 1'b0;
  logic        clk_core = 1'b0;
  logic        ring_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        core_rst_request = 1'b1;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  logic        csr_req;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [15:0] csr_wdata;
  logic        csr_ack;
  logic        csr_err;
  logic [31:0] csr_rdata;
  logic        csr_ready;

  logic        status_paused = 1'b0;
  logic        status_quiet = 1'b0;
  logic        status_core_reset = 1'b0;
  logic        status_hif_reset = 1'b0;
  logic [7:0]  status_live = '0;
  logic        status_replay = 1'b0;
  logic [15:0] next_rsn = '0;
  logic [4:0]  events = '0;
  logic [4:0]  event_request = '0;
  logic [3:0]  cfg_idle_close;
  logic [6:0]  cfg_timeout;
  logic [15:0] cfg_tick_div;
  logic        resume;

  rtx_ring_node #(.NODE_ID(NODE)) u_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_err        (csr_err),
    .csr_rdata      (csr_rdata),
    .csr_ready      (csr_ready)
  );

  rtx_csr u_csr (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_err           (csr_err),
    .csr_rdata         (csr_rdata),
    .csr_ready         (csr_ready),
    .status_paused     (status_paused),
    .status_quiet      (status_quiet),
    .status_core_reset (status_core_reset),
    .status_hif_reset  (status_hif_reset),
    .status_live       (status_live),
    .status_replay     (status_replay),
    .next_rsn          (next_rsn),
    .cnt_ack_dropped   (events[0]),
    .cnt_len_error     (events[1]),
    .cnt_packet        (events[2]),
    .cnt_replay        (events[3]),
    .cnt_timeout       (events[4]),
    .cfg_idle_close    (cfg_idle_close),
    .cfg_timeout       (cfg_timeout),
    .cfg_tick_div      (cfg_tick_div),
    .resume            (resume)
  );

  initial begin
    #2300;
    forever #5000 clk_ring = !clk_ring;
  end

  always #500 clk_core = !clk_core;

  // reset and events leave a flop, as they do in the design
  always @(posedge clk_core) begin
    core_rst <= core_rst_request;
    events <= event_request;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  function automatic logic [47:0] request(input logic write, input logic [5:0] node, input logic [7:0] addr,
                                          input logic [31:0] data);
    return {1'b0, write, node, addr, data};
  endfunction

  // slot driver and monitor; a slot reaches ring_out three sampling edges after it is driven
  typedef struct packed {
    logic        valid;
    logic [47:0] data;
    int          tag;
  } slot_t;

  slot_t send_queue [$];
  slot_t history [3];
  slot_t response_queue [$];
  int    foreign_pct = 30;
  bit    ring_rst_q = 1'b0;
  bit    ring_rst_qq = 1'b0;

  function automatic logic is_own_request(input slot_t slot);
    return slot.valid && !slot.data[47] && slot.data[45:40] == NODE;
  endfunction

  always @(posedge clk_ring) begin
    slot_t driven;
    slot_t seen;

    // compare the slot that left with the one that entered
    seen = history[2];
    if (ring_rst || ring_rst_q || ring_rst_qq) begin
      if (ring_out_valid && ring_rst_qq) begin
        fail("ring_out_valid during ring reset");
      end
    end else if (is_own_request(seen)) begin
      if (ring_out_valid) begin
        if (ring_out_data !== {2'b11, NODE, seen.data[39:32], 32'd0}) begin
          fail($sformatf("bad immediate answer %h", ring_out_data));
        end
        response_queue.push_back('{1'b1, ring_out_data, seen.tag});
      end
    end else if (seen.valid) begin
      if (!ring_out_valid || ring_out_data !== seen.data) begin
        fail($sformatf("word %h not forwarded", seen.data));
      end
    end else if (ring_out_valid) begin
      if (!ring_out_data[47] || ring_out_data[45:40] != NODE) begin
        fail($sformatf("word %h in an empty slot", ring_out_data));
      end
      response_queue.push_back('{1'b1, ring_out_data, -1});
    end

    if (send_queue.size() > 0) begin
      driven = send_queue.pop_front();
    end else if ($urandom_range(0, 99) < foreign_pct) begin
      driven.valid = 1'b1;
      driven.data = {$urandom_range(0, 1) == 1, 1'b0, 6'($urandom_range(6, 63)), 8'($urandom()), 32'($urandom())};
      driven.tag = -2;
    end else begin
      driven = '{1'b0, 48'd0, -2};
    end
    ring_in_valid <= driven.valid;
    ring_in_data <= driven.valid ? driven.data : 48'($urandom());
    history[2] = history[1];
    history[1] = history[0];
    history[0] = driven;
    ring_rst_qq <= ring_rst_q;
    ring_rst_q <= ring_rst;
  end

  int tag_count = 0;

  // one access: returns the response word, or times out
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic err, output logic [31:0] rdata);
    int   tag;
    int   guard;
    bit   done;
    slot_t answer;

    tag = tag_count;
    tag_count++;
    response_queue.delete();
    send_queue.push_back('{1'b1, request(write, NODE, addr, data), tag});
    done = 1'b0;
    guard = 0;
    while (!done && guard < 200) begin
      @(posedge clk_ring);
      guard++;
      while (response_queue.size() > 0 && !done) begin
        answer = response_queue.pop_front();
        if (answer.tag == tag || answer.tag == -1) begin
          done = 1'b1;
        end
      end
    end
    if (!done) begin
      fail($sformatf("no answer to access of %h", addr));
      err = 1'b1;
      rdata = 32'hdead_beef;
      return;
    end
    if (answer.data[39:32] != addr) begin
      fail("answer carries another address");
    end
    err = answer.data[46];
    rdata = answer.data[31:0];
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic        err;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, err, rdata);
    if (err || rdata !== value) begin
      fail($sformatf("read %h gave err %0d data %h, expected %h", addr, err, rdata, value));
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] value, input logic expected_err);
    logic        err;
    logic [31:0] rdata;
    access(1'b1, addr, value, err, rdata);
    if (err !== expected_err || rdata !== 32'd0) begin
      fail($sformatf("write %h gave err %0d data %h", addr, err, rdata));
    end
  endtask

  task automatic expect_read_error(input logic [7:0] addr);
    logic        err;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, err, rdata);
    if (!err || rdata !== 32'd0) begin
      fail($sformatf("read %h gave err %0d data %h, expected an error", addr, err, rdata));
    end
  endtask

  // during a core reset the request must come back in its own slot
  task automatic expect_immediate_error(input logic [7:0] addr);
    int    tag;
    slot_t answer;
    tag = tag_count;
    tag_count++;
    response_queue.delete();
    send_queue.push_back('{1'b1, request(1'b0, NODE, addr, 32'd0), tag});
    ring_cycles(6);
    if (response_queue.size() != 1) begin
      fail("no single answer during core reset");
      return;
    end
    answer = response_queue.pop_front();
    if (answer.tag != tag || !answer.data[46]) begin
      fail("request during core reset not answered at once with an error");
    end
  endtask

  int resume_count = 0;

  always @(posedge clk_core) begin
    if (resume) begin
      resume_count++;
    end
  end

  task automatic pulse_events(input int index, input int count);
    repeat (count) begin
      @(posedge clk_core);
      event_request[index] <= 1'b1;
      @(posedge clk_core);
      event_request[index] <= 1'b0;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  initial begin
    logic        err;
    logic [31:0] rdata;
    int          answered;
    int          attempts;

    fork
      begin repeat (32) @(posedge clk_core); core_rst_request <= 1'b0; end
      begin ring_cycles(4); ring_rst <= 1'b0; end
    join
    ring_cycles(10);

    // reset values
    expect_read(8'h00, 32'h5254_5804);
    expect_read(8'h04, 32'd4);
    expect_read(8'h05, 32'd32);
    expect_read(8'h06, 32'd64);
    expect_read(8'h03, 32'd0);
    for (int i = 7; i <= 11; i++) begin
      expect_read(8'(i), 32'd0);
    end

    // configuration
    expect_write(8'h04, 32'hffff_fff9, 1'b0);
    expect_write(8'h05, 32'h0000_01ff, 1'b0);
    expect_write(8'h06, 32'h0001_1234, 1'b0);
    expect_read(8'h04, 32'd9);
    expect_read(8'h05, 32'h3f);
    expect_read(8'h06, 32'h1234);
    if (cfg_idle_close != 4'd9 || cfg_timeout != 7'h3f || cfg_tick_div != 16'h1234) begin
      fail("configuration outputs");
    end

    // read-only, write-only and unknown addresses
    expect_write(8'h00, 32'd1, 1'b1);
    expect_write(8'h02, 32'd1, 1'b1);
    expect_write(8'h03, 32'd1, 1'b1);
    expect_write(8'h09, 32'd1, 1'b1);
    expect_read(8'h00, 32'h5254_5804);
    expect_read_error(8'h01);
    expect_read_error(8'h0c);
    expect_read_error(8'hff);
    expect_write(8'h80, 32'd1, 1'b1);

    // resume pulse
    expect_write(8'h01, 32'd0, 1'b0);
    if (resume_count != 0) begin
      fail("resume without bit 0");
    end
    expect_write(8'h01, 32'd1, 1'b0);
    if (resume_count != 1) begin
      fail("resume pulse missing");
    end

    // status and next RSN
    status_paused = 1'b1;
    status_core_reset = 1'b1;
    status_live = 8'hc3;
    status_replay = 1'b1;
    next_rsn = 16'hbeef;
    expect_read(8'h02, 32'h0001_c305);
    status_paused = 1'b0;
    status_core_reset = 1'b0;
    status_quiet = 1'b1;
    status_hif_reset = 1'b1;
    status_replay = 1'b0;
    expect_read(8'h02, 32'h0000_c30a);
    expect_read(8'h03, 32'h0000_beef);

    // counters
    pulse_events(0, 3);
    pulse_events(1, 5);
    pulse_events(2, 7);
    pulse_events(3, 11);
    pulse_events(4, 13);
    ring_cycles(2);
    expect_read(8'h07, 32'd3);
    expect_read(8'h08, 32'd5);
    expect_read(8'h09, 32'd7);
    expect_read(8'h0a, 32'd11);
    expect_read(8'h0b, 32'd13);

    // a second request while one is served is answered at once with an error
    response_queue.delete();
    send_queue.push_back('{1'b1, request(1'b0, NODE, 8'h00, 32'd0), 1000});
    send_queue.push_back('{1'b1, request(1'b0, NODE, 8'h04, 32'd0), 1001});
    ring_cycles(60);
    answered = 0;
    while (response_queue.size() > 0) begin
      slot_t answer;
      answer = response_queue.pop_front();
      if (answer.tag == 1001 && answer.data[46]) begin
        answered++;
      end
      if (answer.tag == -1 && !answer.data[46] && answer.data[31:0] == 32'h5254_5804) begin
        answered++;
      end
    end
    if (answered != 2) begin
      fail("busy request not answered with an error, or first request lost");
    end

    // requests during a core reset get an error at once, and state returns to reset values
    @(posedge clk_core);
    core_rst_request <= 1'b1;
    ring_cycles(3);
    expect_immediate_error(8'h00);
    expect_immediate_error(8'h04);
    repeat (32) @(posedge clk_core);
    core_rst_request <= 1'b0;
    ring_cycles(6);
    expect_read(8'h04, 32'd4);
    expect_read(8'h07, 32'd0);

    // core reset in the middle of an access, then a normal access; odd rounds use a reset
    // shorter than the minimum, which the handshake must also survive
    for (int delay = 0; delay < 24; delay++) begin
      send_queue.push_back('{1'b1, request(1'b1, NODE, 8'h04, 32'd7), 2000 + delay});
      response_queue.delete();
      while (!csr_req) begin
        @(posedge clk_core);
      end
      repeat (delay / 2) @(posedge clk_core);
      core_rst_request <= 1'b1;
      repeat ((delay % 2 == 1) ? 3 : 32) @(posedge clk_core);
      core_rst_request <= 1'b0;
      ring_cycles(20);
      if (response_queue.size() != 1) begin
        fail($sformatf("access cut by a core reset got %0d answers", response_queue.size()));
      end
      expect_read(8'h04, 32'd4);
    end

    // ring reset alone in the middle of a handshake, odd rounds with a one-cycle reset
    for (int delay = 0; delay < 40; delay++) begin
      send_queue.push_back('{1'b1, request(1'b1, NODE, 8'h05, 32'd9), 3000 + delay});
      while (!csr_req) begin
        @(posedge clk_core);
      end
      repeat (delay) @(posedge clk_core);
      @(posedge clk_ring);
      ring_rst <= 1'b1;
      ring_cycles((delay % 2 == 1) ? 1 : 4);
      ring_rst <= 1'b0;
      attempts = 0;
      err = 1'b1;
      while (err && attempts < 4) begin
        access(1'b0, 8'h05, 32'd0, err, rdata);
        attempts++;
      end
      if (err) begin
        fail("no access after a ring reset");
      end else if (rdata != 32'd9 && rdata != 32'd32) begin
        fail($sformatf("read after a ring reset gave %h", rdata));
      end
      expect_write(8'h05, 32'd32, 1'b0);
    end

    if (errors == 0) begin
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
