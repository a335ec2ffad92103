module rtx_cpl_fifo (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        clk_hif,
  input  logic        hif_rst,
  input  logic        scan_en,

  input  logic        cq_valid,
  output logic        cq_ready,
  input  logic [63:0] cq_data,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  output logic        hif_reset_seen
);

  function automatic logic [4:0] gray_encode(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_decode(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // link reset handshake
  logic hif_req;
  logic core_req;
  logic core_ack;
  logic hif_run_next;
  logic hif_clear;
  logic core_reset_seen;
  logic core_run_next;
  logic core_clear;

  rtx_link_reset_hif u_link_hif (
    .clk        (clk_hif),
    .rst        (hif_rst),
    .core_req   (core_req),
    .core_ack   (core_ack),
    .hif_req    (hif_req),
    .run        (),
    .run_next   (hif_run_next),
    .clear      (hif_clear),
    .peer_reset (core_reset_seen)
  );

  // cq_ready falls on the edge that leaves the run state, so the core side has stopped at once
  rtx_link_reset_core u_link_core (
    .clk            (clk_core),
    .rst            (core_rst),
    .hif_req        (hif_req),
    .stopped        (1'b1),
    .core_req       (core_req),
    .core_ack       (core_ack),
    .run            (),
    .run_next       (core_run_next),
    .clear          (core_clear),
    .hif_reset_seen (hif_reset_seen)
  );

  // core side: write
  logic [4:0]  write_ptr_q;
  logic [4:0]  write_ptr_d;
  logic [4:0]  write_gray_q;
  logic [4:0]  read_gray_s;
  logic [4:0]  read_bin_q;
  logic [4:0]  used;
  logic        ready_q;
  logic        push;
  logic        room;
  logic [63:0] entry_data [16];
  logic [4:0]  read_gray_q;

  assign push     = cq_valid && ready_q;
  assign cq_ready = ready_q;

  rtx_sync #(.WIDTH(5)) u_sync_read_gray (
    .clk (clk_core),
    .d   (read_gray_q),
    .q   (read_gray_s)
  );

  always_ff @(posedge clk_core) begin
    read_bin_q <= gray_decode(read_gray_s);
  end

  assign used        = write_ptr_q - read_bin_q;
  assign room        = push ? (used < 5'd15) : (used < 5'd16);
  // Only a core reset empties the FIFO. The entries outlive a host-interface reset alone, and the
  // core request is still high in the first cycle of the clear when a core reset started it.
  assign write_ptr_d = (core_clear && core_req) ? 5'd0 : write_ptr_q + {4'd0, push};

  always_ff @(posedge clk_core) begin
    write_ptr_q <= write_ptr_d;
    write_gray_q <= gray_encode(write_ptr_d);
    ready_q <= core_run_next && room;
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    rtx_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (push && (write_ptr_q[3:0] == i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cq_data;
    end

    assign entry_data[i] = entry_q;
  end

  // hif side: read into the port register
  logic [4:0] write_gray_s;
  logic [4:0] write_bin_q;
  logic [4:0] read_ptr_q;
  logic [4:0] read_ptr_d;
  logic [4:0] taken_ptr_q;
  logic [4:0] taken_ptr_d;
  logic       clear_all;
  logic       valid_q;
  logic       load;
  logic       available;
  logic       pop;
  logic       taken;

  rtx_sync #(.WIDTH(5)) u_sync_write_gray (
    .clk (clk_hif),
    .d   (write_gray_q),
    .q   (write_gray_s)
  );

  always_ff @(posedge clk_hif) begin
    write_bin_q <= gray_decode(write_gray_s);
  end

  // cpl_ready goes straight to the load enable so a completion can leave every cycle
  assign load       = !valid_q || cpl_ready;
  assign available  = (write_bin_q != read_ptr_q);
  assign pop        = load && available && hif_run_next;
  assign taken      = valid_q && cpl_ready;
  assign clear_all  = hif_clear && core_reset_seen;

  // The core side sees the count of completions taken by the host, so the entry in the port
  // register stays stored. Out of the run state the read pointer falls back to that count, and a
  // completion dropped from the port register by a host-interface reset is loaded again after it.
  assign taken_ptr_d = clear_all ? 5'd0 : taken_ptr_q + {4'd0, taken};
  assign read_ptr_d  = clear_all ? 5'd0 : (hif_run_next ? read_ptr_q + {4'd0, pop} : taken_ptr_d);

  always_ff @(posedge clk_hif) begin
    read_ptr_q <= read_ptr_d;
    taken_ptr_q <= taken_ptr_d;
    read_gray_q <= gray_encode(taken_ptr_d);
  end

  always_ff @(posedge clk_hif) begin
    if (!hif_run_next) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= available;
    end
  end

  always_ff @(posedge clk_hif) begin
    if (pop) begin
      cpl_data <= entry_data[read_ptr_q[3:0]];
    end
  end

  assign cpl_valid = valid_q;

endmodule
