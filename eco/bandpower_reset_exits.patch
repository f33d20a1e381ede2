# ==============================================================================
# bandpower_reset_exits.patch
# Reset-exit mend on the band-power revision's RTL
# ==============================================================================

diff -ruN a/rtl/fcf.sv b/rtl/fcf.sv
--- a/rtl/fcf.sv
+++ b/rtl/fcf.sv
@@ -268,6 +268,7 @@
         .s_axis_tdata  (s_axis_tdata),
         .s_axis_tvalid (s_axis_tvalid),
         .s_axis_tready (s_axis_tready),
+        .clk_ready     (clk_ready_clk),
         .blk_avail     (blk_avail),
         .blk_start     (blk_start),
         .in_rd_en      (in_rd_en),
diff -ruN a/rtl/fcf_coef_store.sv b/rtl/fcf_coef_store.sv
--- a/rtl/fcf_coef_store.sv
+++ b/rtl/fcf_coef_store.sv
@@ -67,22 +67,20 @@
     // ------------------------------------------------------------------------
 
     logic need_set;
-    logic started;
     logic take;
     logic active;
 
-    // After a reset the set is taken as soon as it arrives, unless a block
-    // has already started, in which case it waits for the next boundary.
-    assign take = commit_valid & ~commit_ack & (blk_start | (need_set & ~started));
+    // After rst_n the set is taken as soon as it arrives. No block can start
+    // before that, because the input writer holds s_axis_tready low until
+    // clk_ready is set.
+    assign take = commit_valid & ~commit_ack & (blk_start | need_set);
 
     always_ff @(posedge clk) begin
         if (!rst_mem_n) begin
             need_set   <= 1'b1;
-            started    <= 1'b0;
             active     <= 1'b0;
             commit_ack <= 1'b0;
         end else begin
-            started <= started | blk_start;
             if (take) begin
                 need_set   <= 1'b0;
                 active     <= commit_memory;
diff -ruN a/rtl/fcf_input_writer.sv b/rtl/fcf_input_writer.sv
--- a/rtl/fcf_input_writer.sv
+++ b/rtl/fcf_input_writer.sv
@@ -15,6 +15,7 @@
     input  logic [31:0]  s_axis_tdata,
     input  logic         s_axis_tvalid,
     output logic         s_axis_tready,
+    input  logic         clk_ready,
 
     output logic         blk_avail,
     input  logic         blk_start,
@@ -119,12 +120,14 @@
         end
     end
 
-    // Registered ready, so that it never waits for s_axis_tvalid
+    // Registered ready, so that it never waits for s_axis_tvalid. After
+    // rst_n it stays low until the clk side has taken the committed set, so
+    // that no block runs on a set that pclk has not yet delivered.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             s_axis_tready <= 1'b0;
         end else begin
-            s_axis_tready <= rst_mem_n && (fifo_count_next != 4'(FIFO_DEPTH));
+            s_axis_tready <= clk_ready && (fifo_count_next != 4'(FIFO_DEPTH));
         end
     end
 
diff -ruN a/rtl/fcf_registers.sv b/rtl/fcf_registers.sv
--- a/rtl/fcf_registers.sv
+++ b/rtl/fcf_registers.sv
@@ -180,10 +180,12 @@
 
     // Every response is decided in the setup cycle and registered, and a
     // write takes effect in the access cycle only if it was accepted then.
+    // In reset every access ends with an error, and so does one whose setup
+    // cycle was sampled in reset, because nothing of it was carried out.
     always_ff @(posedge pclk or negedge rst_n) begin
         if (!rst_n) begin
             pready       <= 1'b1;
-            pslverr      <= 1'b0;
+            pslverr      <= 1'b1;
             prdata       <= 32'd0;
             write_apply  <= 1'b0;
             access_state <= ACCESS_IDLE;
