--- a/tb/rtx_tb_pkg.sv
+++ b/tb/rtx_tb_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] REG_PACKETS = 8'h09;
   localparam logic [7:0] REG_REPLAYS = 8'h0A;
   localparam logic [7:0] REG_TIMEOUTS = 8'h0B;
-  localparam logic [31:0] ID_VALUE = 32'h5254_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5802;
 
   localparam int STATUS_PAUSED = 0;
   localparam int STATUS_QUIET = 1;
