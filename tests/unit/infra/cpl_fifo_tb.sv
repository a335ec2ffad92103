`timescale 1ps/1ps

module cpl_fifo_tb;

  logic        clk_hif = 1'b0;
  logic        clk_core = 1'b0;
  logic        hif_rst = 1'b1;
  logic        core_rst = 1'b1;

  logic        cq_valid = 1'b0;
  logic        cq_ready;
  logic [63:0] cq_data = '0;
  logic        cpl_valid;
  logic        cpl_ready = 1'b0;
  logic [63:0] cpl_data;
  logic        hif_reset_seen;

  rtx_cpl_fifo dut (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .clk_hif        (clk_hif),
    .hif_rst        (hif_rst),
    .scan_en        (1'b0),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_data        (cq_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .hif_reset_seen (hif_reset_seen)
  );

  initial begin
    #411;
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

  // producer on the core side
  localparam int MAX_ITEMS = 65536;

  int  item_epoch [MAX_ITEMS];
  bit  item_seen [MAX_ITEMS];
  int  next_item = 0;
  int  epoch = 0;
  int  push_pct = 90;
  bit  producer_enable = 1'b0;

  always @(posedge clk_core) begin
    if (cq_valid && cq_ready) begin
      item_epoch[next_item] = epoch;
      item_seen[next_item] = 1'b0;
      next_item++;
    end
    if (core_rst || !producer_enable) begin
      cq_valid <= 1'b0;
    end else if ((cq_valid && !cq_ready) || $urandom_range(0, 99) < push_pct) begin
      cq_valid <= 1'b1;
      cq_data <= {32'(next_item), 32'(next_item) ^ 32'h5a5a_0f0f};
    end else begin
      cq_valid <= 1'b0;
    end
  end

  logic core_rst_q = 1'b0;

  always @(posedge clk_core) begin
    core_rst_q <= core_rst;
    if (core_rst_q && cq_ready) begin
      fail("cq_ready high during a core reset");
    end
  end

  // consumer on the hif side
  int          take_pct = 100;
  int          last_item = -1;
  int          taken = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        hif_rst_q = 1'b0;

  always @(posedge clk_hif) begin
    hif_rst_q <= hif_rst;
    if (hif_rst_q && cpl_valid) begin
      fail("cpl_valid high during a hif reset");
    end
    if (held_valid && !hif_rst_q && dut.u_link_hif.run && !(cpl_valid && cpl_data == held_data)) begin
      fail("completion withdrawn before it was taken");
    end
    if (cpl_valid && cpl_ready) begin
      check_item(cpl_data);
      held_valid <= 1'b0;
    end else begin
      held_valid <= cpl_valid;
      held_data <= cpl_data;
    end
    cpl_ready <= ($urandom_range(0, 99) < take_pct);
  end

  task automatic check_item(input logic [63:0] data);
    int item;
    item = int'(data[63:32]);
    if (data[31:0] != (data[63:32] ^ 32'h5a5a_0f0f) || item >= next_item) begin
      fail($sformatf("bad completion %h", data));
      return;
    end
    if (item <= last_item) begin
      fail($sformatf("completion %0d repeated or out of order after %0d", item, last_item));
    end
    for (int i = last_item + 1; i < item; i++) begin
      if (item_epoch[i] == epoch) begin
        fail($sformatf("completion %0d lost without a reset", i));
      end
    end
    item_seen[item] = 1'b1;
    last_item = item;
    taken++;
  endtask

  int hif_seen_count = 0;

  always @(posedge clk_core) begin
    if (hif_reset_seen) begin
      hif_seen_count++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic hif_cycles(input int count);
    repeat (count) @(posedge clk_hif);
  endtask

  task automatic wait_link();
    int guard;
    guard = 0;
    while (!(dut.u_link_core.run && dut.u_link_hif.run) && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (guard >= 2000) begin
      fail("link did not come back after reset");
    end
    epoch++;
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

  task automatic wait_mid_transfer();
    int guard;
    guard = 0;
    while (!(cpl_valid && !cpl_ready) && guard < 1000) begin
      @(posedge clk_hif);
      guard++;
    end
  endtask

  initial begin
    int start_taken;
    int seen_before;
    int missing;

    fork
      begin hif_cycles(32); hif_rst <= 1'b0; end
      begin core_cycles(32); core_rst <= 1'b0; end
    join
    wait_link();
    producer_enable = 1'b1;

    // one completion per hif cycle with cpl_ready held high
    push_pct = 100;
    take_pct = 100;
    hif_cycles(100);
    start_taken = taken;
    hif_cycles(1000);
    if (taken - start_taken != 1000) begin
      fail($sformatf("full rate gave %0d completions in 1000 hif cycles", taken - start_taken));
    end
    $display("full rate: %0d completions in 1000 hif cycles", taken - start_taken);

    // back-pressure to a full FIFO
    take_pct = 0;
    hif_cycles(100);
    if (cq_ready || int'(5'(dut.write_ptr_q - dut.read_bin_q)) != 16) begin
      fail("FIFO not full under back-pressure");
    end
    take_pct = 50;
    push_pct = 70;
    core_cycles(2000);

    // hif reset alone with a completion waiting at the port
    take_pct = 20;
    wait_mid_transfer();
    seen_before = hif_seen_count;
    reset_hif(32);
    wait_link();
    if (hif_seen_count != seen_before + 1) begin
      fail("hif reset not reported to the core");
    end
    take_pct = 60;
    core_cycles(1000);

    // core reset alone in mid-transfer
    reset_core(32);
    wait_link();
    core_cycles(1000);

    // resets at random points, some shorter than the minimum
    for (int round = 0; round < 60; round++) begin
      take_pct = $urandom_range(10, 100);
      push_pct = $urandom_range(10, 100);
      core_cycles($urandom_range(0, 200));
      case ($urandom_range(0, 2))
        0: reset_hif((round % 3 == 0) ? $urandom_range(1, 6) : 32);
        1: reset_core((round % 3 == 0) ? $urandom_range(1, 6) : 32);
        default: begin
          fork
            reset_hif(32);
            begin core_cycles($urandom_range(0, 40)); reset_core(32); end
          join
        end
      endcase
      wait_link();
    end
    take_pct = 70;
    core_cycles(2000);

    producer_enable = 1'b0;
    take_pct = 100;
    core_cycles(200);
    missing = 0;
    for (int i = 0; i < next_item; i++) begin
      if (item_epoch[i] == epoch && !item_seen[i]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d completions of the last epoch never delivered", missing));
    end
    $display("completions pushed %0d, delivered %0d, resets %0d", next_item, taken, epoch);
    if (errors == 0 && taken > 5000) begin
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
