`timescale 1ns/1ps

`ifndef XPROP_TOP
`define XPROP_TOP borkum_rtx
`define XPROP_SCAN_CHAINS 16
`define XPROP_QUIET_CYCLES 1024
`endif

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int HIF_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = `XPROP_QUIET_CYCLES;
  localparam int SCAN_CHAINS = `XPROP_SCAN_CHAINS;
  localparam int RECORDS = 12;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_NEXT_RSN = 8'h03;

  // clocks, off each other's grid
  logic clk_core = 0;
  logic clk_hif = 0;
  logic clk_ring = 0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.17;
    forever #0.625 clk_hif = ~clk_hif;
  end

  initial begin
    #0.33;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // design, functional mode
  logic         rst_core_n = 0;
  logic         rst_hif_n = 0;
  logic         rst_ring_n = 0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic         rec_valid = 0;
  wire          rec_ready;
  logic [255:0] rec_data = 'x;
  wire          cpl_valid;
  logic         cpl_ready = 1;
  wire  [63:0]  cpl_data;
  wire          flit_valid;
  wire          flit_last;
  wire  [255:0] flit_data;
  logic         flit_credit = 0;
  logic         ack_valid = 0;
  logic [63:0]  ack_data = 'x;
  wire          ack_ready;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = 'x;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  `XPROP_TOP dut (
    .clk_core       (clk_core),
    .clk_hif        (clk_hif),
    .clk_ring       (clk_ring),
    .scan_clk       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_hif_n      (rst_hif_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .flit_valid     (flit_valid),
    .flit_last      (flit_last),
    .flit_data      (flit_data),
    .flit_credit    (flit_credit),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_ready      (ack_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // unknown values, counted by output
  int errors = 0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void check(input string name, input bit is_unknown);
    if (is_unknown) begin
      errors++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // each reset at its minimum length, counted from power-up
  bit core_out = 0;
  bit hif_out = 0;
  bit ring_out = 0;

  // Assertions are held off until every domain has left its reset, because their disable
  // condition is unknown for the first edges, before the reset synchronizers are filled.
  initial begin
    $assertoff(0, dut);
    wait (core_out && hif_out && ring_out);
    $asserton(0, dut);
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1;
    core_out <= 1;
  end

  initial begin
    repeat (HIF_RESET_CYCLES) @(posedge clk_hif);
    rst_hif_n <= 1;
    hif_out <= 1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    rst_ring_n <= 1;
    ring_out <= 1;
  end

  // outputs, read between edges once their domain's reset has ended
  int flits = 0;
  int completions = 0;
  int ring_words = 0;

  always @(negedge clk_core) begin
    if (core_out) begin
      check("flit_valid", $isunknown(flit_valid));
      check("flit_last", $isunknown(flit_last));
      check("ack_ready", $isunknown(ack_ready));
      check("scan_out", $isunknown(scan_out));
      if (flit_valid === 1'b1) begin
        flits++;
        check("flit_data", $isunknown(flit_data));
      end
    end
  end

  always @(negedge clk_hif) begin
    if (hif_out) begin
      check("rec_ready", $isunknown(rec_ready));
      check("cpl_valid", $isunknown(cpl_valid));
      if (cpl_valid === 1'b1) begin
        completions++;
        check("cpl_data", $isunknown(cpl_data));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_out) begin
      check("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        check("ring_out_data", $isunknown(ring_out_data));
      end
    end
  end

  // packet sequence numbers, from the header of each first flit
  logic [15:0] packets [$];
  bit          packet_start = 1;

  always @(negedge clk_core) begin
    if (flit_valid === 1'b1) begin
      if (packet_start) begin
        packets.push_back(flit_data[15:0]);
      end
      packet_start = flit_last === 1'b1;
    end
  end

  // ready as it stands at the coming edge
  logic rec_ready_now = 0;
  logic ack_ready_now = 0;

  always @(negedge clk_hif) begin
    rec_ready_now = rec_ready;
  end

  always @(negedge clk_core) begin
    ack_ready_now = ack_ready;
  end

  // one ring request, driven for one clk_ring cycle
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input bit write);
    @(posedge clk_ring);
    ring_in_valid <= 1;
    ring_in_data <= {1'b0, write, 6'd0, address, data};
    @(posedge clk_ring);
    ring_in_valid <= 0;
    ring_in_data <= 'x;
  endtask

  // one record of the given length, in one or two beats
  task automatic send_record(input int length);
    logic [511:0] bytes;
    for (int i = 0; i < 16; i++) begin
      bytes[32 * i +: 32] = $urandom();
    end
    bytes[7:0] = 8'(length);
    for (int beat = 0; beat < (length > 32 ? 2 : 1); beat++) begin
      rec_valid <= 1;
      rec_data <= bytes[256 * beat +: 256];
      @(posedge clk_hif);
      while (rec_ready_now !== 1'b1) begin
        @(posedge clk_hif);
      end
    end
    rec_valid <= 0;
    rec_data <= 'x;
  endtask

  task automatic send_ack(input logic [15:0] sequence_number, input logic [7:0] mask, input bit nack);
    ack_valid <= 1;
    ack_data <= {39'd0, nack, mask, sequence_number};
    @(posedge clk_core);
    while (ack_ready_now !== 1'b1) begin
      @(posedge clk_core);
    end
    ack_valid <= 0;
    ack_data <= 'x;
  endtask

  // traffic burst: resume over the ring, records, a NACK and its replay, acks
  int lengths [RECORDS] = '{8, 20, 32, 33, 64, 12, 40, 16, 24, 60, 8, 36};
  int acked;
  int first_packets;

  initial begin
    wait (core_out && hif_out && ring_out);
    repeat (QUIET_CYCLES + 64) @(posedge clk_core);

    ring_write(REG_CTRL, 32'd1, 1);
    ring_write(REG_NEXT_RSN, 32'd0, 0);

    fork
      begin
        @(posedge clk_hif);
        foreach (lengths[i]) begin
          send_record(lengths[i]);
        end
      end
      begin
        repeat (400) @(posedge clk_core);
      end
    join

    // the first packet loses all but its first record, so its replay reads the store
    acked = 0;
    first_packets = packets.size();
    @(posedge clk_core);
    while (acked < first_packets) begin
      send_ack(packets[acked], acked == 0 ? 8'h01 : 8'hff, acked == 0);
      acked++;
    end
    repeat (300) @(posedge clk_core);
    while (acked < packets.size()) begin
      send_ack(packets[acked], 8'hff, 0);
      acked++;
    end
    repeat (300) @(posedge clk_core);
    repeat (4) @(posedge clk_ring);

    $display("flits %0d, packets %0d, completions %0d, ring words %0d", flits, packets.size(), completions, ring_words);
    foreach (unknown[name]) begin
      $display("FAIL %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
    end
    $display("FIGURE xprop_unknown_samples %0d", errors);
    if (flits == 0 || completions != RECORDS || ring_words < 2 || packets.size() < 2) begin
      $fatal(1, "the burst did not reach every output: %0d completions for %0d records", completions, RECORDS);
    end
    if (errors != 0) begin
      $fatal(1, "unknown values at the outputs after reset");
    end
    $display("no unknown output after reset");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "time-out");
  end

endmodule
