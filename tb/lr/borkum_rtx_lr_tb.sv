`timescale 1ns/1ps

module borkum_rtx_lr_tb;
  import rtx_tb_pkg::*;

  // clocks
  // The reused control reaches the clock generator as borkum_rtx_tb (stop_clocks, scan_mode, scan_clk),
  // so the generator carries that instance name. In shift mode the functional clocks stop low, and the
  // bench's own clocks follow scan_clk, as every domain of the design does.
  logic core_clock;
  logic hif_clock;
  logic ring_clock;
  logic scan_clk;
  logic scan_mode;

  rtx_tb_lr_clocks borkum_rtx_tb (
    .core_clock (core_clock),
    .hif_clock  (hif_clock),
    .ring_clock (ring_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode)
  );

  wire clk_core = scan_mode ? scan_clk : core_clock;
  wire clk_hif = scan_mode ? scan_clk : hif_clock;
  wire clk_ring = scan_mode ? scan_clk : ring_clock;

  // design
  logic                   rst_core_n;
  logic                   rst_hif_n;
  logic                   rst_ring_n;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rec_valid;
  logic                   rec_ready;
  logic [255:0]           rec_data;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [63:0]            cpl_data;
  logic                   flit_valid;
  logic                   flit_last;
  logic [255:0]           flit_data;
  logic                   flit_credit;
  logic                   ack_valid;
  logic [63:0]            ack_data;
  logic                   ack_ready;
  logic                   ring_in_valid;
  logic [47:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [47:0]            ring_out_data;

  borkum_rtx_lr dut (
    .clk_core       (core_clock),
    .clk_hif        (hif_clock),
    .clk_ring       (ring_clock),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_hif_n      (rst_hif_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .flit_valid     (flit_valid),
    .flit_last      (flit_last),
    .flit_data      (flit_data),
    .flit_credit    (flit_credit),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .ack_ready      (ack_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // bench
  rtx_tb_scoreboard u_score ();

  rtx_tb_source u_source (
    .clk       (clk_hif),
    .rec_ready (rec_ready),
    .rec_valid (rec_valid),
    .rec_data  (rec_data)
  );

  rtx_tb_sink u_sink (
    .clk       (clk_hif),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready)
  );

  rtx_tb_receiver u_receiver (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .flit_valid  (flit_valid),
    .flit_last   (flit_last),
    .flit_data   (flit_data),
    .flit_credit (flit_credit)
  );

  rtx_tb_acker u_acker (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .ack_ready (ack_ready),
    .ack_valid (ack_valid),
    .ack_data  (ack_data)
  );

  rtx_tb_ring u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  rtx_tb_control u_control (
    .clk_core   (clk_core),
    .clk_hif    (clk_hif),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_hif_n  (rst_hif_n),
    .rst_ring_n (rst_ring_n),
    .rec_ready  (rec_ready),
    .cpl_valid  (cpl_valid),
    .flit_valid (flit_valid),
    .ack_ready  (ack_ready)
  );

  rtx_tb_traffic u_traffic ();
  rtx_tb_loss u_loss ();
  rtx_tb_resets u_resets ();
  rtx_tb_lr_runs u_lr ();

  // test selection
  string test = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 60000.0;
  bit finishing = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    u_source.random_state = seed * 32'h9e37_79b9 + 32'h0000_0101;
    u_sink.random_state = seed * 32'h85eb_ca6b + 32'h0000_0202;
    u_receiver.random_state = seed * 32'hc2b2_ae35 + 32'h0000_0303;
    u_acker.random_state = seed * 32'h27d4_eb2f + 32'h0000_0404;
    u_ring.random_state = seed * 32'h1656_67b1 + 32'h0000_0505;
    #0;
    u_control.core_period = borkum_rtx_tb.core_period;
    $display("test %s seed %0d", test, seed);

    case (test)
      "workload": u_lr.workload();
      "short_packets": u_lr.short_packets();
      "old_ack": u_lr.old_ack();
      "store": u_lr.store();
      "mixed": u_traffic.mixed();
      "latency": u_traffic.latency();
      "cplstall": u_traffic.cplstall();
      "loss": u_loss.loss();
      "window": u_lr.window();
      "resets": u_resets.resets();
      "ring": u_lr.ring();
      "scan": u_resets.scan();
      default: u_score.error($sformatf("unknown test %s", test));
    endcase
    stop();
  end

  task automatic stop();
    if (!finishing) begin
      finishing = 1;
      u_control.finish();
    end
  endtask

  // watchdog, and an early end once the errors pile up
  initial begin
    #(watchdog_ns);
    u_score.error($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
    stop();
  end

  always @(posedge clk_ring) begin
    if (u_score.errors >= u_score.error_limit) begin
      stop();
    end
  end

endmodule
