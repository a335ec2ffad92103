`timescale 1ns/1ps

module rtx_tb_lr_clocks (
  output logic core_clock,
  output logic hif_clock,
  output logic ring_clock,
  output logic scan_clk,
  output logic scan_mode
);
  import rtx_tb_pkg::*;

  real core_period = 1.0;
  bit stop_clocks = 0;

  initial begin
    core_clock = 0;
    hif_clock = 0;
    ring_clock = 0;
    scan_clk = 0;
    scan_mode = 0;
  end

  // clk_hif and clk_ring start off the clk_core grid so that no two edges meet
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      core_clock = stop_clocks ? 1'b0 : ~core_clock;
    end
  end

  initial begin
    #0.17;
    forever begin
      #(HIF_PERIOD / 2.0);
      hif_clock = stop_clocks ? 1'b0 : ~hif_clock;
    end
  end

  initial begin
    #0.33;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clock = stop_clocks ? 1'b0 : ~ring_clock;
    end
  end

  initial begin
    #0.41;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

endmodule
