module rtx_fresh_queue #(
  parameter int SLOT_BITS = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic [511:0] load_data,
  input  logic [4:0]   load_granules,
  input  logic         load_two,
  input  logic [15:0]  load_rsn,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic         pop,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [4:0]   head_granules,
  output logic         head_two,
  output logic [15:0]  head_rsn,
  output logic [SLOT_BITS-1:0] head_slot
);

  localparam int DEPTH = 4;

  logic         valid_q [DEPTH];
  logic [511:0] data_q [DEPTH];
  logic [4:0]   granules_q [DEPTH];
  logic         two_q [DEPTH];
  logic [15:0]  rsn_q [DEPTH];
  logic [SLOT_BITS-1:0] slot_q [DEPTH];

  logic [2:0]   used;
  logic [2:0]   used_after_pop;
  logic         shift [DEPTH];
  logic         fill [DEPTH];
  logic         entry_gclk [DEPTH];

  always_comb begin
    used = 3'd0;
    for (int i = 0; i < DEPTH; i++) begin
      used = used + {2'd0, valid_q[i]};
    end
  end

  assign used_after_pop = used - {2'd0, pop};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = pop && i < DEPTH - 1 && valid_q[(i + 1) % DEPTH];
      fill[i] = load && used_after_pop == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        valid_q[i] <= 1'b0;
      end else if (fill[i]) begin
        valid_q[i] <= 1'b1;
      end else if (pop) begin
        valid_q[i] <= i < DEPTH - 1 && valid_q[(i + 1) % DEPTH];
      end
    end
  end

  // entries, shifted toward the head
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rtx_clock_gate u_cg (
      .clk     (clk),
      .enable  (shift[i] | fill[i]),
      .scan_en (scan_en),
      .gclk    (entry_gclk[i])
    );

    logic [511:0] entry_data_q;
    logic [4:0]   entry_granules_q;
    logic         entry_two_q;
    logic [15:0]  entry_rsn_q;
    logic [SLOT_BITS-1:0] entry_slot_q;

    always_ff @(posedge entry_gclk[i]) begin
      if (fill[i]) begin
        entry_data_q <= load_data;
        entry_granules_q <= load_granules;
        entry_two_q <= load_two;
        entry_rsn_q <= load_rsn;
        entry_slot_q <= load_slot;
      end else begin
        entry_data_q <= data_q[(i + 1) % DEPTH];
        entry_granules_q <= granules_q[(i + 1) % DEPTH];
        entry_two_q <= two_q[(i + 1) % DEPTH];
        entry_rsn_q <= rsn_q[(i + 1) % DEPTH];
        entry_slot_q <= slot_q[(i + 1) % DEPTH];
      end
    end

    assign data_q[i] = entry_data_q;
    assign granules_q[i] = entry_granules_q;
    assign two_q[i] = entry_two_q;
    assign rsn_q[i] = entry_rsn_q;
    assign slot_q[i] = entry_slot_q;
  end

  assign head_valid = valid_q[0];
  assign head_data = data_q[0];
  assign head_granules = granules_q[0];
  assign head_two = two_q[0];
  assign head_rsn = rsn_q[0];
  assign head_slot = slot_q[0];

  assert property (@(posedge clk) disable iff (rst) load |-> used_after_pop != 3'(DEPTH))
    else $error("fresh record with no place");

endmodule
