module rtx_store #(
  parameter int SLOTS = 512,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         alloc_take,
  input  logic         alloc_two,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic         alloc_ok,
  output logic         alloc_ok_single,
  output logic         alloc_ok_pair,

  input  logic         beat_valid,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic [255:0] beat_data,

  input  logic         st_rd_req,
  input  logic [SLOT_BITS-1:0] st_rd_slot,
  output logic         st_rd_valid,
  output logic [255:0] st_rd_data,

  input  logic         free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic         free_two
);

  localparam int DEPTHS = SLOTS / 512;

  logic         queue_valid_q [2];
  logic [SLOT_BITS-1:0] queue_slot_q [2];
  logic [255:0] queue_data_q [2];
  logic         queue_load [2];
  logic         queue_gclk [2];

  logic         read_bank [2];
  logic         queue_hit [2][2];
  logic         incoming_hit [2];
  logic         write_enable [2];
  logic [SLOT_BITS-1:0] write_slot [2];
  logic [255:0] write_data [2];
  logic         queue_done [2];
  logic         incoming_done;
  logic         incoming_wait;
  logic         queue_keep [2];

  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];
  logic         bank_upper [2];

  logic         read_pending_q;
  logic         read_bank_q;
  logic         read_gclk;
  logic         read_upper_q;
  logic [255:0] upper_read;

  // allocation
  rtx_slot_alloc #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_alloc (
    .clk             (clk),
    .rst             (rst),
    .alloc_take      (alloc_take),
    .alloc_two       (alloc_two),
    .hold            (queue_valid_q[0] | queue_valid_q[1]),
    .alloc_slot      (alloc_slot),
    .alloc_ok        (alloc_ok),
    .alloc_ok_single (alloc_ok_single),
    .alloc_ok_pair   (alloc_ok_pair),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .free_two        (free_two)
  );

  // bank arbitration
  // A read always takes its bank, so a write to that bank waits in the queue.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_bank[b] = st_rd_req && st_rd_slot[0] == 1'(b);
      for (int e = 0; e < 2; e++) begin
        queue_hit[b][e] = queue_valid_q[e] && queue_slot_q[e][0] == 1'(b);
      end
      incoming_hit[b] = beat_valid && beat_slot[0] == 1'(b);
    end
  end

  always_comb begin
    queue_done[0] = 1'b0;
    queue_done[1] = 1'b0;
    incoming_done = 1'b0;
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = 1'b0;
      write_slot[b] = beat_slot;
      write_data[b] = beat_data;
      if (!read_bank[b]) begin
        if (queue_hit[b][0]) begin
          write_enable[b] = 1'b1;
          write_slot[b] = queue_slot_q[0];
          write_data[b] = queue_data_q[0];
          queue_done[0] = 1'b1;
        end else if (queue_hit[b][1]) begin
          write_enable[b] = 1'b1;
          write_slot[b] = queue_slot_q[1];
          write_data[b] = queue_data_q[1];
          queue_done[1] = 1'b1;
        end else if (incoming_hit[b]) begin
          write_enable[b] = 1'b1;
          incoming_done = 1'b1;
        end
      end
    end
  end

  // write queue
  assign incoming_wait = beat_valid && !incoming_done;
  assign queue_keep[0] = queue_valid_q[0] && !queue_done[0];
  assign queue_keep[1] = queue_valid_q[1] && !queue_done[1];
  assign queue_load[0] = incoming_wait && !queue_keep[0];
  assign queue_load[1] = incoming_wait && queue_keep[0] && !queue_keep[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q[0] <= 1'b0;
      queue_valid_q[1] <= 1'b0;
    end else begin
      queue_valid_q[0] <= queue_keep[0] | queue_load[0];
      queue_valid_q[1] <= queue_keep[1] | queue_load[1];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    rtx_clock_gate u_cg (
      .clk     (clk),
      .enable  (queue_load[e]),
      .scan_en (scan_en),
      .gclk    (queue_gclk[e])
    );

    logic [SLOT_BITS-1:0] slot_q;
    logic [255:0] data_q;

    always_ff @(posedge queue_gclk[e]) begin
      slot_q <= beat_slot;
      data_q <= beat_data;
    end

    assign queue_slot_q[e] = slot_q;
    assign queue_data_q[e] = data_q;
  end

  // banks
  // With two depths only the half that the top slot bit picks is enabled.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_upper[b] = DEPTHS > 1 && (read_bank[b] ? st_rd_slot[SLOT_BITS-1] : write_slot[b][SLOT_BITS-1]);
      bank_ce[b] = (read_bank[b] | write_enable[b]) && !bank_upper[b];
      bank_we[b] = write_enable[b];
      bank_addr[b] = read_bank[b] ? st_rd_slot[8:1] : write_slot[b][8:1];
    end
  end

  rtx_sram_256x128 u_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[0][127:0]),
    .rdata   (bank_rdata[0][127:0])
  );

  rtx_sram_256x128 u_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_data[0][255:128]),
    .rdata   (bank_rdata[0][255:128])
  );

  rtx_sram_256x128 u_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[1][127:0]),
    .rdata   (bank_rdata[1][127:0])
  );

  rtx_sram_256x128 u_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_data[1][255:128]),
    .rdata   (bank_rdata[1][255:128])
  );

  // upper depth
  if (DEPTHS > 1) begin : g_upper
    logic         upper_ce [2];
    logic [255:0] upper_rdata [2];

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        upper_ce[b] = (read_bank[b] | write_enable[b]) && bank_upper[b];
      end
    end

    rtx_sram_256x128 u_bank0_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (upper_ce[0]),
      .we      (bank_we[0]),
      .addr    (bank_addr[0]),
      .wdata   (write_data[0][127:0]),
      .rdata   (upper_rdata[0][127:0])
    );

    rtx_sram_256x128 u_bank0_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (upper_ce[0]),
      .we      (bank_we[0]),
      .addr    (bank_addr[0]),
      .wdata   (write_data[0][255:128]),
      .rdata   (upper_rdata[0][255:128])
    );

    rtx_sram_256x128 u_bank1_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (upper_ce[1]),
      .we      (bank_we[1]),
      .addr    (bank_addr[1]),
      .wdata   (write_data[1][127:0]),
      .rdata   (upper_rdata[1][127:0])
    );

    rtx_sram_256x128 u_bank1_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (upper_ce[1]),
      .we      (bank_we[1]),
      .addr    (bank_addr[1]),
      .wdata   (write_data[1][255:128]),
      .rdata   (upper_rdata[1][255:128])
    );

    always_ff @(posedge clk) begin
      read_upper_q <= st_rd_slot[SLOT_BITS-1];
    end

    assign upper_read = read_bank_q ? upper_rdata[1] : upper_rdata[0];
  end else begin : g_single
    assign read_upper_q = 1'b0;
    assign upper_read = '0;
  end

  // read port
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      st_rd_valid <= 1'b0;
    end else begin
      read_pending_q <= st_rd_req;
      st_rd_valid <= read_pending_q;
    end
    read_bank_q <= st_rd_slot[0];
  end

  rtx_clock_gate u_cg_read (
    .clk     (clk),
    .enable  (read_pending_q),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  // the depth mux follows the bank mux, ahead of the read register
  always_ff @(posedge read_gclk) begin
    if (DEPTHS > 1 && read_upper_q) begin
      st_rd_data <= upper_read;
    end else begin
      st_rd_data <= read_bank_q ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !(incoming_wait && queue_keep[0] && queue_keep[1]))
    else $error("store write queue overflow");

endmodule
