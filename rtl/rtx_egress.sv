module rtx_egress #(
  parameter int FLIT_CREDITS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_quiet,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_starts,
  output logic         egress_advance,

  output logic         flit_valid,
  output logic         flit_last,
  output logic [255:0] flit_data,
  input  logic         flit_credit,

  input  logic         fresh_rd,
  input  logic         retx_pending
);

  logic       credit_q;
  logic       quiet_q;
  logic [5:0] credits_q;
  logic       send;
  logic       gclk;

  // credits
  // The counter is loaded when the quiet time ends, and credits returned before then are dropped.
  assign egress_advance = credits_q != 6'd0 || !in_valid;
  assign send = in_valid && credits_q != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      quiet_q <= 1'b1;
      credits_q <= 6'd0;
    end else begin
      credit_q <= flit_credit;
      quiet_q <= core_quiet;
      if (core_quiet) begin
        credits_q <= 6'd0;
      end else if (quiet_q) begin
        credits_q <= 6'(FLIT_CREDITS);
      end else begin
        credits_q <= credits_q + {5'd0, credit_q} - {5'd0, send};
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      flit_last <= 1'b0;
    end else begin
      flit_valid <= send;
      if (send) begin
        flit_last <= in_last;
      end
    end
  end

  rtx_clock_gate u_cg (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    flit_data <= in_data;
  end

  // latency check
  // A read is stamped with the cycle after fresh_rd, when the regfile has taken the address.
  // Each record start that reaches the port retires the oldest stamp. A record that sees a
  // replay pending or no credit in any cycle of its flight is not checked.
  logic [7:0] now_q;
  logic [8:0] stamp_q [16];
  logic [3:0] stamp_head_q;
  logic [3:0] stamp_tail_q;
  logic       late;

  always_comb begin
    late = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (send && 3'(i) < in_starts && stamp_q[stamp_head_q + 4'(i)][8]
          && 8'(now_q + 8'd1 - stamp_q[stamp_head_q + 4'(i)][7:0]) > 8'd8) begin
        late = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= 8'd0;
      stamp_head_q <= 4'd0;
      stamp_tail_q <= 4'd0;
    end else begin
      now_q <= now_q + 8'd1;
      if (retx_pending || credits_q == 6'd0) begin
        for (int i = 0; i < 16; i++) begin
          stamp_q[i][8] <= 1'b0;
        end
      end
      if (fresh_rd) begin
        stamp_q[stamp_tail_q] <= {!retx_pending && credits_q != 6'd0, now_q + 8'd1};
        stamp_tail_q <= stamp_tail_q + 4'd1;
      end
      if (send) begin
        stamp_head_q <= stamp_head_q + {1'b0, in_starts};
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !late)
    else $error("fresh record reached the port later than 8 cycles after its read");

endmodule
