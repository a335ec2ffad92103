module borkum_rtx_lr #(
  parameter int          ENTRIES      = 256,
  parameter logic [5:0]  NODE_ID      = 6'd0,
  parameter int          SLOTS        = 1024,
  parameter int          QUIET_CYCLES = 2048,
  parameter logic [31:0] ID_VALUE     = 32'h5254_5884,
  parameter int          SCAN_CHAINS  = 22
) (
`include "borkum_rtx_body.svh"
endmodule
