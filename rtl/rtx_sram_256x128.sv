module rtx_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ce_safe;
  logic we_safe;

  assign ce_safe = ce && !scan_en;
  assign we_safe = we && !scan_en;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (ce_safe),
    .we_in   (we_safe),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
