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
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -12,6 +12,7 @@
 rtl/rtx_slot_alloc.sv
 rtl/rtx_store.sv
 rtl/rtx_fresh_queue.sv
+rtl/rtx_read_recount.sv
 rtl/rtx_rotator.sv
 rtl/rtx_flit_accum.sv
 rtl/rtx_packer.sv
--- a/rtl/files_lr.f
+++ b/rtl/files_lr.f
@@ -12,6 +12,7 @@
 rtl/rtx_slot_alloc.sv
 rtl/rtx_store.sv
 rtl/rtx_fresh_queue.sv
+rtl/rtx_read_recount.sv
 rtl/rtx_rotator.sv
 rtl/rtx_flit_accum.sv
 rtl/rtx_packer.sv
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
@@ -442,6 +443,75 @@
   assign admit = on_time && egress_advance
                  && (fresh_rd ? room_read && fits_read : room_idle && fits_idle);
 
+  // A second count admits reads that the bound above holds for nothing. It knows when the packet is
+  // closed: before the first record if no packet is open or an idle close ends it now, and after a
+  // pair whose empty slot meets an idle close of 0. An empty slot of a closed packet drains a flit, and
+  // a pair's close is counted once. The count has its own register, so that it stays off the path
+  // from waiting_q into fresh_ready, and is made for both values of fresh_rd, which settles late.
+  logic fits_more_idle;
+  logic fits_more_read;
+  logic admit_more;
+
+  rtx_read_recount u_recount_idle (
+    .waiting     (waiting_q),
+    .slot_read   ({1'b0, read_q[0], read_q[1], read_q[2]}),
+    .slot_close  ({close_slot, close_q[0], close_q[1], close_q[2]}),
+    .slot_two    ({two_now, two_q[0], two_q[1]}),
+    .pair_zero   ({idle_zero_stage_q[1], idle_zero_stage_q[2]}),
+    .idle_zero   (idle_zero_q),
+    .packet_open (packet_open_q),
+    .close_now   (idle_q == idle_close_q[3]),
+    .close_new   (close_slot),
+    .fits        (fits_more_idle)
+  );
+
+  rtx_read_recount u_recount_read (
+    .waiting     (waiting_q),
+    .slot_read   ({1'b1, read_q[0], read_q[1], read_q[2]}),
+    .slot_close  ({close_slot, close_q[0], close_q[1], close_q[2]}),
+    .slot_two    ({two_now, two_q[0], two_q[1]}),
+    .pair_zero   ({idle_zero_stage_q[1], idle_zero_stage_q[2]}),
+    .idle_zero   (idle_zero_q),
+    .packet_open (packet_open_q),
+    .close_now   (idle_q == idle_close_q[3]),
+    .close_new   (ahead == 3'd6),
+    .fits        (fits_more_read)
+  );
+
+  // Entries of the second count: a read right after a one-beat record that cannot close joins its packet,
+  // since no empty take lies between them, so only the reads that may open a packet need an entry.
+  logic       open_now;
+  logic [2:0] open_q;
+  logic [9:0] opens_live;
+  logic       room_more_idle;
+  logic       room_more_read;
+
+  assign open_now = !(read_q[0] && !close_q[0]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      open_q <= 3'd0;
+    end else begin
+      open_q <= {open_q[1:0], fresh_rd && open_now};
+    end
+  end
+
+  assign opens_live = {1'b0, live_count} + {9'd0, open_q[0]} + {9'd0, open_q[1]} + {9'd0, open_q[2]};
+  assign room_more_idle = opens_live < 10'(ENTRIES);
+  assign room_more_read = opens_live + {9'd0, open_now} + {9'd0, close_slot} <= 10'(ENTRIES);
+
+  // a read after three reads has no place left
+  assign admit_more = on_time && egress_advance
+                      && (fresh_rd ? room_more_read && reserved_q != 3'd3 && fits_more_read : room_more_idle && fits_more_idle);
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
--- a/rtl/rtx_read_recount.sv
+++ b/rtl/rtx_read_recount.sv
@@ -0,0 +1,57 @@
+module rtx_read_recount (
+  input  logic [1:0] waiting,
+  input  logic [3:0] slot_read,
+  input  logic [3:0] slot_close,
+  input  logic [2:0] slot_two,
+  input  logic [2:1] pair_zero,
+  input  logic       idle_zero,
+  input  logic       packet_open,
+  input  logic       close_now,
+  input  logic       close_new,
+  output logic       fits
+);
+
+  function automatic logic [3:0] drain(input logic [3:0] level);
+    return (level == 4'd0) ? 4'd0 : level - 4'd1;
+  endfunction
+
+  logic [3:0] level;
+  logic       closed;
+  logic       skip;
+
+  // oldest slot in bit 0, the take of cycle c
+  always_comb begin
+    level = {2'd0, waiting};
+    closed = 1'b0;
+    skip = 1'b0;
+    if (!slot_read[0]) begin
+      if (!packet_open) begin
+        closed = 1'b1;
+        level = drain(level);
+      end else if (close_now) begin
+        closed = 1'b1;
+      end
+      skip = 1'b1;
+    end
+    for (int slot = 0; slot < 4; slot++) begin
+      if (skip) begin
+        skip = 1'b0;
+      end else if (slot_read[slot] && (slot == 3 || slot_read[slot + 1])) begin
+        level = level + {3'd0, slot_close[slot]};
+        closed = 1'b0;
+      end else if (slot_read[slot]) begin
+        level = level + {3'd0, slot_close[slot] || idle_zero};
+        if (!slot_two[slot]) begin
+          level = drain(level);
+        end
+        closed = slot < 2 && pair_zero[slot + 1];
+        skip = 1'b1;
+      end else if (closed) begin
+        level = drain(level);
+      end
+    end
+  end
+
+  assign fits = {1'b0, level} + {4'd0, close_new} <= 5'd1;
+
+endmodule
