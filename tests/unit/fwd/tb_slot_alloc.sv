`timescale 1ns / 1ps

module tb_slot_alloc;

  localparam int SLOTS = 512;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       alloc_take = 1'b0;
  logic       alloc_two = 1'b0;
  logic [8:0] alloc_slot;
  logic       alloc_ok;
  logic       alloc_ok_single;
  logic       alloc_ok_pair;
  logic       free_valid = 1'b0;
  logic [8:0] free_slot = '0;
  logic       free_two = 1'b0;

  always #0.5 clk = ~clk;

  rtx_slot_alloc #(.SLOTS (SLOTS)) u_alloc (
    .clk, .rst, .alloc_take, .alloc_two, .hold (1'b0),
    .alloc_slot, .alloc_ok, .alloc_ok_single, .alloc_ok_pair,
    .free_valid, .free_slot, .free_two
  );

  `include "bench_errors.svh"

  // slots held by the bench, and the grants in order
  bit held [SLOTS];
  int granted_first [$];
  bit granted_two [$];

  function automatic int held_count();
    int n = 0;
    foreach (held[s]) n += held[s];
    return n;
  endfunction

  // Requests change at the falling edge. alloc_slot follows alloc_two without
  // a register, so it is read 0.1 ns after the request is set.
  task automatic drain(input bit prefer_two, output int slots);
    int idle = 0;
    int first;
    bit two;
    slots = 0;
    while (idle < 8) begin
      @(negedge clk);
      alloc_take = 1'b0;
      two = prefer_two ? alloc_ok_pair : !alloc_ok_single;
      if (two ? alloc_ok_pair : alloc_ok_single) begin
        alloc_take = 1'b1;
        alloc_two = two;
        #0.1;
        first = alloc_slot;
        if (two && first % 16 == 15) fail($sformatf("pair granted across a group edge at slot %0d", first));
        for (int k = 0; k <= two; k++) begin
          if (held[first + k]) fail($sformatf("slot %0d granted while held", first + k));
          held[first + k] = 1'b1;
        end
        granted_first.push_back(first);
        granted_two.push_back(two);
        slots += 1 + two;
        idle = 0;
      end else begin
        idle++;
      end
    end
    @(negedge clk);
    alloc_take = 1'b0;
  endtask

  task automatic release_slot(input int first, input bit two);
    @(negedge clk);
    free_valid = 1'b1;
    free_slot = 9'(first);
    free_two = two;
    for (int k = 0; k <= two; k++) held[first + k] = 1'b0;
    @(negedge clk);
    free_valid = 1'b0;
  endtask

  int slots;
  int pairs_freed [2];
  int expected;

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // fill the store
    drain(1'b1, slots);
    $display("fill: %0d slots in %0d grants", slots, granted_first.size());
    if (slots != SLOTS) fail($sformatf("fill gave %0d slots, expected %0d", slots, SLOTS));

    // free every pair, singles stay held
    expected = 0;
    foreach (granted_first[i]) begin
      if (granted_two[i]) begin
        release_slot(granted_first[i], 1'b1);
        pairs_freed[granted_first[i] % 2]++;
        expected += 2;
      end
    end
    $display("pairs freed: %0d with the first slot even, %0d odd", pairs_freed[0], pairs_freed[1]);
    if (pairs_freed[0] == 0 || pairs_freed[1] == 0) fail("pairs of one alignment only");
    repeat (6) @(posedge clk);

    // refill the freed pairs as singles
    drain(1'b0, slots);
    $display("refill: %0d slots", slots);
    if (slots != expected) fail($sformatf("refill gave %0d slots, expected the %0d freed", slots, expected));
    if (held_count() != SLOTS) fail($sformatf("%0d slots held after the refill", held_count()));

    // free everything
    granted_first.delete();
    granted_two.delete();
    foreach (held[s]) begin
      if (held[s]) release_slot(s, 1'b0);
    end
    repeat (6) @(posedge clk);

    // fill again with pairs
    drain(1'b1, slots);
    $display("second fill: %0d slots", slots);
    if (slots != SLOTS) fail($sformatf("second fill gave %0d slots, expected %0d", slots, SLOTS));

    if (errors != 0) $fatal(1, "FAIL tb_slot_alloc: %0d errors", errors);
    $display("PASS tb_slot_alloc");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL tb_slot_alloc: time-out");
  end

endmodule
