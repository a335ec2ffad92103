module rtx_ingress_fifo #(
  parameter int SLOT_BITS = 9
) (
  input  logic         clk_hif,
  input  logic         hif_rst,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  input  logic         fresh_ready,
  input  logic         fresh_more,
  input  logic         alloc_ok,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic         core_quiet,
  input  logic         ingress_pause,
  output logic         fresh_rd,
  output logic         alloc_take,
  output logic         alloc_two,

  output logic         beat_valid,
  output logic         beat_first,
  output logic [255:0] beat_data,
  output logic         beat_two,
  output logic [6:0]   beat_len,
  output logic [15:0]  beat_rsn,
  output logic [SLOT_BITS-1:0] beat_slot,
  output logic [255:0] rf_rdata,

  output logic [15:0]  next_rsn,
  output logic         cnt_len_error,
  output logic         hif_reset_seen
);

  function automatic logic [6:0] gray_encode(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_decode(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // link reset handshake
  logic hif_req;
  logic core_req;
  logic core_ack;
  logic hif_run;
  logic hif_run_next;
  logic hif_clear;
  logic core_run;
  logic core_clear;
  logic core_stopped;

  rtx_link_reset_hif u_link_hif (
    .clk        (clk_hif),
    .rst        (hif_rst),
    .core_req   (core_req),
    .core_ack   (core_ack),
    .hif_req    (hif_req),
    .run        (hif_run),
    .run_next   (hif_run_next),
    .clear      (hif_clear),
    .peer_reset ()
  );

  rtx_link_reset_core u_link_core (
    .clk            (clk_core),
    .rst            (core_rst),
    .hif_req        (hif_req),
    .stopped        (core_stopped),
    .core_req       (core_req),
    .core_ack       (core_ack),
    .run            (core_run),
    .run_next       (),
    .clear          (core_clear),
    .hif_reset_seen (hif_reset_seen)
  );

  // hif side: port registers
  logic         ready_q;
  logic         accept;
  logic         in_valid_q;
  logic [255:0] in_data_q;

  assign accept    = rec_valid && ready_q;
  assign rec_ready = ready_q;

  always_ff @(posedge clk_hif) begin
    in_valid_q <= accept;
  end

  // a plain enable here: a gated flop fed straight from a port races with the testbench in simulation
  always_ff @(posedge clk_hif) begin
    if (ready_q) begin
      in_data_q <= rec_data;
    end
  end

  // hif side: place count
  logic [6:0] read_gray_q;
  logic [6:0] taken_q;
  logic [6:0] read_bin_q;
  logic [6:0] read_gray_s;
  logic [6:0] occupancy;
  logic [1:0] hold_s;
  logic       room;

  rtx_sync #(.WIDTH(7)) u_sync_read_gray (
    .clk (clk_hif),
    .d   (read_gray_q),
    .q   (read_gray_s)
  );

  // rec_ready stays low through the pause and the quiet time
  rtx_sync #(.WIDTH(2)) u_sync_hold (
    .clk (clk_hif),
    .d   ({core_quiet, ingress_pause}),
    .q   (hold_s)
  );

  always_ff @(posedge clk_hif) begin
    read_bin_q <= gray_decode(read_gray_s);
  end

  assign occupancy = taken_q - read_bin_q;
  assign room      = accept ? (occupancy < 7'd63) : (occupancy < 7'd64);

  always_ff @(posedge clk_hif) begin
    if (hif_clear) begin
      taken_q <= 7'd0;
    end else if (accept) begin
      taken_q <= taken_q + 7'd1;
    end
  end

  always_ff @(posedge clk_hif) begin
    ready_q <= hif_run_next && (hold_s == 2'b00) && room;
  end

  // hif side: write and record parse
  logic [5:0]  write_ptr_q;
  logic        second_beat_q;
  logic        write_en;
  logic        record_two;
  logic        record_done;
  logic [6:0]  record_count_q;
  logic [6:0]  record_count_d;
  logic [6:0]  record_gray_q;
  logic [63:0] two_beat_q;

  assign write_en    = in_valid_q && hif_run;
  assign record_two  = (in_data_q[7:0] > 8'd32);
  assign record_done = write_en && (second_beat_q || !record_two);

  always_ff @(posedge clk_hif) begin
    if (hif_clear) begin
      write_ptr_q <= 6'd0;
    end else if (write_en) begin
      write_ptr_q <= write_ptr_q + 6'd1;
    end
  end

  always_ff @(posedge clk_hif) begin
    if (hif_clear) begin
      second_beat_q <= 1'b0;
    end else if (write_en) begin
      second_beat_q <= !second_beat_q && record_two;
    end
  end

  always_ff @(posedge clk_hif) begin
    if (write_en && !second_beat_q) begin
      two_beat_q[write_ptr_q] <= record_two;
    end
  end

  // count of whole records, so the core never sees half of a record
  assign record_count_d = hif_clear ? 7'd0 : record_count_q + {6'd0, record_done};

  always_ff @(posedge clk_hif) begin
    record_count_q <= record_count_d;
    record_gray_q <= gray_encode(record_count_d);
  end

  // a crossed Gray value that changed in two bits on one edge could be captured as a third value;
  // a clear happens only while the core side has stopped reading
  assert property (@(posedge clk_hif) !$past(hif_clear) |-> $countones(record_gray_q ^ $past(record_gray_q)) <= 1)
    else $error("record count Gray code changed in more than one bit");

  // beat storage
  logic [5:0]  read_addr;
  logic        read_en;

  rtx_regfile_64x64 u_rf0 (
    .wclk    (clk_hif),
    .scan_en (scan_en),
    .wen     (write_en),
    .waddr   (write_ptr_q),
    .wdata   (in_data_q[63:0]),
    .rclk    (clk_core),
    .ren     (read_en),
    .raddr   (read_addr),
    .rdata   (rf_rdata[63:0])
  );

  rtx_regfile_64x64 u_rf1 (
    .wclk    (clk_hif),
    .scan_en (scan_en),
    .wen     (write_en),
    .waddr   (write_ptr_q),
    .wdata   (in_data_q[127:64]),
    .rclk    (clk_core),
    .ren     (read_en),
    .raddr   (read_addr),
    .rdata   (rf_rdata[127:64])
  );

  rtx_regfile_64x64 u_rf2 (
    .wclk    (clk_hif),
    .scan_en (scan_en),
    .wen     (write_en),
    .waddr   (write_ptr_q),
    .wdata   (in_data_q[191:128]),
    .rclk    (clk_core),
    .ren     (read_en),
    .raddr   (read_addr),
    .rdata   (rf_rdata[191:128])
  );

  rtx_regfile_64x64 u_rf3 (
    .wclk    (clk_hif),
    .scan_en (scan_en),
    .wen     (write_en),
    .waddr   (write_ptr_q),
    .wdata   (in_data_q[255:192]),
    .rclk    (clk_core),
    .ren     (read_en),
    .raddr   (read_addr),
    .rdata   (rf_rdata[255:192])
  );

  // core side: records available
  logic [6:0] record_gray_s;
  logic [6:0] record_bin_q;
  logic [6:0] read_count_q;
  logic [6:0] read_count_d;
  logic       available_q;

  rtx_sync #(.WIDTH(7)) u_sync_record_gray (
    .clk (clk_core),
    .d   (record_gray_q),
    .q   (record_gray_s)
  );

  always_ff @(posedge clk_core) begin
    record_bin_q <= gray_decode(record_gray_s);
  end

  assign read_count_d = core_clear ? 7'd0 : read_count_q + {6'd0, fresh_rd};

  always_ff @(posedge clk_core) begin
    read_count_q <= read_count_d;
    available_q <= (record_bin_q != read_count_d);
  end

  // core side: read controller
  logic [6:0]  read_ptr_q;
  logic [6:0]  read_ptr_d;
  logic        head_two_q;
  logic        second_q;
  logic        read_q;
  logic        first_q;
  logic        meta_two_q;
  logic [15:0] meta_rsn_q;
  logic [SLOT_BITS-1:0] meta_slot_q;
  logic [15:0] rsn_q;

  assign fresh_rd = core_run && available_q && !second_q && (fresh_ready || fresh_more) && alloc_ok
                    && !core_quiet && !ingress_pause;
  assign read_en    = fresh_rd || second_q;
  assign read_addr  = read_ptr_q[5:0];
  assign alloc_take = fresh_rd;
  assign alloc_two  = head_two_q;

  assign core_stopped = !second_q;

  assign read_ptr_d = core_clear ? 7'd0 : read_ptr_q + {6'd0, read_en};

  always_ff @(posedge clk_core) begin
    read_ptr_q <= read_ptr_d;
    read_gray_q <= gray_encode(read_ptr_d);
  end

  assert property (@(posedge clk_core) !$past(core_clear) |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1)
    else $error("read pointer Gray code changed in more than one bit");

  // flag of the next head, taken early to keep the mux off the store path
  always_ff @(posedge clk_core) begin
    head_two_q <= two_beat_q[read_ptr_d[5:0]];
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      second_q <= 1'b0;
      read_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      second_q <= fresh_rd && head_two_q;
      read_q <= read_en;
      first_q <= fresh_rd;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fresh_rd) begin
      meta_two_q <= head_two_q;
      meta_rsn_q <= rsn_q;
      meta_slot_q <= alloc_slot;
    end
  end

  // record sequence number
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rsn_q <= 16'd0;
    end else if (fresh_rd) begin
      rsn_q <= rsn_q + 16'd1;
    end
  end

  assign next_rsn = rsn_q;

  // beat register
  logic [7:0]   length_byte;
  logic [6:0]   length_clamped;
  logic         length_bad;
  logic         beat_data_clk;

  assign length_byte = rf_rdata[7:0];
  assign length_bad  = (length_byte < 8'd8) || (length_byte > 8'd64);

  always_comb begin
    if (length_byte < 8'd8) begin
      length_clamped = 7'd8;
    end else if (length_byte > 8'd64) begin
      length_clamped = 7'd64;
    end else begin
      length_clamped = length_byte[6:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_two <= 1'b0;
      cnt_len_error <= 1'b0;
    end else begin
      beat_valid <= read_q;
      beat_first <= read_q && first_q;
      beat_two <= meta_two_q;
      cnt_len_error <= read_q && first_q && length_bad;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_q) begin
      beat_rsn <= meta_rsn_q;
      beat_slot <= first_q ? meta_slot_q : meta_slot_q + SLOT_BITS'(1);
      if (first_q) begin
        beat_len <= length_clamped;
      end
    end
  end

  rtx_clock_gate u_beat_data_gate (
    .clk     (clk_core),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (beat_data_clk)
  );

  always_ff @(posedge beat_data_clk) begin
    beat_data <= rf_rdata;
  end

endmodule
