--- a/rtl/borkum_rtx_body.svh
+++ b/rtl/borkum_rtx_body.svh
@@ -146,6 +146,7 @@
   // ingress
   logic         fresh_rd;
   logic         fresh_ready;
+  logic         fresh_more;
   logic         alloc_take;
   logic         alloc_two;
   logic [SLOT_BITS-1:0] alloc_slot;
@@ -171,6 +172,7 @@
     .rec_ready      (rec_ready),
     .rec_data       (rec_data),
     .fresh_ready    (fresh_ready),
+    .fresh_more     (fresh_more),
     .alloc_ok       (alloc_ok),
     .alloc_slot     (alloc_slot),
     .core_quiet     (core_quiet),
@@ -273,6 +275,7 @@
     .scan_en        (scan_en),
     .fresh_rd       (fresh_rd),
     .fresh_ready    (fresh_ready),
+    .fresh_more     (fresh_more),
     .beat_valid     (beat_valid),
     .beat_first     (beat_first),
     .beat_data      (beat_data),
--- a/rtl/rtx_csr.sv
+++ b/rtl/rtx_csr.sv
@@ -32,7 +32,7 @@
   output logic        resume
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5803;
 
   localparam logic [7:0] ADDR_ID          = 8'h00;
   localparam logic [7:0] ADDR_CTRL        = 8'h01;
--- a/rtl/rtx_ingress_fifo.sv
+++ b/rtl/rtx_ingress_fifo.sv
@@ -12,6 +12,7 @@
   input  logic [255:0] rec_data,
 
   input  logic         fresh_ready,
+  input  logic         fresh_more,
   input  logic         alloc_ok,
   input  logic [SLOT_BITS-1:0] alloc_slot,
   input  logic         core_quiet,
@@ -281,7 +282,7 @@
   logic [SLOT_BITS-1:0] meta_slot_q;
   logic [15:0] rsn_q;
 
-  assign fresh_rd = core_run && available_q && !second_q && fresh_ready && alloc_ok
+  assign fresh_rd = core_run && available_q && !second_q && (fresh_ready || fresh_more) && alloc_ok
                     && !core_quiet && !ingress_pause;
   assign read_en    = fresh_rd || second_q;
   assign read_addr  = read_ptr_q[5:0];
--- a/rtl/rtx_packer.sv
+++ b/rtl/rtx_packer.sv
@@ -8,6 +8,7 @@
 
   input  logic         fresh_rd,
   output logic         fresh_ready,
+  output logic         fresh_more,
   input  logic         beat_valid,
   input  logic         beat_first,
   input  logic [255:0] beat_data,
@@ -442,6 +443,36 @@
   assign admit = on_time && egress_advance
                  && (fresh_rd ? room_read && fits_read : room_idle && fits_idle);
 
+  // A read after two empty slots is admitted on a recount as well. With an idle close of 0 a pair
+  // pushes its close once, and each empty slot after a pair that an idle close of 0 ends drains a
+  // flit, since its packet is closed. The recount has its own register, so that it stays off the
+  // path from waiting_q into fresh_ready.
+  logic [2:0] more_level;
+  logic [2:0] more_limit;
+  logic       fits_more;
+  logic       admit_more;
+
+  always_comb begin
+    if (read_q[1]) begin
+      more_level = {1'b0, waiting_q} + {2'd0, read_q[2] && close_q[2]} + {2'd0, two_q[0]} + {2'd0, close_slot};
+      more_limit = 3'd1 + {2'd0, idle_zero_stage_q[1]};
+    end else begin
+      more_level = {1'b0, waiting_q} + {2'd0, two_q[1]} + {2'd0, close_slot};
+      more_limit = {1'b0, idle_zero_stage_q[2], 1'b1};
+    end
+  end
+
+  assign fits_more = idle_zero_q && !read_q[0] && (read_q[1] || read_q[2]) && more_level <= more_limit;
+  assign admit_more = on_time && egress_advance && !fresh_rd && room_idle && fits_more;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fresh_more <= 1'b0;
+    end else begin
+      fresh_more <= admit_more;
+    end
+  end
+
   // rotator and merge
   logic [511:0] record_data;
   logic [255:0] low_rotated;
