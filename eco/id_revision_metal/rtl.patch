--- a/rtl/rtx_csr.sv
+++ b/rtl/rtx_csr.sv
@@ -32,7 +32,7 @@
   output logic        resume
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5802;
 
   localparam logic [7:0] ADDR_ID          = 8'h00;
   localparam logic [7:0] ADDR_CTRL        = 8'h01;
