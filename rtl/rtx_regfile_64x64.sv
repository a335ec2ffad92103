module rtx_regfile_64x64 (
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic wen_safe;
  logic ren_safe;

  assign wen_safe = wen && !scan_en;
  assign ren_safe = ren && !scan_en;

  fakeregfile_64x64 u_mem (
    .wclk      (wclk),
    .wen_in    (wen_safe),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren_safe),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
