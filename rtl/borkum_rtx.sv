module borkum_rtx #(
  parameter int          ENTRIES      = 160,
  parameter logic [5:0]  NODE_ID      = 6'd0,
  parameter int          SLOTS        = 512,
  parameter int          QUIET_CYCLES = 1024,
  parameter logic [31:0] ID_VALUE     = 32'h5254_5804,
  parameter int          SCAN_CHAINS  = 18
) (
`include "borkum_rtx_body.svh"
endmodule
