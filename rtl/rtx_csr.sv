module rtx_csr #(parameter logic [31:0] ID_FLAGS = 32'd0) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [15:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,
  output logic        csr_ready,

  input  logic        status_paused,
  input  logic        status_quiet,
  input  logic        status_core_reset,
  input  logic        status_hif_reset,
  input  logic [7:0]  status_live,
  input  logic        status_replay,
  input  logic [15:0] next_rsn,

  input  logic        cnt_ack_dropped,
  input  logic        cnt_len_error,
  input  logic        cnt_packet,
  input  logic        cnt_replay,
  input  logic        cnt_timeout,

  output logic [3:0]  cfg_idle_close,
  output logic [6:0]  cfg_timeout,
  output logic [15:0] cfg_tick_div,
  output logic        resume
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5804;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_NEXT_RSN    = 8'h03;
  localparam logic [7:0] ADDR_IDLE_CLOSE  = 8'h04;
  localparam logic [7:0] ADDR_TIMEOUT     = 8'h05;
  localparam logic [7:0] ADDR_TICK_DIV    = 8'h06;
  localparam logic [7:0] ADDR_ACK_DROPPED = 8'h07;
  localparam logic [7:0] ADDR_LEN_ERRORS  = 8'h08;
  localparam logic [7:0] ADDR_PACKETS     = 8'h09;
  localparam logic [7:0] ADDR_REPLAYS     = 8'h0A;
  localparam logic [7:0] ADDR_TIMEOUTS    = 8'h0B;

  // request from the ring
  logic req_s;

  rtx_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (csr_req),
    .q   (req_s)
  );

  // after a core reset, wait for the ring to drop a request that was cut off
  logic armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (!req_s) begin
      armed_q <= 1'b1;
    end
  end

  assign csr_ready = armed_q;

  // access stages
  logic        access_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        start;

  assign start = armed_q && req_s && !access_q && !csr_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
    end else begin
      access_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= csr_write;
      addr_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_ack <= 1'b0;
    end else if (access_q) begin
      csr_ack <= 1'b1;
    end else if (!req_s) begin
      csr_ack <= 1'b0;
    end
  end

  // decode
  logic write_config;
  logic write_ctrl;

  assign write_config = access_q && write_q
                        && ((addr_q == ADDR_IDLE_CLOSE) || (addr_q == ADDR_TIMEOUT) || (addr_q == ADDR_TICK_DIV));
  assign write_ctrl   = access_q && write_q && (addr_q == ADDR_CTRL);

  always_ff @(posedge clk) begin
    if (rst) begin
      resume <= 1'b0;
    end else begin
      resume <= write_ctrl && wdata_q[0];
    end
  end

  // configuration
  logic config_clk;

  rtx_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write_config || rst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_idle_close <= 4'd4;
      cfg_timeout <= 7'd32;
      cfg_tick_div <= 16'd64;
    end else begin
      if (addr_q == ADDR_IDLE_CLOSE) begin
        cfg_idle_close <= wdata_q[3:0];
      end
      if (addr_q == ADDR_TIMEOUT) begin
        cfg_timeout <= {1'b0, wdata_q[5:0]};
      end
      if (addr_q == ADDR_TICK_DIV) begin
        cfg_tick_div <= wdata_q[15:0];
      end
    end
  end

  // event counters
  logic [4:0]  event_q;
  logic [31:0] count_q [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 5'd0;
    end else begin
      event_q <= {cnt_timeout, cnt_replay, cnt_packet, cnt_len_error, cnt_ack_dropped};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_q;

    rtx_clock_gate u_gate (
      .clk     (clk),
      .enable  (event_q[i] || rst),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counter_q <= 32'd0;
      end else begin
        counter_q <= counter_q + 32'd1;
      end
    end

    assign count_q[i] = counter_q;
  end

  // read data and error
  logic [31:0] read_value;
  logic        bad_access;
  logic [31:0] status_value;

  assign status_value = {15'd0, status_replay, status_live, 4'd0,
                         status_hif_reset, status_core_reset, status_quiet, status_paused};

  always_comb begin
    read_value = 32'd0;
    bad_access = 1'b0;
    case (addr_q)
      ADDR_ID: begin
        read_value = ID_VALUE | ID_FLAGS;
        bad_access = write_q;
      end
      ADDR_CTRL: begin
        bad_access = !write_q;
      end
      ADDR_STATUS: begin
        read_value = status_value;
        bad_access = write_q;
      end
      ADDR_NEXT_RSN: begin
        read_value = {16'd0, next_rsn};
        bad_access = write_q;
      end
      ADDR_IDLE_CLOSE: begin
        read_value = {28'd0, cfg_idle_close};
      end
      ADDR_TIMEOUT: begin
        read_value = {25'd0, cfg_timeout};
      end
      ADDR_TICK_DIV: begin
        read_value = {16'd0, cfg_tick_div};
      end
      ADDR_ACK_DROPPED: begin
        read_value = count_q[0];
        bad_access = write_q;
      end
      ADDR_LEN_ERRORS: begin
        read_value = count_q[1];
        bad_access = write_q;
      end
      ADDR_PACKETS: begin
        read_value = count_q[2];
        bad_access = write_q;
      end
      ADDR_REPLAYS: begin
        read_value = count_q[3];
        bad_access = write_q;
      end
      ADDR_TIMEOUTS: begin
        read_value = count_q[4];
        bad_access = write_q;
      end
      default: begin
        bad_access = 1'b1;
      end
    endcase
  end

  // response held for the ring while csr_ack is high
  always_ff @(posedge clk) begin
    if (access_q) begin
      csr_err <= bad_access;
      csr_rdata <= (write_q || bad_access) ? 32'd0 : read_value;
    end
  end

endmodule
