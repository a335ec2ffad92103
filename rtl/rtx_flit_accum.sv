module rtx_flit_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [255:0] low_rotated,
  input  logic [255:0] high_rotated,
  input  logic         record_valid,
  input  logic [2:0]   position,
  input  logic         header_valid,
  input  logic [31:0]  header,
  input  logic         fresh_start,
  input  logic         emit_first,
  input  logic         emit_first_last,
  input  logic         emit_second,
  input  logic         emit_second_last,
  input  logic         emit_third,
  input  logic [1:0]   open_select,

  output logic         flit_valid,
  output logic         flit_last,
  output logic [255:0] flit_data,
  output logic [2:0]   flit_starts
);

  localparam logic [1:0] KEEP = 2'd0;
  localparam logic [1:0] SECOND = 2'd1;
  localparam logic [1:0] THIRD = 2'd2;

  logic [255:0] open_q;
  logic [2:0]   open_starts_q;
  logic [1:0]   waiting_q;
  logic [255:0] wait_data_q [2];
  logic         wait_last_q [2];
  logic [2:0]   wait_starts_q [2];

  logic [255:0] lane [3];
  logic [2:0]   first_starts;
  logic [1:0]   pushed;
  logic [1:0]   waiting_next;

  logic [255:0] flit_next;
  logic         flit_next_last;
  logic [2:0]   flit_next_starts;
  logic         flit_next_valid;
  logic [255:0] wait_next [2];
  logic         wait_next_last [2];
  logic [2:0]   wait_next_starts [2];

  logic         open_gclk;
  logic         flit_gclk;
  logic         wait_gclk [2];

  // lanes of the merge window
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (record_valid && 3'(c) >= position) begin
        lane[0][32 * c +: 32] = low_rotated[32 * c +: 32];
      end else begin
        lane[0][32 * c +: 32] = open_q[32 * c +: 32];
      end
      if (3'(c) < position) begin
        lane[1][32 * c +: 32] = low_rotated[32 * c +: 32];
        lane[2][32 * c +: 32] = high_rotated[32 * c +: 32];
      end else begin
        lane[1][32 * c +: 32] = high_rotated[32 * c +: 32];
        lane[2][32 * c +: 32] = 32'd0;
      end
    end
    if (header_valid) begin
      lane[0][63:0] = {32'd0, header};
    end
  end

  assign first_starts = open_starts_q + {2'd0, fresh_start};
  assign pushed = {1'b0, emit_first} + {1'b0, emit_second} + {1'b0, emit_third};
  assign waiting_next = waiting_q + pushed - {1'b0, waiting_q != 2'd0 || pushed != 2'd0};

  // output order: waiting flits first, then this cycle's lanes
  always_comb begin
    if (waiting_q == 2'd0) begin
      flit_next_valid = emit_first;
      flit_next = lane[0];
      flit_next_last = emit_first_last;
      flit_next_starts = first_starts;
      wait_next[0] = lane[1];
      wait_next_last[0] = emit_second_last;
      wait_next_starts[0] = 3'd0;
      wait_next[1] = lane[2];
      wait_next_last[1] = 1'b1;
      wait_next_starts[1] = 3'd0;
    end else if (waiting_q == 2'd1) begin
      flit_next_valid = 1'b1;
      flit_next = wait_data_q[0];
      flit_next_last = wait_last_q[0];
      flit_next_starts = wait_starts_q[0];
      wait_next[0] = lane[0];
      wait_next_last[0] = emit_first_last;
      wait_next_starts[0] = first_starts;
      wait_next[1] = lane[1];
      wait_next_last[1] = emit_second_last;
      wait_next_starts[1] = 3'd0;
    end else begin
      flit_next_valid = 1'b1;
      flit_next = wait_data_q[0];
      flit_next_last = wait_last_q[0];
      flit_next_starts = wait_starts_q[0];
      wait_next[0] = wait_data_q[1];
      wait_next_last[0] = wait_last_q[1];
      wait_next_starts[0] = wait_starts_q[1];
      wait_next[1] = lane[0];
      wait_next_last[1] = emit_first_last;
      wait_next_starts[1] = first_starts;
    end
  end

  // open flit
  rtx_clock_gate u_cg_open (
    .clk     (clk),
    .enable  (advance | rst),
    .scan_en (scan_en),
    .gclk    (open_gclk)
  );

  always_ff @(posedge open_gclk) begin
    if (rst) begin
      open_q <= '0;
      open_starts_q <= 3'd0;
    end else begin
      case (open_select)
        KEEP: begin
          open_q <= lane[0];
          open_starts_q <= first_starts;
        end
        SECOND: begin
          open_q <= lane[1];
          open_starts_q <= 3'd0;
        end
        THIRD: begin
          open_q <= lane[2];
          open_starts_q <= 3'd0;
        end
        default: begin
          open_q <= '0;
          open_starts_q <= 3'd0;
        end
      endcase
    end
  end

  // waiting flits
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 2'd0;
    end else if (advance) begin
      waiting_q <= waiting_next;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_wait
    rtx_clock_gate u_cg (
      .clk     (clk),
      .enable  (advance && waiting_next > 2'(w)),
      .scan_en (scan_en),
      .gclk    (wait_gclk[w])
    );

    logic [255:0] data_q;
    logic         last_q;
    logic [2:0]   starts_q;

    always_ff @(posedge wait_gclk[w]) begin
      data_q <= wait_next[w];
      last_q <= wait_next_last[w];
      starts_q <= wait_next_starts[w];
    end

    assign wait_data_q[w] = data_q;
    assign wait_last_q[w] = last_q;
    assign wait_starts_q[w] = starts_q;
  end

  // flit register
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else if (advance) begin
      flit_valid <= flit_next_valid;
    end
  end

  rtx_clock_gate u_cg_flit (
    .clk     (clk),
    .enable  (advance && flit_next_valid),
    .scan_en (scan_en),
    .gclk    (flit_gclk)
  );

  always_ff @(posedge flit_gclk) begin
    flit_data <= flit_next;
    flit_last <= flit_next_last;
    flit_starts <= flit_next_starts;
  end

  assert property (@(posedge clk) disable iff (rst) advance |-> waiting_q + pushed <= 3'd3)
    else $error("flit accumulator overflow");

endmodule
