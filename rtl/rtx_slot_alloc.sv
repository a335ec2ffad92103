module rtx_slot_alloc #(
  parameter int SLOTS = 512,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       alloc_take,
  input  logic       alloc_two,
  input  logic       hold,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic       alloc_ok,
  output logic       alloc_ok_single,
  output logic       alloc_ok_pair,
  input  logic       free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic       free_two
);

  localparam int GROUPS = SLOTS / 16;

  logic [SLOTS-1:0]      in_use_q;
  logic [SLOTS-1:0]      set_mask;
  logic [SLOTS-1:0]      clear_mask;

  logic [GROUPS-1:0]     single_any_d;
  logic [GROUPS-1:0]     pair_any_d;
  logic [3:0]            single_index_d [GROUPS];
  logic [3:0]            pair_index_d [GROUPS];
  logic [GROUPS-1:0]     single_any_q;
  logic [GROUPS-1:0]     pair_any_q;
  logic [3:0]            single_index_q [GROUPS];
  logic [3:0]            pair_index_q [GROUPS];

  logic [GROUPS-1:0]     recent_group_q1;
  logic [GROUPS-1:0]     recent_group_q2;
  logic [GROUPS-1:0]     single_open;
  logic [GROUPS-1:0]     pair_open;
  logic [GROUPS-1:0]     single_first;
  logic [GROUPS-1:0]     pair_first;
  logic [GROUPS-1:0]     single_below;
  logic [GROUPS-1:0]     pair_below;
  logic                  single_found;
  logic                  pair_found;
  logic [SLOT_BITS-1:0]  single_pick;
  logic [SLOT_BITS-1:0]  pair_pick;

  logic                  single_valid_q;
  logic [1:0]            pair_count_q;
  logic [SLOT_BITS-1:0]  single_slot_q;
  logic [SLOT_BITS-1:0]  pair_slot_q [2];
  logic                  take_single;
  logic                  take_pair;
  logic                  single_left;
  logic [1:0]            pair_left;
  logic                  refill_single;
  logic                  refill_pair;

  logic                  reserve_valid_q;
  logic                  reserve_two_q;
  logic [SLOT_BITS-1:0]  reserve_slot_q;
  logic [SLOT_BITS-1:0]  reserve_next_slot;
  logic [SLOT_BITS-1:0]  free_next_slot;

  // group summaries, 16 slots a group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      single_any_d[g] = 1'b0;
      single_index_d[g] = 4'd0;
      pair_any_d[g] = 1'b0;
      pair_index_d[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (!in_use_q[16 * g + i]) begin
          single_any_d[g] = 1'b1;
          single_index_d[g] = 4'(i);
        end
      end
      for (int i = 14; i >= 0; i--) begin
        if (!in_use_q[16 * g + i] && !in_use_q[16 * g + i + 1]) begin
          pair_any_d[g] = 1'b1;
          pair_index_d[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_any_q <= '0;
      pair_any_q <= '0;
    end else begin
      single_any_q <= single_any_d;
      pair_any_q <= pair_any_d;
    end
    for (int g = 0; g < GROUPS; g++) begin
      single_index_q[g] <= single_index_d[g];
      pair_index_q[g] <= pair_index_d[g];
    end
  end

  // group pick
  // A summary is two cycles behind the in-use vector, so groups reserved in the
  // last two cycles are skipped to avoid handing out a slot twice.
  assign single_open = single_any_q & ~recent_group_q1 & ~recent_group_q2;
  assign pair_open = pair_any_q & ~recent_group_q1 & ~recent_group_q2;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      single_below[g] = |(single_open & ((GROUPS'(1) << g) - GROUPS'(1)));
      pair_below[g] = |(pair_open & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  assign single_first = single_open & ~single_below;
  assign pair_first = pair_open & ~pair_below;
  assign single_found = |single_open;
  assign pair_found = |pair_open;

  always_comb begin
    single_pick = '0;
    pair_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (single_first[g]) begin
        single_pick = single_pick | {(SLOT_BITS - 4)'(g), single_index_q[g]};
      end
      if (pair_first[g]) begin
        pair_pick = pair_pick | {(SLOT_BITS - 4)'(g), pair_index_q[g]};
      end
    end
  end

  // candidate refill
  // One single candidate is kept against two pairs. The store has few slots to spare at the full
  // rate, and a second single would stand idle under two-beat traffic and split the free space that
  // pairs need.
  assign take_single = alloc_take && !alloc_two;
  assign take_pair = alloc_take && alloc_two;
  assign single_left = single_valid_q && !take_single;
  assign pair_left = pair_count_q - {1'b0, take_pair};

  always_comb begin
    refill_single = 1'b0;
    refill_pair = 1'b0;
    if (!single_left && single_found) begin
      refill_single = 1'b1;
    end else if (pair_left != 2'd2 && pair_found) begin
      refill_pair = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_valid_q <= 1'b0;
      pair_count_q <= 2'd0;
    end else begin
      single_valid_q <= single_left || refill_single;
      pair_count_q <= pair_left + {1'b0, refill_pair};
    end

    if (refill_single) begin
      single_slot_q <= single_pick;
    end
    if (take_pair) begin
      pair_slot_q[0] <= pair_slot_q[1];
    end
    if (refill_pair) begin
      pair_slot_q[pair_left[0]] <= pair_pick;
    end
  end

  // reservation
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid_q <= 1'b0;
      recent_group_q1 <= '0;
      recent_group_q2 <= '0;
    end else begin
      reserve_valid_q <= refill_single | refill_pair;
      recent_group_q1 <= refill_single ? single_first : (refill_pair ? pair_first : '0);
      recent_group_q2 <= recent_group_q1;
    end
    reserve_two_q <= refill_pair;
    reserve_slot_q <= refill_pair ? pair_pick : single_pick;
  end

  assign reserve_next_slot = reserve_slot_q + SLOT_BITS'(1);
  assign free_next_slot = free_slot + SLOT_BITS'(1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      set_mask[s] = reserve_valid_q && (reserve_slot_q == SLOT_BITS'(s) || (reserve_two_q && reserve_next_slot == SLOT_BITS'(s)));
      clear_mask[s] = free_valid && (free_slot == SLOT_BITS'(s) || (free_two && free_next_slot == SLOT_BITS'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use_q <= '0;
    end else begin
      in_use_q <= (in_use_q & ~clear_mask) | set_mask;
    end
  end

  // allocation port
  // alloc_two is the head's own flag, so a record waits only for a candidate of its kind
  assign alloc_ok_single = !hold && single_valid_q;
  assign alloc_ok_pair = !hold && pair_count_q != 2'd0;
  assign alloc_ok = alloc_two ? alloc_ok_pair : alloc_ok_single;
  assign alloc_slot = alloc_two ? pair_slot_q[0] : single_slot_q;

  // checks
  assert property (@(posedge clk) disable iff (rst) take_single |-> single_valid_q)
    else $error("single slot taken with no candidate");
  assert property (@(posedge clk) disable iff (rst) take_pair |-> pair_count_q != 2'd0)
    else $error("slot pair taken with no candidate");
  assert property (@(posedge clk) disable iff (rst) !(|(set_mask & in_use_q)))
    else $error("slot reserved while in use");
  assert property (@(posedge clk) disable iff (rst) (clear_mask & ~in_use_q) == '0)
    else $error("free of a slot not in use");

endmodule
