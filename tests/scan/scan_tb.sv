`timescale 1ns/1ps

// the level under test; the long-reach derivative gives its own top
`ifndef SCAN_TOP
`define SCAN_TOP borkum_rtx
`endif

module scan_tb #(
  parameter int CHAINS = 16
);

  localparam int MARGIN = 200;
  localparam int MOST_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  // design in shift mode
  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               rec_ready;
  wire               cpl_valid;
  wire  [63:0]       cpl_data;
  wire               flit_valid;
  wire               flit_last;
  wire  [255:0]      flit_data;
  wire               ack_ready;
  wire               ring_out_valid;
  wire  [47:0]       ring_out_data;

  `SCAN_TOP dut (
    .clk_core       (1'b0),
    .clk_hif        (1'b0),
    .clk_ring       (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_hif_n      (1'b1),
    .rst_ring_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rec_valid      (1'b0),
    .rec_ready      (rec_ready),
    .rec_data       (256'd0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_data       (cpl_data),
    .flit_valid     (flit_valid),
    .flit_last      (flit_last),
    .flit_data      (flit_data),
    .flit_credit    (1'b0),
    .ack_valid      (1'b0),
    .ack_data       (64'd0),
    .ack_ready      (ack_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  always #(PERIOD / 2.0) scan_clk = ~scan_clk;

  int       length [CHAINS];
  bit       sent [CHAINS][MOST_CYCLES];
  logic     seen [CHAINS][MOST_CYCLES];
  int       cycles;
  int       failures;

  // chain lengths from the flow's chain report
  task automatic read_report(input string path);
    int    file;
    int    chain;
    int    flops;
    int    count;
    int    found;
    string line;
    string domain;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    void'($fgets(line, file));
    if (line.substr(0, 4) != "chain") begin
      $fatal(1, "%s: no header line", path);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line == "\n") begin
        continue;
      end
      count = $sscanf(line, "%d %s %d", chain, domain, flops);
      if (count != 3 || chain < 0 || chain >= CHAINS || flops <= 0 || length[chain] != 0) begin
        $fatal(1, "%s: cannot read the line %s", path, line);
      end
      length[chain] = flops;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // lag at which the output repeats the input, or -1
  function automatic int lag_of(input int chain, input bit inverted);
    bit match;
    for (int lag = 1; lag + MARGIN / 2 < cycles; lag++) begin
      match = 1;
      for (int cycle = lag; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ inverted)) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    string report;
    int    seed;
    int    longest;
    bit    inverted;
    int    errors;
    int    first;
    int    lag;
    int    lag_inverted;
    int    state;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "no +chains=REPORT given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($bits(dut.scan_out) != CHAINS) begin
      $fatal(1, "the netlist has %0d scan outputs, the testbench %0d", $bits(dut.scan_out), CHAINS);
    end
    read_report(report);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MOST_CYCLES) begin
      $fatal(1, "a chain of %0d flops is longer than the testbench allows", longest);
    end

    // random bits with a run of ones and a run of zeros at the start
    for (int i = 0; i < CHAINS; i++) begin
      state = seed + 7919 * i;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 8) begin
          sent[i][cycle] = 1'b1;
        end
        else if (cycle < 16) begin
          sent[i][cycle] = 1'b0;
        end
        else begin
          sent[i][cycle] = $random(state) & 1;
        end
      end
    end

    // shift
    // scan_out is read before the rising edge and scan_in changes after it, so a bit sent in
    // cycle k is seen in cycle k + length, inverted when the chain has an odd number of flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
        scan_in[i] = sent[i][cycle];
      end
    end

    // compare
    failures = 0;
    $display("chain  flops  inverted  errors  result");
    for (int i = 0; i < CHAINS; i++) begin
      inverted = length[i] % 2;
      errors = 0;
      first = -1;
      for (int cycle = length[i]; cycle < cycles; cycle++) begin
        if (seen[i][cycle] !== (sent[i][cycle - length[i]] ^ inverted)) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      $display("%5d  %5d  %8d  %6d  %s", i, length[i], inverted, errors, errors == 0 ? "pass" : "FAIL");
      if (errors != 0) begin
        lag = lag_of(i, inverted);
        lag_inverted = lag_of(i, !inverted);
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits differ, first in cycle %0d (seen %b)", i, errors,
                 cycles - length[i], first, seen[i][first]);
        if (lag > 0) begin
          $display("FAIL chain %0d: data appears after %0d cycles, %0d expected", i, lag, length[i]);
        end
        else if (lag_inverted > 0) begin
          $display("FAIL chain %0d: data appears after %0d cycles with the opposite polarity", i, lag_inverted);
        end
        else begin
          $display("FAIL chain %0d: the input never appears at scan_out[%0d]", i, i);
        end
      end
    end
    $display("FIGURE scan_chains_failing %0d", failures);
    if (failures != 0) begin
      $fatal(1, "%0d of %0d chains fail", failures, CHAINS);
    end
    $display("scan shift: %0d chains pass, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
