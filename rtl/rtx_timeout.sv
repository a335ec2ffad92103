module rtx_timeout #(
  parameter int ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [6:0]  cfg_timeout,
  input  logic [15:0] cfg_tick_div,

  output logic [6:0]  now_tick,
  output logic [7:0]  scan_entry,
  input  logic        scan_live,
  input  logic [6:0]  scan_tick,
  input  logic        scan_pending,
  output logic        mark_req,
  output logic [7:0]  mark_entry
);

  localparam logic [7:0] LAST = 8'(ENTRIES - 1);

  // tick counter
  logic [15:0] divide_q;
  logic [15:0] divide_last;
  logic        tick_step;

  // a tick of at least 8 cycles lets the scan visit every entry within 32 ticks, so a 7-bit age
  // cannot wrap past a 6-bit timeout before the entry is seen
  assign divide_last = cfg_tick_div < 16'd8 ? 16'd7 : cfg_tick_div - 16'd1;
  assign tick_step = divide_q >= divide_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_q <= '0;
      now_tick <= '0;
    end else if (tick_step) begin
      divide_q <= '0;
      now_tick <= now_tick + 7'd1;
    end else begin
      divide_q <= divide_q + 16'd1;
    end
  end

  // scan one entry a cycle
  logic [7:0] pointer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else begin
      pointer_q <= pointer_q == LAST ? 8'd0 : pointer_q + 8'd1;
    end
  end

  assign scan_entry = pointer_q;

  logic       read_valid_q;
  logic [7:0] read_entry_q;
  logic       read_live_q;
  logic [6:0] read_tick_q;
  logic       read_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_q <= pointer_q;
    read_live_q <= scan_live;
    read_tick_q <= scan_tick;
    read_pending_q <= scan_pending;
  end

  // age compare, the mark is applied two cycles later
  logic [6:0] age;
  logic       expired;

  assign age = now_tick - read_tick_q;
  assign expired = read_valid_q && read_live_q && !read_pending_q
    && cfg_timeout[5:0] != 6'd0 && age >= {1'b0, cfg_timeout[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_req <= 1'b0;
    end else begin
      mark_req <= expired;
    end
  end

  always_ff @(posedge clk) begin
    mark_entry <= read_entry_q;
  end

endmodule
