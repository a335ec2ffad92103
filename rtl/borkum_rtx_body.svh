  input  logic         clk_core,
  input  logic         clk_hif,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_hif_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  output logic         flit_valid,
  output logic         flit_last,
  output logic [255:0] flit_data,
  input  logic         flit_credit,

  input  logic         ack_valid,
  input  logic [63:0]  ack_data,
  output logic         ack_ready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES);

  // The register block holds the ID value, so only the bits that set this top apart from the base
  // are passed down and ORed in there.
  localparam logic [31:0] BASE_ID_VALUE = 32'h5254_5804;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clocks
  logic clk_core_g;
  logic clk_hif_g;
  logic clk_ring_g;

  rtx_clock_mux u_clk_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core_g)
  );

  rtx_clock_mux u_clk_hif_mux (
    .clk0    (clk_hif),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_hif_g)
  );

  rtx_clock_mux u_clk_ring_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_ring_g)
  );

  // resets
  logic core_rst;
  logic hif_rst;
  logic ring_rst;

  rtx_reset_sync u_rst_core_sync (
    .clk      (clk_core_g),
    .rst_n_in (rst_core_n),
    .rst_out  (core_rst)
  );

  rtx_reset_sync u_rst_hif_sync (
    .clk      (clk_hif_g),
    .rst_n_in (rst_hif_n),
    .rst_out  (hif_rst)
  );

  rtx_reset_sync u_rst_ring_sync (
    .clk      (clk_ring_g),
    .rst_n_in (rst_ring_n),
    .rst_out  (ring_rst)
  );

  // core reset sequencing
  logic        core_quiet;
  logic        ingress_pause;
  logic [QUIET_BITS-1:0] quiet_count_q;
  logic        core_reset_seen_q;
  logic        hif_reset_seen_q;
  logic        resume;
  logic        ingress_hif_reset_seen;
  logic        cpl_hif_reset_seen;
  logic        hif_reset_event;

  always_ff @(posedge clk_core_g) begin
    if (core_rst) begin
      core_quiet <= 1'b1;
      quiet_count_q <= '0;
    end else if (core_quiet) begin
      quiet_count_q <= quiet_count_q + QUIET_BITS'(1);
      if (quiet_count_q == QUIET_BITS'(QUIET_CYCLES - 1)) begin
        core_quiet <= 1'b0;
      end
    end
  end

  // The FIFOs report a hif reset only when the core side is running, so a hif reset that
  // outlasts a core reset is seen through its own synchronized level instead.
  logic        hif_rst_s;

  rtx_sync #(.WIDTH(1)) u_sync_hif_rst (
    .clk (clk_core_g),
    .d   (hif_rst),
    .q   (hif_rst_s)
  );

  assign hif_reset_event = ingress_hif_reset_seen || cpl_hif_reset_seen || hif_rst_s;

  // a hif reset seen in the same cycle as a resume keeps the pause
  always_ff @(posedge clk_core_g) begin
    if (core_rst) begin
      ingress_pause <= 1'b1;
      core_reset_seen_q <= 1'b1;
      hif_reset_seen_q <= 1'b0;
    end else if (hif_reset_event) begin
      ingress_pause <= 1'b1;
      hif_reset_seen_q <= 1'b1;
    end else if (resume) begin
      ingress_pause <= 1'b0;
      core_reset_seen_q <= 1'b0;
      hif_reset_seen_q <= 1'b0;
    end
  end

  // ingress
  logic         fresh_rd;
  logic         fresh_ready;
  logic         fresh_more;
  logic         alloc_take;
  logic         alloc_two;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic         alloc_ok;
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic         beat_two;
  logic [6:0]   beat_len;
  logic [15:0]  beat_rsn;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [255:0] rf_rdata;
  logic [15:0]  next_rsn;
  logic         cnt_len_error;

  rtx_ingress_fifo #(.SLOT_BITS(SLOT_BITS)) u_ingress (
    .clk_hif        (clk_hif_g),
    .hif_rst        (hif_rst),
    .clk_core       (clk_core_g),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .fresh_ready    (fresh_ready),
    .fresh_more     (fresh_more),
    .alloc_ok       (alloc_ok),
    .alloc_slot     (alloc_slot),
    .core_quiet     (core_quiet),
    .ingress_pause  (ingress_pause),
    .fresh_rd       (fresh_rd),
    .alloc_take     (alloc_take),
    .alloc_two      (alloc_two),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .beat_two       (beat_two),
    .beat_len       (beat_len),
    .beat_rsn       (beat_rsn),
    .beat_slot      (beat_slot),
    .rf_rdata       (rf_rdata),
    .next_rsn       (next_rsn),
    .cnt_len_error  (cnt_len_error),
    .hif_reset_seen (ingress_hif_reset_seen)
  );

  // record store
  logic         st_rd_req;
  logic [SLOT_BITS-1:0] st_rd_slot;
  logic         st_rd_valid;
  logic [255:0] st_rd_data;
  logic         free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic         free_two;

  rtx_store #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_store (
    .clk             (clk_core_g),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .alloc_take      (alloc_take),
    .alloc_two       (alloc_two),
    .alloc_slot      (alloc_slot),
    .alloc_ok        (alloc_ok),
    .alloc_ok_single (),
    .alloc_ok_pair   (),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .st_rd_req       (st_rd_req),
    .st_rd_slot      (st_rd_slot),
    .st_rd_valid     (st_rd_valid),
    .st_rd_data      (st_rd_data),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .free_two        (free_two)
  );

  // packer, CRC and egress
  logic         rtx_valid;
  logic         rtx_ready;
  logic [511:0] rtx_data;
  logic [6:0]   rtx_len;
  logic         rtx_two;
  logic [SLOT_BITS-1:0] rtx_slot;
  logic [2:0]   rtx_rsn_offset;
  logic [15:0]  rtx_base_rsn;
  logic         rtx_last;
  logic [15:0]  rtx_seq;
  logic [7:0]   rtx_entry;
  logic         retx_pending;
  logic         open_req;
  logic         open_grant;
  logic [15:0]  open_seq;
  logic [7:0]   open_entry;
  logic         close_valid;
  logic [7:0]   close_entry;
  logic [7:0]   close_bitmap;
  logic         mf_wr_req;
  logic [7:0]   mf_wr_entry;
  logic [127:0] mf_wr_data;
  logic         mf_wr_replay;
  logic         mf_wr_gnt;
  logic [3:0]   cfg_idle_close;
  logic [6:0]   cfg_timeout;
  logic [15:0]  cfg_tick_div;
  logic         egress_advance;
  logic         pk_flit_valid;
  logic         pk_flit_last;
  logic [255:0] pk_flit_data;
  logic [2:0]   pk_flit_starts;
  logic         crc_valid;
  logic         crc_last;
  logic [255:0] crc_data;
  logic [2:0]   crc_starts;
  logic [8:0]   live_count;

  rtx_packer #(
    .ENTRIES   (ENTRIES),
    .SLOT_BITS (SLOT_BITS)
  ) u_packer (
    .clk            (clk_core_g),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .fresh_rd       (fresh_rd),
    .fresh_ready    (fresh_ready),
    .fresh_more     (fresh_more),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .beat_two       (beat_two),
    .beat_len       (beat_len),
    .beat_rsn       (beat_rsn),
    .beat_slot      (beat_slot),
    .rf_rdata       (rf_rdata),
    .rtx_valid      (rtx_valid),
    .rtx_ready      (rtx_ready),
    .rtx_data       (rtx_data),
    .rtx_len        (rtx_len),
    .rtx_two        (rtx_two),
    .rtx_slot       (rtx_slot),
    .rtx_rsn_offset (rtx_rsn_offset),
    .rtx_base_rsn   (rtx_base_rsn),
    .rtx_last       (rtx_last),
    .rtx_seq        (rtx_seq),
    .rtx_entry      (rtx_entry),
    .open_req       (open_req),
    .open_grant     (open_grant),
    .open_seq       (open_seq),
    .open_entry     (open_entry),
    .close_valid    (close_valid),
    .close_entry    (close_entry),
    .close_bitmap   (close_bitmap),
    .mf_wr_req      (mf_wr_req),
    .mf_wr_entry    (mf_wr_entry),
    .mf_wr_data     (mf_wr_data),
    .mf_wr_replay   (mf_wr_replay),
    .mf_wr_gnt      (mf_wr_gnt),
    .cfg_idle_close (cfg_idle_close),
    .live_count     (live_count),
    .egress_advance (egress_advance),
    .pk_flit_valid  (pk_flit_valid),
    .pk_flit_last   (pk_flit_last),
    .pk_flit_data   (pk_flit_data),
    .pk_flit_starts (pk_flit_starts)
  );

  rtx_crc u_crc (
    .clk        (clk_core_g),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .advance    (egress_advance),
    .in_valid   (pk_flit_valid),
    .in_last    (pk_flit_last),
    .in_data    (pk_flit_data),
    .in_starts  (pk_flit_starts),
    .out_valid  (crc_valid),
    .out_last   (crc_last),
    .out_data   (crc_data),
    .out_starts (crc_starts)
  );

  rtx_egress u_egress (
    .clk            (clk_core_g),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .core_quiet     (core_quiet),
    .in_valid       (crc_valid),
    .in_last        (crc_last),
    .in_data        (crc_data),
    .in_starts      (crc_starts),
    .egress_advance (egress_advance),
    .flit_valid     (flit_valid),
    .flit_last      (flit_last),
    .flit_data      (flit_data),
    .flit_credit    (flit_credit),
    .fresh_rd       (fresh_rd),
    .retx_pending   (retx_pending)
  );

  // ack table and its users
  logic               ack_apply;
  logic [7:0]         ack_entry;
  logic [7:0]         ack_mask;
  logic               ack_nack;
  logic               ack_done;
  logic [7:0]         ack_cleared;
  logic               ack_marked;
  logic               sched_hold;
  logic               retire_req;
  logic [7:0]         retire_entry;
  logic               pick_done;
  logic               pick_valid;
  logic [7:0]         pick_bitmap;
  logic [7:0]         pick_old_entry;
  logic [15:0]        pick_seq;
  logic [7:0]         pick_entry;
  logic               pick_reuse;
  logic               rx_read_granted;
  logic [ENTRIES-1:0] pending;
  logic               replay_open;
  logic [6:0]         now_tick;
  logic [7:0]         scan_entry;
  logic               scan_live;
  logic [6:0]         scan_tick;
  logic               scan_pending;
  logic               mark_req;
  logic [7:0]         mark_entry;
  logic               tail_owes;
  logic [15:0]        tail_seq;
  logic [7:0]         tail_entry;
  logic               tail_advance;
  logic               cnt_packet;
  logic               cnt_replay;
  logic               cnt_timeout;
  logic               cnt_ack_dropped;
  logic               req_push;
  logic [7:0]         req_entry;
  logic [7:0]         req_mask;
  logic               req_pop;
  logic [7:0]         sched_entry;
  logic               reuse_drain;
  logic               sched_owes;
  logic               mf_rx_req;
  logic [7:0]         mf_rx_entry;
  logic               mf_rx_gnt;
  logic               mf_cp_req;
  logic [7:0]         mf_cp_entry;
  logic               mf_cp_gnt;
  logic               mf_rd_valid;
  logic               mf_rd_user;
  logic [127:0]       mf_rd_data;
  logic               cq_valid;
  logic               cq_ready;
  logic [63:0]        cq_data;

  assign rx_read_granted = mf_rx_gnt;

  rtx_ack_table #(.ENTRIES(ENTRIES)) u_ack_table (
    .clk             (clk_core_g),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .core_quiet      (core_quiet),
    .open_req        (open_req),
    .open_grant      (open_grant),
    .open_seq        (open_seq),
    .open_entry      (open_entry),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .close_bitmap    (close_bitmap),
    .ack_apply       (ack_apply),
    .ack_entry       (ack_entry),
    .ack_mask        (ack_mask),
    .ack_nack        (ack_nack),
    .ack_done        (ack_done),
    .ack_cleared     (ack_cleared),
    .ack_marked      (ack_marked),
    .sched_hold      (sched_hold),
    .retire_req      (retire_req),
    .retire_entry    (retire_entry),
    .pick_done       (pick_done),
    .pick_valid      (pick_valid),
    .pick_bitmap     (pick_bitmap),
    .pick_old_entry  (pick_old_entry),
    .pick_seq        (pick_seq),
    .pick_entry      (pick_entry),
    .pick_reuse      (pick_reuse),
    .rx_read_granted (rx_read_granted),
    .pending         (pending),
    .replay_open     (replay_open),
    .now_tick        (now_tick),
    .scan_entry      (scan_entry),
    .scan_live       (scan_live),
    .scan_tick       (scan_tick),
    .scan_pending    (scan_pending),
    .mark_req        (mark_req),
    .mark_entry      (mark_entry),
    .tail_owes       (tail_owes),
    .tail_seq        (tail_seq),
    .tail_entry      (tail_entry),
    .live_count      (live_count),
    .tail_advance    (tail_advance),
    .cnt_packet      (cnt_packet),
    .cnt_replay      (cnt_replay),
    .cnt_timeout     (cnt_timeout)
  );

  rtx_ack_unit #(.ENTRIES(ENTRIES)) u_ack_unit (
    .clk             (clk_core_g),
    .rst             (core_rst),
    .core_quiet      (core_quiet),
    .ack_valid       (ack_valid),
    .ack_data        (ack_data),
    .ack_ready       (ack_ready),
    .tail_seq        (tail_seq),
    .tail_entry      (tail_entry),
    .live_count      (live_count),
    .tail_advance    (tail_advance),
    .ack_apply       (ack_apply),
    .ack_entry       (ack_entry),
    .ack_mask        (ack_mask),
    .ack_nack        (ack_nack),
    .ack_done        (ack_done),
    .ack_cleared     (ack_cleared),
    .ack_marked      (ack_marked),
    .req_push        (req_push),
    .req_entry       (req_entry),
    .req_mask        (req_mask),
    .req_pop         (req_pop),
    .cnt_ack_dropped (cnt_ack_dropped)
  );

  rtx_timeout #(.ENTRIES(ENTRIES)) u_timeout (
    .clk          (clk_core_g),
    .rst          (core_rst),
    .cfg_timeout  (cfg_timeout),
    .cfg_tick_div (cfg_tick_div),
    .now_tick     (now_tick),
    .scan_entry   (scan_entry),
    .scan_live    (scan_live),
    .scan_tick    (scan_tick),
    .scan_pending (scan_pending),
    .mark_req     (mark_req),
    .mark_entry   (mark_entry)
  );

  rtx_retx_sched #(
    .ENTRIES   (ENTRIES),
    .SLOT_BITS (SLOT_BITS)
  ) u_retx_sched (
    .clk            (clk_core_g),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .core_quiet     (core_quiet),
    .pending        (pending),
    .tail_entry     (tail_entry),
    .live_count     (live_count),
    .sched_hold     (sched_hold),
    .retire_req     (retire_req),
    .retire_entry   (retire_entry),
    .pick_done      (pick_done),
    .pick_valid     (pick_valid),
    .pick_bitmap    (pick_bitmap),
    .pick_old_entry (pick_old_entry),
    .pick_seq       (pick_seq),
    .pick_entry     (pick_entry),
    .pick_reuse     (pick_reuse),
    .replay_open    (replay_open),
    .sched_entry    (sched_entry),
    .reuse_drain    (reuse_drain),
    .sched_owes     (sched_owes),
    .mf_rx_req      (mf_rx_req),
    .mf_rx_entry    (mf_rx_entry),
    .mf_rx_gnt      (mf_rx_gnt),
    .mf_rd_valid    (mf_rd_valid),
    .mf_rd_user     (mf_rd_user),
    .mf_rd_data     (mf_rd_data),
    .st_rd_req      (st_rd_req),
    .st_rd_slot     (st_rd_slot),
    .st_rd_valid    (st_rd_valid),
    .st_rd_data     (st_rd_data),
    .rtx_valid      (rtx_valid),
    .rtx_ready      (rtx_ready),
    .rtx_data       (rtx_data),
    .rtx_len        (rtx_len),
    .rtx_two        (rtx_two),
    .rtx_slot       (rtx_slot),
    .rtx_rsn_offset (rtx_rsn_offset),
    .rtx_base_rsn   (rtx_base_rsn),
    .rtx_last       (rtx_last),
    .rtx_seq        (rtx_seq),
    .rtx_entry      (rtx_entry),
    .retx_pending   (retx_pending)
  );

  rtx_completion #(
    .ENTRIES   (ENTRIES),
    .SLOT_BITS (SLOT_BITS)
  ) u_completion (
    .clk         (clk_core_g),
    .rst         (core_rst),
    .req_push    (req_push),
    .req_entry   (req_entry),
    .req_mask    (req_mask),
    .req_pop     (req_pop),
    .tail_seq    (tail_seq),
    .tail_entry  (tail_entry),
    .tail_owes   (tail_owes),
    .sched_entry (sched_entry),
    .reuse_drain (reuse_drain),
    .sched_owes  (sched_owes),
    .mf_cp_req   (mf_cp_req),
    .mf_cp_entry (mf_cp_entry),
    .mf_cp_gnt   (mf_cp_gnt),
    .mf_rd_valid (mf_rd_valid),
    .mf_rd_user  (mf_rd_user),
    .mf_rd_data  (mf_rd_data),
    .mf_wr_req   (mf_wr_req),
    .mf_wr_entry (mf_wr_entry),
    .mf_wr_replay (mf_wr_replay),
    .cq_valid    (cq_valid),
    .cq_ready    (cq_ready),
    .cq_data     (cq_data),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .free_two    (free_two)
  );

  rtx_manifest u_manifest (
    .clk         (clk_core_g),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .mf_wr_req   (mf_wr_req),
    .mf_wr_entry (mf_wr_entry),
    .mf_wr_data  (mf_wr_data),
    .mf_wr_gnt   (mf_wr_gnt),
    .mf_rx_req   (mf_rx_req),
    .mf_rx_entry (mf_rx_entry),
    .mf_rx_gnt   (mf_rx_gnt),
    .mf_cp_req   (mf_cp_req),
    .mf_cp_entry (mf_cp_entry),
    .mf_cp_gnt   (mf_cp_gnt),
    .mf_rd_valid (mf_rd_valid),
    .mf_rd_user  (mf_rd_user),
    .mf_rd_data  (mf_rd_data)
  );

  // completions to the host
  rtx_cpl_fifo u_cpl_fifo (
    .clk_core       (clk_core_g),
    .core_rst       (core_rst),
    .clk_hif        (clk_hif_g),
    .hif_rst        (hif_rst),
    .scan_en        (scan_en),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_data        (cq_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .hif_reset_seen (cpl_hif_reset_seen)
  );

  // register ring
  logic        csr_req;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [15:0] csr_wdata;
  logic        csr_ack;
  logic        csr_err;
  logic [31:0] csr_rdata;
  logic        csr_ready;
  logic [7:0]  status_live;

  rtx_ring_node #(.NODE_ID(NODE_ID)) u_ring_node (
    .clk            (clk_ring_g),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_err        (csr_err),
    .csr_rdata      (csr_rdata),
    .csr_ready      (csr_ready)
  );

  assign status_live = live_count[8] ? 8'hff : live_count[7:0];

  rtx_csr #(.ID_FLAGS(ID_VALUE & ~BASE_ID_VALUE)) u_csr (
    .clk               (clk_core_g),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_err           (csr_err),
    .csr_rdata         (csr_rdata),
    .csr_ready         (csr_ready),
    .status_paused     (ingress_pause),
    .status_quiet      (core_quiet),
    .status_core_reset (core_reset_seen_q),
    .status_hif_reset  (hif_reset_seen_q),
    .status_live       (status_live),
    .status_replay     (retx_pending),
    .next_rsn          (next_rsn),
    .cnt_ack_dropped   (cnt_ack_dropped),
    .cnt_len_error     (cnt_len_error),
    .cnt_packet        (cnt_packet),
    .cnt_replay        (cnt_replay),
    .cnt_timeout       (cnt_timeout),
    .cfg_idle_close    (cfg_idle_close),
    .cfg_timeout       (cfg_timeout),
    .cfg_tick_div      (cfg_tick_div),
    .resume            (resume)
  );
