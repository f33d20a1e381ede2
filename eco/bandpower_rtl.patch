# ==============================================================================
# bandpower_rtl.patch
# RTL of the band-power revision on the frozen base
# ==============================================================================

diff -ruN a/rtl/fcf.sv b/rtl/fcf.sv
--- a/rtl/fcf.sv
+++ b/rtl/fcf.sv
@@ -84,7 +84,6 @@
 
     // Scan chains are stitched in the layout
     assign scan_out = 8'h00;
-    assign irq      = 1'b0;
 
     // ------------------------------------------------------------------------
     // Nets between units
@@ -92,6 +91,7 @@
 
     logic         blk_avail;
     logic         blk_start;
+    logic         blk_end;
 
     logic         in_rd_en;
     logic [5:0]   in_rd_index;
@@ -101,9 +101,12 @@
     logic [7:0]   coef_rd_addr;
     logic [31:0]  coef_rd_data;
 
+    logic         cfg_take;
     logic [3:0]   cfg_enable;
     logic [31:0]  cfg_edge_lo;
     logic [31:0]  cfg_edge_hi;
+    logic [7:0]   cfg_blocks;
+    logic [31:0]  cfg_threshold;
 
     logic         out_wr_en;
     logic [5:0]   out_wr_index;
@@ -116,6 +119,13 @@
     logic         fwd_sat;
     logic [3:0]   inv_sat;
 
+    logic         tap_valid;
+    logic [1:0]   tap_channel;
+    logic [79:0]  tap_data;
+    logic         report_toggle;
+    logic [143:0] power_result;
+    logic [3:0]   power_above;
+
     // Register side of the crossings
     logic         commit_req_pclk;
     logic         commit_ack_pclk;
@@ -123,6 +133,8 @@
     logic [31:0]  commit_edge_lo_pclk;
     logic [31:0]  commit_edge_hi_pclk;
     logic         commit_memory_pclk;
+    logic [7:0]   commit_blocks_pclk;
+    logic [31:0]  commit_threshold_pclk;
     logic         access_req_pclk;
     logic         access_ack_pclk;
     logic         access_write_pclk;
@@ -133,6 +145,10 @@
     logic         copy_busy_pclk;
     logic         fwd_sat_pclk;
     logic [3:0]   inv_sat_pclk;
+    logic         report_enable_pclk;
+    logic         report_pclk;
+    logic [3:0]   power_above_pclk;
+    logic [143:0] power_result_pclk;
 
     // Coefficient store side of the crossings
     logic         commit_valid_clk;
@@ -141,6 +157,8 @@
     logic [31:0]  commit_edge_lo_clk;
     logic [31:0]  commit_edge_hi_clk;
     logic         commit_memory_clk;
+    logic [7:0]   commit_blocks_clk;
+    logic [31:0]  commit_threshold_clk;
     logic         access_valid_clk;
     logic         access_ack_clk;
     logic         access_write_clk;
@@ -286,6 +304,7 @@
         .test_mode      (test_mode),
         .blk_avail      (blk_avail),
         .blk_start      (blk_start),
+        .blk_end        (blk_end),
         .in_rd_en       (in_rd_en),
         .in_rd_index    (in_rd_index),
         .in_rd_data     (in_rd_data),
@@ -304,6 +323,9 @@
         .out_area_free  (out_area_free),
         .fwd_sat        (fwd_sat),
         .inv_sat        (inv_sat),
+        .tap_valid      (tap_valid),
+        .tap_channel    (tap_channel),
+        .tap_data       (tap_data),
         .bank0_p0_en    (bank0_p0_en),
         .bank0_p0_we    (bank0_p0_we),
         .bank0_p0_addr  (bank0_p0_addr),
@@ -376,44 +398,70 @@
     // ------------------------------------------------------------------------
 
     fcf_coef_store u_coef_store (
-        .clk             (clk),
-        .rst_n           (rst_clk_n),
-        .rst_mem_n       (rst_mem_n),
-        .scan_en         (scan_en),
-        .test_mode       (test_mode),
-        .coef_rd_en      (coef_rd_en),
-        .coef_rd_addr    (coef_rd_addr),
-        .coef_rd_data    (coef_rd_data),
-        .blk_start       (blk_start),
-        .cfg_enable      (cfg_enable),
-        .cfg_edge_lo     (cfg_edge_lo),
-        .cfg_edge_hi     (cfg_edge_hi),
-        .commit_valid    (commit_valid_clk),
-        .commit_enable   (commit_enable_clk),
-        .commit_edge_lo  (commit_edge_lo_clk),
-        .commit_edge_hi  (commit_edge_hi_clk),
-        .commit_memory   (commit_memory_clk),
-        .commit_ack      (commit_ack_clk),
-        .access_valid    (access_valid_clk),
-        .access_write    (access_write_clk),
-        .access_index    (access_index_clk),
-        .access_wdata    (access_wdata_clk),
-        .access_ack      (access_ack_clk),
-        .access_rdata    (access_rdata_clk),
-        .clk_ready       (clk_ready_clk),
-        .copy_busy       (copy_busy_clk),
-        .coef0_p0_en     (coef0_p0_en),
-        .coef0_p0_we     (coef0_p0_we),
-        .coef0_p0_wmask  (coef0_p0_wmask),
-        .coef0_p0_addr   (coef0_p0_addr),
-        .coef0_p0_wdata  (coef0_p0_wdata),
-        .coef0_p0_rdata  (coef0_p0_rdata),
-        .coef1_p0_en     (coef1_p0_en),
-        .coef1_p0_we     (coef1_p0_we),
-        .coef1_p0_wmask  (coef1_p0_wmask),
-        .coef1_p0_addr   (coef1_p0_addr),
-        .coef1_p0_wdata  (coef1_p0_wdata),
-        .coef1_p0_rdata  (coef1_p0_rdata)
+        .clk              (clk),
+        .rst_n            (rst_clk_n),
+        .rst_mem_n        (rst_mem_n),
+        .scan_en          (scan_en),
+        .test_mode        (test_mode),
+        .coef_rd_en       (coef_rd_en),
+        .coef_rd_addr     (coef_rd_addr),
+        .coef_rd_data     (coef_rd_data),
+        .blk_start        (blk_start),
+        .cfg_take         (cfg_take),
+        .cfg_enable       (cfg_enable),
+        .cfg_edge_lo      (cfg_edge_lo),
+        .cfg_edge_hi      (cfg_edge_hi),
+        .cfg_blocks       (cfg_blocks),
+        .cfg_threshold    (cfg_threshold),
+        .commit_valid     (commit_valid_clk),
+        .commit_enable    (commit_enable_clk),
+        .commit_edge_lo   (commit_edge_lo_clk),
+        .commit_edge_hi   (commit_edge_hi_clk),
+        .commit_memory    (commit_memory_clk),
+        .commit_blocks    (commit_blocks_clk),
+        .commit_threshold (commit_threshold_clk),
+        .commit_ack       (commit_ack_clk),
+        .access_valid     (access_valid_clk),
+        .access_write     (access_write_clk),
+        .access_index     (access_index_clk),
+        .access_wdata     (access_wdata_clk),
+        .access_ack       (access_ack_clk),
+        .access_rdata     (access_rdata_clk),
+        .clk_ready        (clk_ready_clk),
+        .copy_busy        (copy_busy_clk),
+        .coef0_p0_en      (coef0_p0_en),
+        .coef0_p0_we      (coef0_p0_we),
+        .coef0_p0_wmask   (coef0_p0_wmask),
+        .coef0_p0_addr    (coef0_p0_addr),
+        .coef0_p0_wdata   (coef0_p0_wdata),
+        .coef0_p0_rdata   (coef0_p0_rdata),
+        .coef1_p0_en      (coef1_p0_en),
+        .coef1_p0_we      (coef1_p0_we),
+        .coef1_p0_wmask   (coef1_p0_wmask),
+        .coef1_p0_addr    (coef1_p0_addr),
+        .coef1_p0_wdata   (coef1_p0_wdata),
+        .coef1_p0_rdata   (coef1_p0_rdata)
+    );
+
+    // ------------------------------------------------------------------------
+    // Band power
+    // ------------------------------------------------------------------------
+
+    fcf_band_power u_band_power (
+        .clk           (clk),
+        .rst_n         (rst_clk_n),
+        .scan_en       (scan_en),
+        .tap_valid     (tap_valid),
+        .tap_channel   (tap_channel),
+        .tap_data      (tap_data),
+        .blk_end       (blk_end),
+        .cfg_take      (cfg_take),
+        .cfg_enable    (cfg_enable),
+        .cfg_blocks    (cfg_blocks),
+        .cfg_threshold (cfg_threshold),
+        .report_toggle (report_toggle),
+        .result        (power_result),
+        .above         (power_above)
     );
 
     // ------------------------------------------------------------------------
@@ -421,74 +469,92 @@
     // ------------------------------------------------------------------------
 
     fcf_registers u_registers (
-        .pclk           (pclk),
-        .rst_n          (rst_pclk_n),
-        .scan_en        (scan_en),
-        .psel           (apb_psel),
-        .penable        (apb_penable),
-        .pwrite         (apb_pwrite),
-        .paddr          (apb_paddr),
-        .pwdata         (apb_pwdata),
-        .prdata         (apb_prdata),
-        .pready         (apb_pready),
-        .pslverr        (apb_pslverr),
-        .commit_req     (commit_req_pclk),
-        .commit_ack     (commit_ack_pclk),
-        .commit_enable  (commit_enable_pclk),
-        .commit_edge_lo (commit_edge_lo_pclk),
-        .commit_edge_hi (commit_edge_hi_pclk),
-        .commit_memory  (commit_memory_pclk),
-        .access_req     (access_req_pclk),
-        .access_ack     (access_ack_pclk),
-        .access_write   (access_write_pclk),
-        .access_index   (access_index_pclk),
-        .access_wdata   (access_wdata_pclk),
-        .access_rdata   (access_rdata_pclk),
-        .clk_ready      (clk_ready_pclk),
-        .copy_busy      (copy_busy_pclk),
-        .fwd_sat        (fwd_sat_pclk),
-        .inv_sat        (inv_sat_pclk)
+        .pclk             (pclk),
+        .rst_n            (rst_pclk_n),
+        .scan_en          (scan_en),
+        .psel             (apb_psel),
+        .penable          (apb_penable),
+        .pwrite           (apb_pwrite),
+        .paddr            (apb_paddr),
+        .pwdata           (apb_pwdata),
+        .prdata           (apb_prdata),
+        .pready           (apb_pready),
+        .pslverr          (apb_pslverr),
+        .commit_req       (commit_req_pclk),
+        .commit_ack       (commit_ack_pclk),
+        .commit_enable    (commit_enable_pclk),
+        .commit_edge_lo   (commit_edge_lo_pclk),
+        .commit_edge_hi   (commit_edge_hi_pclk),
+        .commit_memory    (commit_memory_pclk),
+        .commit_blocks    (commit_blocks_pclk),
+        .commit_threshold (commit_threshold_pclk),
+        .access_req       (access_req_pclk),
+        .access_ack       (access_ack_pclk),
+        .access_write     (access_write_pclk),
+        .access_index     (access_index_pclk),
+        .access_wdata     (access_wdata_pclk),
+        .access_rdata     (access_rdata_pclk),
+        .clk_ready        (clk_ready_pclk),
+        .copy_busy        (copy_busy_pclk),
+        .fwd_sat          (fwd_sat_pclk),
+        .inv_sat          (inv_sat_pclk),
+        .report_enable    (report_enable_pclk),
+        .report           (report_pclk),
+        .report_above     (power_above_pclk),
+        .power_result     (power_result_pclk),
+        .irq              (irq)
     );
 
     fcf_cdc u_cdc (
-        .clk                 (clk),
-        .rst_n               (rst_clk_n),
-        .rst_mem_n           (rst_mem_n),
-        .scan_en             (scan_en),
-        .pclk                (pclk),
-        .prst_n              (rst_pclk_n),
-        .commit_req_pclk     (commit_req_pclk),
-        .commit_ack_pclk     (commit_ack_pclk),
-        .commit_enable_pclk  (commit_enable_pclk),
-        .commit_edge_lo_pclk (commit_edge_lo_pclk),
-        .commit_edge_hi_pclk (commit_edge_hi_pclk),
-        .commit_memory_pclk  (commit_memory_pclk),
-        .commit_valid_clk    (commit_valid_clk),
-        .commit_ack_clk      (commit_ack_clk),
-        .commit_enable_clk   (commit_enable_clk),
-        .commit_edge_lo_clk  (commit_edge_lo_clk),
-        .commit_edge_hi_clk  (commit_edge_hi_clk),
-        .commit_memory_clk   (commit_memory_clk),
-        .access_req_pclk     (access_req_pclk),
-        .access_ack_pclk     (access_ack_pclk),
-        .access_write_pclk   (access_write_pclk),
-        .access_index_pclk   (access_index_pclk),
-        .access_wdata_pclk   (access_wdata_pclk),
-        .access_rdata_pclk   (access_rdata_pclk),
-        .access_valid_clk    (access_valid_clk),
-        .access_ack_clk      (access_ack_clk),
-        .access_write_clk    (access_write_clk),
-        .access_index_clk    (access_index_clk),
-        .access_wdata_clk    (access_wdata_clk),
-        .access_rdata_clk    (access_rdata_clk),
-        .clk_ready_clk       (clk_ready_clk),
-        .copy_busy_clk       (copy_busy_clk),
-        .clk_ready_pclk      (clk_ready_pclk),
-        .copy_busy_pclk      (copy_busy_pclk),
-        .fwd_sat_clk         (fwd_sat),
-        .inv_sat_clk         (inv_sat),
-        .fwd_sat_pclk        (fwd_sat_pclk),
-        .inv_sat_pclk        (inv_sat_pclk)
+        .clk                   (clk),
+        .rst_n                 (rst_clk_n),
+        .rst_mem_n             (rst_mem_n),
+        .scan_en               (scan_en),
+        .pclk                  (pclk),
+        .prst_n                (rst_pclk_n),
+        .commit_req_pclk       (commit_req_pclk),
+        .commit_ack_pclk       (commit_ack_pclk),
+        .commit_enable_pclk    (commit_enable_pclk),
+        .commit_edge_lo_pclk   (commit_edge_lo_pclk),
+        .commit_edge_hi_pclk   (commit_edge_hi_pclk),
+        .commit_memory_pclk    (commit_memory_pclk),
+        .commit_blocks_pclk    (commit_blocks_pclk),
+        .commit_threshold_pclk (commit_threshold_pclk),
+        .commit_valid_clk      (commit_valid_clk),
+        .commit_ack_clk        (commit_ack_clk),
+        .commit_enable_clk     (commit_enable_clk),
+        .commit_edge_lo_clk    (commit_edge_lo_clk),
+        .commit_edge_hi_clk    (commit_edge_hi_clk),
+        .commit_memory_clk     (commit_memory_clk),
+        .commit_blocks_clk     (commit_blocks_clk),
+        .commit_threshold_clk  (commit_threshold_clk),
+        .access_req_pclk       (access_req_pclk),
+        .access_ack_pclk       (access_ack_pclk),
+        .access_write_pclk     (access_write_pclk),
+        .access_index_pclk     (access_index_pclk),
+        .access_wdata_pclk     (access_wdata_pclk),
+        .access_rdata_pclk     (access_rdata_pclk),
+        .access_valid_clk      (access_valid_clk),
+        .access_ack_clk        (access_ack_clk),
+        .access_write_clk      (access_write_clk),
+        .access_index_clk      (access_index_clk),
+        .access_wdata_clk      (access_wdata_clk),
+        .access_rdata_clk      (access_rdata_clk),
+        .clk_ready_clk         (clk_ready_clk),
+        .copy_busy_clk         (copy_busy_clk),
+        .clk_ready_pclk        (clk_ready_pclk),
+        .copy_busy_pclk        (copy_busy_pclk),
+        .fwd_sat_clk           (fwd_sat),
+        .inv_sat_clk           (inv_sat),
+        .fwd_sat_pclk          (fwd_sat_pclk),
+        .inv_sat_pclk          (inv_sat_pclk),
+        .report_toggle_clk     (report_toggle),
+        .power_result_clk      (power_result),
+        .power_above_clk       (power_above),
+        .report_enable_pclk    (report_enable_pclk),
+        .report_pclk           (report_pclk),
+        .power_result_pclk     (power_result_pclk),
+        .power_above_pclk      (power_above_pclk)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/fcf_band_power.sv b/rtl/fcf_band_power.sv
--- a/rtl/fcf_band_power.sv
+++ b/rtl/fcf_band_power.sv
@@ -0,0 +1,303 @@
+// ============================================================================
+// fcf_band_power.sv
+// Band power per channel, threshold compare and report
+// ============================================================================
+
+module fcf_band_power
+    import fcf_engine_pkg::*;
+(
+    input  logic         clk,
+    input  logic         rst_n,
+    input  logic         scan_en,
+
+    // Mask lanes, bits [15:6] of I and Q of each lane
+    input  logic         tap_valid,
+    input  logic [1:0]   tap_channel,
+    input  logic [79:0]  tap_data,
+
+    // Block ends and the active set
+    input  logic         blk_end,
+    input  logic         cfg_take,
+    input  logic [3:0]   cfg_enable,
+    input  logic [7:0]   cfg_blocks,
+    input  logic [31:0]  cfg_threshold,
+
+    // Interval results, held for the crossing
+    output logic         report_toggle,
+    output logic [143:0] result,
+    output logic [3:0]   above
+);
+
+    // The package's tree_t is declared again here, because sorted file lists
+    // read this file ahead of the package and a type cannot be used before
+    // its declaration
+    typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] tree_rows_t;
+
+    // Eighteen rows of partial products per lane take six levels of
+    // compressors, and the eight rows of the four lanes four more
+    localparam int SQUARE_ROWS = 18;
+    localparam int LEVEL1_ROWS = compressed_rows(SQUARE_ROWS);
+    localparam int LEVEL2_ROWS = compressed_rows(LEVEL1_ROWS);
+    localparam int LEVEL3_ROWS = compressed_rows(LEVEL2_ROWS);
+    localparam int LEVEL4_ROWS = compressed_rows(LEVEL3_ROWS);
+    localparam int LEVEL5_ROWS = compressed_rows(LEVEL4_ROWS);
+    localparam int LANE_ROWS   = 8;
+    localparam int LANE1_ROWS  = compressed_rows(LANE_ROWS);
+    localparam int LANE2_ROWS  = compressed_rows(LANE1_ROWS);
+    localparam int LANE3_ROWS  = compressed_rows(LANE2_ROWS);
+
+    // ========================================================================
+    // Tap
+    // ========================================================================
+
+    logic        tap_clk;
+    logic [79:0] tap_part;
+    logic [1:0]  tap_channel_held;
+    logic        tap_full;
+
+    fcf_clock_gate u_tap_gate (
+        .clk     (clk),
+        .enable  (tap_valid),
+        .scan_en (scan_en),
+        .gclk    (tap_clk)
+    );
+
+    always_ff @(posedge tap_clk) begin
+        tap_part         <= tap_data;
+        tap_channel_held <= tap_channel;
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tap_full <= 1'b0;
+        end else begin
+            tap_full <= tap_valid;
+        end
+    end
+
+    // ========================================================================
+    // Squares and lane sum
+    // ========================================================================
+
+    // Each component is squared by its magnitude a (0 to 512). Row k of a^2
+    // holds a[k] at 2k and a[k] a[j] at k + j + 1 for every j above k. Bit 9
+    // is set only for 512, when the other bits are 0, so it takes bit 18 of
+    // row 8 and forms no products.
+    tree_rows_t lane_rows;
+
+    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
+        logic [19:0] magnitude;
+        tree_rows_t  rows;
+        tree_rows_t  level1;
+        tree_rows_t  level2;
+        tree_rows_t  level3;
+        tree_rows_t  level4;
+        tree_rows_t  level5;
+        /* verilator lint_off UNUSEDSIGNAL */
+        tree_rows_t  level6;
+        /* verilator lint_on UNUSEDSIGNAL */
+
+        // Component 0 is I and component 1 is Q
+        for (genvar component = 0; component < 2; component++) begin : g_component
+            logic [9:0] value;
+
+            assign value                         = tap_part[20*lane + 10*component +: 10];
+            assign magnitude[10*component +: 10] = value[9] ? 10'(-value) : value;
+        end
+
+        always_comb begin
+            rows = '0;
+            for (int component = 0; component < 2; component++) begin
+                for (int row = 0; row < 9; row++) begin
+                    rows[9*component + row] = {TREE_WIDTH{magnitude[10*component + row]}}
+                        & ((TREE_WIDTH'(magnitude[10*component +: 9] >> (row + 1)) << (2*row + 2))
+                         | (TREE_WIDTH'(1) << (2*row)));
+                end
+                rows[9*component + 8][18] = magnitude[10*component + 9];
+            end
+        end
+
+        assign level1 = compress(rows, SQUARE_ROWS);
+        assign level2 = compress(level1, LEVEL1_ROWS);
+        assign level3 = compress(level2, LEVEL2_ROWS);
+        assign level4 = compress(level3, LEVEL3_ROWS);
+        assign level5 = compress(level4, LEVEL4_ROWS);
+        assign level6 = compress(level5, LEVEL5_ROWS);
+
+        assign lane_rows[2*lane]     = level6[0];
+        assign lane_rows[2*lane + 1] = level6[1];
+    end
+
+    for (genvar row = LANE_ROWS; row < TREE_ROWS; row++) begin : g_lane_unused
+        assign lane_rows[row] = '0;
+    end
+
+    // The four lanes sum to at most 2^21 and no row is negative, so 22 bits
+    // of each of the last two rows hold the sum exactly
+    tree_rows_t  lane_level1;
+    tree_rows_t  lane_level2;
+    tree_rows_t  lane_level3;
+    /* verilator lint_off UNUSEDSIGNAL */
+    tree_rows_t  lane_level4;
+    /* verilator lint_on UNUSEDSIGNAL */
+    logic        square_clk;
+    logic [21:0] lane_sum;
+    logic [21:0] lane_carry;
+    logic [1:0]  square_channel;
+    logic        square_full;
+
+    assign lane_level1 = compress(lane_rows, LANE_ROWS);
+    assign lane_level2 = compress(lane_level1, LANE1_ROWS);
+    assign lane_level3 = compress(lane_level2, LANE2_ROWS);
+    assign lane_level4 = compress(lane_level3, LANE3_ROWS);
+
+    fcf_clock_gate u_square_gate (
+        .clk     (clk),
+        .enable  (tap_full),
+        .scan_en (scan_en),
+        .gclk    (square_clk)
+    );
+
+    always_ff @(posedge square_clk) begin
+        lane_sum       <= lane_level4[0][21:0];
+        lane_carry     <= lane_level4[1][21:0];
+        square_channel <= tap_channel_held;
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            square_full <= 1'b0;
+        end else begin
+            square_full <= tap_full;
+        end
+    end
+
+    // ========================================================================
+    // Accumulators
+    // ========================================================================
+
+    // One adder serves all four sums, because only one channel passes the
+    // mask at a time. The lane sum joins the selected sum through one level
+    // of compressors. Between lane sums the selection steps through the
+    // channels for the compare.
+    logic [35:0] power [4];
+    logic [35:0] power_selected;
+    tree_rows_t  sum_rows;
+    /* verilator lint_off UNUSEDSIGNAL */
+    tree_rows_t  sum_level1;
+    /* verilator lint_on UNUSEDSIGNAL */
+    logic [35:0] power_next;
+    logic        interval_end;
+    logic        clear;
+    logic [1:0]  compare_channel;
+    logic [1:0]  selected_channel;
+
+    assign selected_channel = square_full ? square_channel : compare_channel;
+    assign power_selected   = power[selected_channel];
+
+    always_comb begin
+        sum_rows    = '0;
+        sum_rows[0] = TREE_WIDTH'(lane_sum);
+        sum_rows[1] = TREE_WIDTH'(lane_carry);
+        sum_rows[2] = TREE_WIDTH'(power_selected);
+    end
+
+    assign sum_level1 = compress(sum_rows, 3);
+    assign power_next = 36'(sum_level1[0] + sum_level1[1]);
+
+    // A take or an interval end starts the next interval from zero
+    assign clear = cfg_take | interval_end;
+
+    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
+        logic        power_clk;
+        logic [35:0] sum;
+
+        fcf_clock_gate u_power_gate (
+            .clk     (clk),
+            .enable  (clear | (square_full & (square_channel == 2'(channel)))),
+            .scan_en (scan_en),
+            .gclk    (power_clk)
+        );
+
+        always_ff @(posedge power_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                sum <= 36'd0;
+            end else if (clear) begin
+                sum <= 36'd0;
+            end else begin
+                sum <= power_next;
+            end
+        end
+
+        assign power[channel] = sum;
+    end
+
+    // ========================================================================
+    // Intervals
+    // ========================================================================
+
+    // No block counts after rst_n until the first take
+    logic       counting;
+    logic [7:0] block_count;
+
+    assign interval_end = blk_end & counting & (block_count == cfg_blocks);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            counting      <= 1'b0;
+            block_count   <= 8'd0;
+            report_toggle <= 1'b0;
+        end else begin
+            if (cfg_take) begin
+                counting    <= 1'b1;
+                block_count <= 8'd0;
+            end else if (interval_end) begin
+                block_count <= 8'd0;
+            end else if (blk_end && counting) begin
+                block_count <= block_count + 8'd1;
+            end
+            report_toggle <= report_toggle ^ interval_end;
+        end
+    end
+
+    // ========================================================================
+    // Compare and hold
+    // ========================================================================
+
+    // S >= 16 THRESHOLD compares the upper 32 bits of the sum. A sum is
+    // final at least 200 cycles before the interval ends, and the compare
+    // visits every channel within four cycles once the sums stand still.
+    logic       at_threshold;
+    logic [3:0] above_threshold;
+
+    assign at_threshold = (power_selected[35:4] >= cfg_threshold);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            compare_channel <= 2'd0;
+            above_threshold <= 4'd0;
+        end else begin
+            compare_channel <= compare_channel + 2'd1;
+            if (!square_full) begin
+                above_threshold[compare_channel] <= at_threshold;
+            end
+        end
+    end
+
+    // The held values have no reset, so that rst_n cannot change them while
+    // pclk takes its copy
+    logic hold_clk;
+
+    fcf_clock_gate u_hold_gate (
+        .clk     (clk),
+        .enable  (interval_end),
+        .scan_en (scan_en),
+        .gclk    (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+        result <= {power[3], power[2], power[1], power[0]};
+        above  <= cfg_enable & above_threshold;
+    end
+
+endmodule
diff -ruN a/rtl/fcf_cdc.sv b/rtl/fcf_cdc.sv
--- a/rtl/fcf_cdc.sv
+++ b/rtl/fcf_cdc.sv
@@ -19,12 +19,16 @@
     input  logic [31:0] commit_edge_lo_pclk,
     input  logic [31:0] commit_edge_hi_pclk,
     input  logic        commit_memory_pclk,
+    input  logic [7:0]  commit_blocks_pclk,
+    input  logic [31:0] commit_threshold_pclk,
     output logic        commit_valid_clk,
     input  logic        commit_ack_clk,
     output logic [3:0]  commit_enable_clk,
     output logic [31:0] commit_edge_lo_clk,
     output logic [31:0] commit_edge_hi_clk,
     output logic        commit_memory_clk,
+    output logic [7:0]  commit_blocks_clk,
+    output logic [31:0] commit_threshold_clk,
 
     input  logic        access_req_pclk,
     output logic        access_ack_pclk,
@@ -47,7 +51,15 @@
     input  logic        fwd_sat_clk,
     input  logic [3:0]  inv_sat_clk,
     output logic        fwd_sat_pclk,
-    output logic [3:0]  inv_sat_pclk
+    output logic [3:0]  inv_sat_pclk,
+
+    input  logic         report_toggle_clk,
+    input  logic [143:0] power_result_clk,
+    input  logic [3:0]   power_above_clk,
+    input  logic         report_enable_pclk,
+    output logic         report_pclk,
+    output logic [143:0] power_result_pclk,
+    output logic [3:0]   power_above_pclk
 );
 
     // ------------------------------------------------------------------------
@@ -96,10 +108,12 @@
     );
 
     always_ff @(posedge commit_gclk) begin
-        commit_enable_clk  <= commit_enable_pclk;
-        commit_edge_lo_clk <= commit_edge_lo_pclk;
-        commit_edge_hi_clk <= commit_edge_hi_pclk;
-        commit_memory_clk  <= commit_memory_pclk;
+        commit_enable_clk    <= commit_enable_pclk;
+        commit_edge_lo_clk   <= commit_edge_lo_pclk;
+        commit_edge_hi_clk   <= commit_edge_hi_pclk;
+        commit_memory_clk    <= commit_memory_pclk;
+        commit_blocks_clk    <= commit_blocks_pclk;
+        commit_threshold_clk <= commit_threshold_pclk;
     end
 
     // ------------------------------------------------------------------------
@@ -237,4 +251,52 @@
     assign fwd_sat_pclk = sat_event[0];
     assign inv_sat_pclk = sat_event[4:1];
 
+    // ------------------------------------------------------------------------
+    // Band-power reports
+    // ------------------------------------------------------------------------
+
+    // The clk side holds an interval's results for at least 80 pclk periods
+    // after the toggle change is detected. A change is taken only while the
+    // clk side is ready, as for the saturation events, and only once the
+    // register side has seen the engine take a set after prst_n.
+    logic report_toggle_pclk;
+    logic report_seen;
+    logic report_seen_last;
+    logic report_gclk;
+
+    fcf_sync u_report_sync (
+        .clk   (pclk),
+        .rst_n (prst_n),
+        .d     (report_toggle_clk),
+        .q     (report_toggle_pclk)
+    );
+
+    always_ff @(posedge pclk or negedge prst_n) begin
+        if (!prst_n) begin
+            report_seen      <= 1'b0;
+            report_seen_last <= 1'b0;
+        end else begin
+            report_seen      <= report_toggle_pclk;
+            report_seen_last <= report_seen;
+        end
+    end
+
+    assign report_pclk      = (report_seen ^ report_seen_last) & clk_ready_pclk & report_enable_pclk;
+    assign power_above_pclk = power_above_clk & {4{report_pclk}};
+
+    fcf_clock_gate u_report_gate (
+        .clk     (pclk),
+        .enable  (report_pclk),
+        .scan_en (scan_en),
+        .gclk    (report_gclk)
+    );
+
+    always_ff @(posedge report_gclk or negedge prst_n) begin
+        if (!prst_n) begin
+            power_result_pclk <= 144'd0;
+        end else begin
+            power_result_pclk <= power_result_clk;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/fcf_coef_store.sv b/rtl/fcf_coef_store.sv
--- a/rtl/fcf_coef_store.sv
+++ b/rtl/fcf_coef_store.sv
@@ -17,15 +17,20 @@
     output logic [31:0] coef_rd_data,
 
     input  logic        blk_start,
+    output logic        cfg_take,
     output logic [3:0]  cfg_enable,
     output logic [31:0] cfg_edge_lo,
     output logic [31:0] cfg_edge_hi,
+    output logic [7:0]  cfg_blocks,
+    output logic [31:0] cfg_threshold,
 
     input  logic        commit_valid,
     input  logic [3:0]  commit_enable,
     input  logic [31:0] commit_edge_lo,
     input  logic [31:0] commit_edge_hi,
     input  logic        commit_memory,
+    input  logic [7:0]  commit_blocks,
+    input  logic [31:0] commit_threshold,
     output logic        commit_ack,
 
     input  logic        access_valid,
@@ -88,18 +93,25 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            cfg_enable  <= 4'd0;
-            cfg_edge_lo <= 32'h0000_0000;
-            cfg_edge_hi <= 32'hffff_ffff;
-            clk_ready   <= 1'b0;
+            cfg_enable    <= 4'd0;
+            cfg_edge_lo   <= 32'h0000_0000;
+            cfg_edge_hi   <= 32'hffff_ffff;
+            cfg_blocks    <= 8'd0;
+            cfg_threshold <= 32'hffff_ffff;
+            clk_ready     <= 1'b0;
         end else if (take) begin
-            cfg_enable  <= commit_enable;
-            cfg_edge_lo <= commit_edge_lo;
-            cfg_edge_hi <= commit_edge_hi;
-            clk_ready   <= 1'b1;
+            cfg_enable    <= commit_enable;
+            cfg_edge_lo   <= commit_edge_lo;
+            cfg_edge_hi   <= commit_edge_hi;
+            cfg_blocks    <= commit_blocks;
+            cfg_threshold <= commit_threshold;
+            clk_ready     <= 1'b1;
         end
     end
 
+    // Every take starts a band-power interval
+    assign cfg_take = take;
+
     // ------------------------------------------------------------------------
     // Copy of the active memory into the shadow
     // ------------------------------------------------------------------------
diff -ruN a/rtl/fcf_engine.sv b/rtl/fcf_engine.sv
--- a/rtl/fcf_engine.sv
+++ b/rtl/fcf_engine.sv
@@ -17,6 +17,7 @@
     // Block handshake
     input  logic         blk_avail,
     output logic         blk_start,
+    output logic         blk_end,
 
     // Input macros
     output logic         in_rd_en,
@@ -44,6 +45,11 @@
     output logic         fwd_sat,
     output logic [3:0]   inv_sat,
 
+    // Band-power tap
+    output logic         tap_valid,
+    output logic [1:0]   tap_channel,
+    output logic [79:0]  tap_data,
+
     // Banks
     output logic         bank0_p0_en,
     output logic         bank0_p0_we,
@@ -89,6 +95,7 @@
         .rst_n         (rst_n),
         .blk_avail     (blk_avail),
         .blk_start     (blk_start),
+        .blk_end       (blk_end),
         .cfg_enable    (cfg_enable),
         .out_area_free (out_area_free),
         .schedule      (schedule)
@@ -290,6 +297,19 @@
     );
 
     // ========================================================================
+    // Band-power tap
+    // ========================================================================
+
+    // Masked bins of inverse stage 1, upper ten bits of each component
+    assign tap_valid   = masked_control[CONTROL_VALID] && masked_control[CONTROL_INVERSE]
+                      && masked_control[CONTROL_STAGE +: 2] == 2'd0;
+    assign tap_channel = masked_control[CONTROL_CHANNEL +: 2];
+
+    for (genvar part = 0; part < 8; part++) begin : g_tap
+        assign tap_data[10*part +: 10] = masked_data[16*part + 6 +: 10];
+    end
+
+    // ========================================================================
     // Address maps
     // ========================================================================
 
diff -ruN a/rtl/fcf_registers.sv b/rtl/fcf_registers.sv
--- a/rtl/fcf_registers.sv
+++ b/rtl/fcf_registers.sv
@@ -13,8 +13,8 @@
     input  logic        pwrite,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [11:0] paddr,
-    input  logic [31:0] pwdata,
     /* verilator lint_on UNUSEDSIGNAL */
+    input  logic [31:0] pwdata,
     output logic [31:0] prdata,
     output logic        pready,
     output logic        pslverr,
@@ -25,6 +25,8 @@
     output logic [31:0] commit_edge_lo,
     output logic [31:0] commit_edge_hi,
     output logic        commit_memory,
+    output logic [7:0]  commit_blocks,
+    output logic [31:0] commit_threshold,
 
     output logic        access_req,
     input  logic        access_ack,
@@ -36,7 +38,13 @@
     input  logic        clk_ready,
     input  logic        copy_busy,
     input  logic        fwd_sat,
-    input  logic [3:0]  inv_sat
+    input  logic [3:0]  inv_sat,
+
+    output logic         report_enable,
+    input  logic         report,
+    input  logic [3:0]   report_above,
+    input  logic [143:0] power_result,
+    output logic         irq
 );
 
     // ------------------------------------------------------------------------
@@ -53,9 +61,19 @@
     localparam logic [9:0] WORD_COEF_INDEX = 10'h008;
     localparam logic [9:0] WORD_COEF_DATA  = 10'h009;
 
+    localparam logic [9:0] WORD_POWER_BLOCKS     = 10'h00c;
+    localparam logic [9:0] WORD_POWER_THRESHOLD  = 10'h00d;
+    localparam logic [9:0] WORD_POWER_STATUS     = 10'h00e;
+    localparam logic [9:0] WORD_POWER_IRQ_ENABLE = 10'h00f;
+    localparam logic [9:0] WORD_POWER0_LOW       = 10'h010;
+    localparam logic [9:0] WORD_POWER3_HIGH      = 10'h017;
+
     localparam logic [7:0] EDGE_LOW_RESET  = 8'h00;
     localparam logic [7:0] EDGE_HIGH_RESET = 8'hff;
 
+    localparam logic [7:0]  BLOCKS_RESET    = 8'h00;
+    localparam logic [31:0] THRESHOLD_RESET = 32'hffff_ffff;
+
     typedef enum logic [1:0] {
         ACCESS_IDLE,
         ACCESS_WAIT,
@@ -77,6 +95,15 @@
     logic [7:0]    status;
     logic          shadow_busy;
 
+    logic [7:0]    power_blocks;
+    logic [31:0]   power_threshold;
+    logic [4:0]    power_status;
+    logic [4:0]    power_irq_enable;
+    logic [3:0]    power_high [4];
+    logic          is_power;
+    logic          is_result;
+    logic [1:0]    result_channel;
+
     logic          mapped;
     logic          is_edge;
     logic          refused;
@@ -102,12 +129,20 @@
 
     assign is_edge = (word == WORD_EDGE0) | (word == WORD_EDGE1) | (word == WORD_EDGE2) | (word == WORD_EDGE3);
 
+    // Band-power words 0x00c to 0x017, with the LOW and HIGH result words of
+    // each channel in pairs from 0x010
+    assign is_power       = (word >= WORD_POWER_BLOCKS) & (word <= WORD_POWER3_HIGH);
+    assign is_result      = (word >= WORD_POWER0_LOW) & (word <= WORD_POWER3_HIGH);
+    assign result_channel = word[2:1];
+
     assign mapped = (word == WORD_CONTROL) | (word == WORD_STATUS) | (word == WORD_ENABLE) | is_edge
-                  | (word == WORD_COEF_INDEX) | (word == WORD_COEF_DATA);
+                  | (word == WORD_COEF_INDEX) | (word == WORD_COEF_DATA) | is_power;
 
     assign refused = shadow_busy & ((pwrite & (word == WORD_CONTROL) & pwdata[0])
                                   | (pwrite & (word == WORD_ENABLE))
                                   | (pwrite & is_edge)
+                                  | (pwrite & (word == WORD_POWER_BLOCKS))
+                                  | (pwrite & (word == WORD_POWER_THRESHOLD))
                                   | (word == WORD_COEF_DATA));
 
     assign error      = ~mapped | refused;
@@ -118,14 +153,24 @@
     always_comb begin
         read_value = 32'd0;
         case (word)
-            WORD_STATUS:     read_value[7:0]  = status;
-            WORD_ENABLE:     read_value[3:0]  = enable;
-            WORD_EDGE0:      read_value[15:0] = {edge_high[0], edge_low[0]};
-            WORD_EDGE1:      read_value[15:0] = {edge_high[1], edge_low[1]};
-            WORD_EDGE2:      read_value[15:0] = {edge_high[2], edge_low[2]};
-            WORD_EDGE3:      read_value[15:0] = {edge_high[3], edge_low[3]};
-            WORD_COEF_INDEX: read_value[9:0]  = coef_index;
-            default:         read_value       = 32'd0;
+            WORD_STATUS:           read_value[7:0]  = status;
+            WORD_ENABLE:           read_value[3:0]  = enable;
+            WORD_EDGE0:            read_value[15:0] = {edge_high[0], edge_low[0]};
+            WORD_EDGE1:            read_value[15:0] = {edge_high[1], edge_low[1]};
+            WORD_EDGE2:            read_value[15:0] = {edge_high[2], edge_low[2]};
+            WORD_EDGE3:            read_value[15:0] = {edge_high[3], edge_low[3]};
+            WORD_COEF_INDEX:       read_value[9:0]  = coef_index;
+            WORD_POWER_BLOCKS:     read_value[7:0]  = power_blocks;
+            WORD_POWER_THRESHOLD:  read_value       = power_threshold;
+            WORD_POWER_STATUS:     read_value[4:0]  = power_status;
+            WORD_POWER_IRQ_ENABLE: read_value[4:0]  = power_irq_enable;
+            default: begin
+                if (is_result && !word[0]) begin
+                    read_value = power_result[36*result_channel +: 32];
+                end else if (is_result) begin
+                    read_value[3:0] = power_high[result_channel];
+                end
+            end
         endcase
     end
 
@@ -216,12 +261,16 @@
                 edge_low[channel]  <= EDGE_LOW_RESET;
                 edge_high[channel] <= EDGE_HIGH_RESET;
             end
-            coef_index <= 10'd0;
+            coef_index      <= 10'd0;
+            power_blocks    <= BLOCKS_RESET;
+            power_threshold <= THRESHOLD_RESET;
         end else begin
             if (complete && write_apply) begin
                 case (word)
-                    WORD_ENABLE:     enable     <= pwdata[3:0];
-                    WORD_COEF_INDEX: coef_index <= pwdata[9:0];
+                    WORD_ENABLE:          enable          <= pwdata[3:0];
+                    WORD_COEF_INDEX:      coef_index      <= pwdata[9:0];
+                    WORD_POWER_BLOCKS:    power_blocks    <= pwdata[7:0];
+                    WORD_POWER_THRESHOLD: power_threshold <= pwdata;
                     default: begin
                     end
                 endcase
@@ -275,15 +324,19 @@
 
     always_ff @(posedge commit_gclk or negedge rst_n) begin
         if (!rst_n) begin
-            commit_enable  <= 4'd0;
-            commit_edge_lo <= {4{EDGE_LOW_RESET}};
-            commit_edge_hi <= {4{EDGE_HIGH_RESET}};
-            commit_memory  <= 1'b0;
+            commit_enable    <= 4'd0;
+            commit_edge_lo   <= {4{EDGE_LOW_RESET}};
+            commit_edge_hi   <= {4{EDGE_HIGH_RESET}};
+            commit_memory    <= 1'b0;
+            commit_blocks    <= BLOCKS_RESET;
+            commit_threshold <= THRESHOLD_RESET;
         end else begin
-            commit_enable  <= enable;
-            commit_edge_lo <= {edge_low[3], edge_low[2], edge_low[1], edge_low[0]};
-            commit_edge_hi <= {edge_high[3], edge_high[2], edge_high[1], edge_high[0]};
-            commit_memory  <= ~commit_memory;
+            commit_enable    <= enable;
+            commit_edge_lo   <= {edge_low[3], edge_low[2], edge_low[1], edge_low[0]};
+            commit_edge_hi   <= {edge_high[3], edge_high[2], edge_high[1], edge_high[0]};
+            commit_memory    <= ~commit_memory;
+            commit_blocks    <= power_blocks;
+            commit_threshold <= power_threshold;
         end
     end
 
@@ -305,4 +358,58 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Band-power status, high words and interrupt
+    // ------------------------------------------------------------------------
+
+    // Reports are ignored after prst_n until 8 cycles after the engine has
+    // first taken the default set, which discards the intervals of the
+    // settings before the reset.
+    logic [3:0] report_wait;
+
+    assign report_enable = report_wait[3];
+
+    always_ff @(posedge pclk or negedge rst_n) begin
+        if (!rst_n) begin
+            report_wait <= 4'd0;
+        end else if (!report_wait[3] && (report_wait != 4'd0 || !commit_pending)) begin
+            report_wait <= report_wait + 4'd1;
+        end
+    end
+
+    // A report and a clearing write at the same edge leave the bit set
+    logic [4:0] power_clear;
+    logic [4:0] power_status_next;
+    logic [4:0] power_irq_enable_next;
+
+    assign power_clear = (complete && write_apply && word == WORD_POWER_STATUS) ? pwdata[4:0] : 5'd0;
+
+    assign power_status_next = (power_status & ~power_clear) | {report, report_above};
+
+    assign power_irq_enable_next = (complete && write_apply && word == WORD_POWER_IRQ_ENABLE) ? pwdata[4:0]
+                                                                                              : power_irq_enable;
+
+    always_ff @(posedge pclk or negedge rst_n) begin
+        if (!rst_n) begin
+            power_status     <= 5'd0;
+            power_irq_enable <= 5'd0;
+            irq              <= 1'b0;
+        end else begin
+            power_status     <= power_status_next;
+            power_irq_enable <= power_irq_enable_next;
+            irq              <= |(power_status_next & power_irq_enable_next);
+        end
+    end
+
+    // A read of POWERc_LOW copies the high bits of the same value
+    always_ff @(posedge pclk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (int channel = 0; channel < 4; channel++) begin
+                power_high[channel] <= 4'd0;
+            end
+        end else if (setup && !pwrite && is_result && !word[0]) begin
+            power_high[result_channel] <= power_result[36*result_channel + 32 +: 4];
+        end
+    end
+
 endmodule
diff -ruN a/rtl/fcf_sequencer.sv b/rtl/fcf_sequencer.sv
--- a/rtl/fcf_sequencer.sv
+++ b/rtl/fcf_sequencer.sv
@@ -11,6 +11,7 @@
 
     input  logic                     blk_avail,
     output logic                     blk_start,
+    output logic                     blk_end,
     input  logic [3:0]               cfg_enable,
     input  logic [7:0]               out_area_free,
 
@@ -169,6 +170,13 @@
     end
 
     // ========================================================================
+    // Block end
+    // ========================================================================
+
+    // The last butterfly of the last stage with no enabled channel left
+    assign blk_end = (phase == PHASE_ISSUE) && (count == 6'd63) && (stage == 2'd3) && !channel_found;
+
+    // ========================================================================
     // Schedule word
     // ========================================================================
 
