// ============================================================================
// fcf.sv
// Fast-convolution channel filter, top level
// ============================================================================

module fcf #(
    parameter int POINTS_PER_CYCLE = 4
) (
    input  logic        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        pclk,
    input  logic        presetn,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [31:0] m_axis_tdata,
    output logic [1:0]  m_axis_tdest,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Size parameter
    // ------------------------------------------------------------------------

    // Only four points per cycle are built. Any other value stops elaboration
    // rather than giving a design with the wrong rate.
    if (POINTS_PER_CYCLE != 4) begin : g_points_per_cycle
        $error("fcf: only POINTS_PER_CYCLE = 4 is implemented");
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_clk_n;
    logic rst_mem_n;
    logic rst_pclk_n;

    fcf_reset_sync u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_clk_n)
    );

    fcf_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_rst_mem (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_mem_n)
    );

    fcf_reset_sync u_rst_pclk (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (rst_pclk_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'h00;
    assign irq      = 1'b0;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    logic         blk_avail;
    logic         blk_start;

    logic         in_rd_en;
    logic [5:0]   in_rd_index;
    logic [127:0] in_rd_data;

    logic         coef_rd_en;
    logic [7:0]   coef_rd_addr;
    logic [31:0]  coef_rd_data;

    logic [3:0]   cfg_enable;
    logic [31:0]  cfg_edge_lo;
    logic [31:0]  cfg_edge_hi;

    logic         out_wr_en;
    logic [5:0]   out_wr_index;
    logic [1:0]   out_wr_channel;
    logic         out_wr_parity;
    logic [31:0]  out_wr_data_lo;
    logic [31:0]  out_wr_data_hi;
    logic [7:0]   out_area_free;

    logic         fwd_sat;
    logic [3:0]   inv_sat;

    // Register side of the crossings
    logic         commit_req_pclk;
    logic         commit_ack_pclk;
    logic [3:0]   commit_enable_pclk;
    logic [31:0]  commit_edge_lo_pclk;
    logic [31:0]  commit_edge_hi_pclk;
    logic         commit_memory_pclk;
    logic         access_req_pclk;
    logic         access_ack_pclk;
    logic         access_write_pclk;
    logic [9:0]   access_index_pclk;
    logic [7:0]   access_wdata_pclk;
    logic [7:0]   access_rdata_pclk;
    logic         clk_ready_pclk;
    logic         copy_busy_pclk;
    logic         fwd_sat_pclk;
    logic [3:0]   inv_sat_pclk;

    // Coefficient store side of the crossings
    logic         commit_valid_clk;
    logic         commit_ack_clk;
    logic [3:0]   commit_enable_clk;
    logic [31:0]  commit_edge_lo_clk;
    logic [31:0]  commit_edge_hi_clk;
    logic         commit_memory_clk;
    logic         access_valid_clk;
    logic         access_ack_clk;
    logic         access_write_clk;
    logic [9:0]   access_index_clk;
    logic [7:0]   access_wdata_clk;
    logic [7:0]   access_rdata_clk;
    logic         clk_ready_clk;
    logic         copy_busy_clk;

    // Macro ports
    logic         in0_p0_en;
    logic         in0_p0_we;
    logic [7:0]   in0_p0_addr;
    logic [31:0]  in0_p0_wdata;
    logic [31:0]  in0_p0_rdata;
    logic         in0_p1_en;
    logic [7:0]   in0_p1_addr;
    logic [31:0]  in0_p1_rdata;
    logic         in1_p0_en;
    logic         in1_p0_we;
    logic [7:0]   in1_p0_addr;
    logic [31:0]  in1_p0_wdata;
    logic [31:0]  in1_p0_rdata;
    logic         in1_p1_en;
    logic [7:0]   in1_p1_addr;
    logic [31:0]  in1_p1_rdata;

    logic         bank0_p0_en;
    logic         bank0_p0_we;
    logic [7:0]   bank0_p0_addr;
    logic [31:0]  bank0_p0_wdata;
    logic         bank0_p1_en;
    logic [7:0]   bank0_p1_addr;
    logic [31:0]  bank0_p1_rdata;
    logic         bank1_p0_en;
    logic         bank1_p0_we;
    logic [7:0]   bank1_p0_addr;
    logic [31:0]  bank1_p0_wdata;
    logic         bank1_p1_en;
    logic [7:0]   bank1_p1_addr;
    logic [31:0]  bank1_p1_rdata;
    logic         bank2_p0_en;
    logic         bank2_p0_we;
    logic [7:0]   bank2_p0_addr;
    logic [31:0]  bank2_p0_wdata;
    logic         bank2_p1_en;
    logic [7:0]   bank2_p1_addr;
    logic [31:0]  bank2_p1_rdata;
    logic         bank3_p0_en;
    logic         bank3_p0_we;
    logic [7:0]   bank3_p0_addr;
    logic [31:0]  bank3_p0_wdata;
    logic         bank3_p1_en;
    logic [7:0]   bank3_p1_addr;
    logic [31:0]  bank3_p1_rdata;

    logic         coef0_p0_en;
    logic         coef0_p0_we;
    logic [3:0]   coef0_p0_wmask;
    logic [7:0]   coef0_p0_addr;
    logic [31:0]  coef0_p0_wdata;
    logic [31:0]  coef0_p0_rdata;
    logic         coef1_p0_en;
    logic         coef1_p0_we;
    logic [3:0]   coef1_p0_wmask;
    logic [7:0]   coef1_p0_addr;
    logic [31:0]  coef1_p0_wdata;
    logic [31:0]  coef1_p0_rdata;

    logic         out0_p0_en;
    logic         out0_p0_we;
    logic [8:0]   out0_p0_addr;
    logic [31:0]  out0_p0_wdata;
    logic         out0_p1_en;
    logic [8:0]   out0_p1_addr;
    logic [31:0]  out0_p1_rdata;
    logic         out1_p0_en;
    logic         out1_p0_we;
    logic [8:0]   out1_p0_addr;
    logic [31:0]  out1_p0_wdata;
    logic         out1_p1_en;
    logic [8:0]   out1_p1_addr;
    logic [31:0]  out1_p1_rdata;

    // Read data of write-only ports
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  bank0_p0_rdata;
    logic [31:0]  bank1_p0_rdata;
    logic [31:0]  bank2_p0_rdata;
    logic [31:0]  bank3_p0_rdata;
    logic [31:0]  out0_p0_rdata;
    logic [31:0]  out1_p0_rdata;
    logic [31:0]  coef0_p1_rdata;
    logic [31:0]  coef1_p1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Input writer
    // ------------------------------------------------------------------------

    fcf_input_writer u_input_writer (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .rst_mem_n     (rst_mem_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .clk_ready     (clk_ready_clk),
        .blk_avail     (blk_avail),
        .blk_start     (blk_start),
        .in_rd_en      (in_rd_en),
        .in_rd_index   (in_rd_index),
        .in_rd_data    (in_rd_data),
        .in0_p0_en     (in0_p0_en),
        .in0_p0_we     (in0_p0_we),
        .in0_p0_addr   (in0_p0_addr),
        .in0_p0_wdata  (in0_p0_wdata),
        .in0_p0_rdata  (in0_p0_rdata),
        .in0_p1_en     (in0_p1_en),
        .in0_p1_addr   (in0_p1_addr),
        .in0_p1_rdata  (in0_p1_rdata),
        .in1_p0_en     (in1_p0_en),
        .in1_p0_we     (in1_p0_we),
        .in1_p0_addr   (in1_p0_addr),
        .in1_p0_wdata  (in1_p0_wdata),
        .in1_p0_rdata  (in1_p0_rdata),
        .in1_p1_en     (in1_p1_en),
        .in1_p1_addr   (in1_p1_addr),
        .in1_p1_rdata  (in1_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    fcf_engine u_engine (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .rst_mem_n      (rst_mem_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .blk_avail      (blk_avail),
        .blk_start      (blk_start),
        .in_rd_en       (in_rd_en),
        .in_rd_index    (in_rd_index),
        .in_rd_data     (in_rd_data),
        .coef_rd_en     (coef_rd_en),
        .coef_rd_addr   (coef_rd_addr),
        .coef_rd_data   (coef_rd_data),
        .cfg_enable     (cfg_enable),
        .cfg_edge_lo    (cfg_edge_lo),
        .cfg_edge_hi    (cfg_edge_hi),
        .out_wr_en      (out_wr_en),
        .out_wr_index   (out_wr_index),
        .out_wr_channel (out_wr_channel),
        .out_wr_parity  (out_wr_parity),
        .out_wr_data_lo (out_wr_data_lo),
        .out_wr_data_hi (out_wr_data_hi),
        .out_area_free  (out_area_free),
        .fwd_sat        (fwd_sat),
        .inv_sat        (inv_sat),
        .bank0_p0_en    (bank0_p0_en),
        .bank0_p0_we    (bank0_p0_we),
        .bank0_p0_addr  (bank0_p0_addr),
        .bank0_p0_wdata (bank0_p0_wdata),
        .bank0_p1_en    (bank0_p1_en),
        .bank0_p1_addr  (bank0_p1_addr),
        .bank0_p1_rdata (bank0_p1_rdata),
        .bank1_p0_en    (bank1_p0_en),
        .bank1_p0_we    (bank1_p0_we),
        .bank1_p0_addr  (bank1_p0_addr),
        .bank1_p0_wdata (bank1_p0_wdata),
        .bank1_p1_en    (bank1_p1_en),
        .bank1_p1_addr  (bank1_p1_addr),
        .bank1_p1_rdata (bank1_p1_rdata),
        .bank2_p0_en    (bank2_p0_en),
        .bank2_p0_we    (bank2_p0_we),
        .bank2_p0_addr  (bank2_p0_addr),
        .bank2_p0_wdata (bank2_p0_wdata),
        .bank2_p1_en    (bank2_p1_en),
        .bank2_p1_addr  (bank2_p1_addr),
        .bank2_p1_rdata (bank2_p1_rdata),
        .bank3_p0_en    (bank3_p0_en),
        .bank3_p0_we    (bank3_p0_we),
        .bank3_p0_addr  (bank3_p0_addr),
        .bank3_p0_wdata (bank3_p0_wdata),
        .bank3_p1_en    (bank3_p1_en),
        .bank3_p1_addr  (bank3_p1_addr),
        .bank3_p1_rdata (bank3_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Output reorder
    // ------------------------------------------------------------------------

    fcf_output_reorder u_output_reorder (
        .clk            (clk),
        .rst_n          (rst_clk_n),
        .rst_mem_n      (rst_mem_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .out_wr_en      (out_wr_en),
        .out_wr_index   (out_wr_index),
        .out_wr_channel (out_wr_channel),
        .out_wr_parity  (out_wr_parity),
        .out_wr_data_lo (out_wr_data_lo),
        .out_wr_data_hi (out_wr_data_hi),
        .out_area_free  (out_area_free),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tdest   (m_axis_tdest),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .out0_p0_en     (out0_p0_en),
        .out0_p0_we     (out0_p0_we),
        .out0_p0_addr   (out0_p0_addr),
        .out0_p0_wdata  (out0_p0_wdata),
        .out0_p1_en     (out0_p1_en),
        .out0_p1_addr   (out0_p1_addr),
        .out0_p1_rdata  (out0_p1_rdata),
        .out1_p0_en     (out1_p0_en),
        .out1_p0_we     (out1_p0_we),
        .out1_p0_addr   (out1_p0_addr),
        .out1_p0_wdata  (out1_p0_wdata),
        .out1_p1_en     (out1_p1_en),
        .out1_p1_addr   (out1_p1_addr),
        .out1_p1_rdata  (out1_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Coefficient store
    // ------------------------------------------------------------------------

    fcf_coef_store u_coef_store (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .rst_mem_n       (rst_mem_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .coef_rd_en      (coef_rd_en),
        .coef_rd_addr    (coef_rd_addr),
        .coef_rd_data    (coef_rd_data),
        .blk_start       (blk_start),
        .cfg_enable      (cfg_enable),
        .cfg_edge_lo     (cfg_edge_lo),
        .cfg_edge_hi     (cfg_edge_hi),
        .commit_valid    (commit_valid_clk),
        .commit_enable   (commit_enable_clk),
        .commit_edge_lo  (commit_edge_lo_clk),
        .commit_edge_hi  (commit_edge_hi_clk),
        .commit_memory   (commit_memory_clk),
        .commit_ack      (commit_ack_clk),
        .access_valid    (access_valid_clk),
        .access_write    (access_write_clk),
        .access_index    (access_index_clk),
        .access_wdata    (access_wdata_clk),
        .access_ack      (access_ack_clk),
        .access_rdata    (access_rdata_clk),
        .clk_ready       (clk_ready_clk),
        .copy_busy       (copy_busy_clk),
        .coef0_p0_en     (coef0_p0_en),
        .coef0_p0_we     (coef0_p0_we),
        .coef0_p0_wmask  (coef0_p0_wmask),
        .coef0_p0_addr   (coef0_p0_addr),
        .coef0_p0_wdata  (coef0_p0_wdata),
        .coef0_p0_rdata  (coef0_p0_rdata),
        .coef1_p0_en     (coef1_p0_en),
        .coef1_p0_we     (coef1_p0_we),
        .coef1_p0_wmask  (coef1_p0_wmask),
        .coef1_p0_addr   (coef1_p0_addr),
        .coef1_p0_wdata  (coef1_p0_wdata),
        .coef1_p0_rdata  (coef1_p0_rdata)
    );

    // ------------------------------------------------------------------------
    // Registers and crossings
    // ------------------------------------------------------------------------

    fcf_registers u_registers (
        .pclk           (pclk),
        .rst_n          (rst_pclk_n),
        .scan_en        (scan_en),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .paddr          (apb_paddr),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .commit_req     (commit_req_pclk),
        .commit_ack     (commit_ack_pclk),
        .commit_enable  (commit_enable_pclk),
        .commit_edge_lo (commit_edge_lo_pclk),
        .commit_edge_hi (commit_edge_hi_pclk),
        .commit_memory  (commit_memory_pclk),
        .access_req     (access_req_pclk),
        .access_ack     (access_ack_pclk),
        .access_write   (access_write_pclk),
        .access_index   (access_index_pclk),
        .access_wdata   (access_wdata_pclk),
        .access_rdata   (access_rdata_pclk),
        .clk_ready      (clk_ready_pclk),
        .copy_busy      (copy_busy_pclk),
        .fwd_sat        (fwd_sat_pclk),
        .inv_sat        (inv_sat_pclk)
    );

    fcf_cdc u_cdc (
        .clk                 (clk),
        .rst_n               (rst_clk_n),
        .rst_mem_n           (rst_mem_n),
        .scan_en             (scan_en),
        .pclk                (pclk),
        .prst_n              (rst_pclk_n),
        .commit_req_pclk     (commit_req_pclk),
        .commit_ack_pclk     (commit_ack_pclk),
        .commit_enable_pclk  (commit_enable_pclk),
        .commit_edge_lo_pclk (commit_edge_lo_pclk),
        .commit_edge_hi_pclk (commit_edge_hi_pclk),
        .commit_memory_pclk  (commit_memory_pclk),
        .commit_valid_clk    (commit_valid_clk),
        .commit_ack_clk      (commit_ack_clk),
        .commit_enable_clk   (commit_enable_clk),
        .commit_edge_lo_clk  (commit_edge_lo_clk),
        .commit_edge_hi_clk  (commit_edge_hi_clk),
        .commit_memory_clk   (commit_memory_clk),
        .access_req_pclk     (access_req_pclk),
        .access_ack_pclk     (access_ack_pclk),
        .access_write_pclk   (access_write_pclk),
        .access_index_pclk   (access_index_pclk),
        .access_wdata_pclk   (access_wdata_pclk),
        .access_rdata_pclk   (access_rdata_pclk),
        .access_valid_clk    (access_valid_clk),
        .access_ack_clk      (access_ack_clk),
        .access_write_clk    (access_write_clk),
        .access_index_clk    (access_index_clk),
        .access_wdata_clk    (access_wdata_clk),
        .access_rdata_clk    (access_rdata_clk),
        .clk_ready_clk       (clk_ready_clk),
        .copy_busy_clk       (copy_busy_clk),
        .clk_ready_pclk      (clk_ready_pclk),
        .copy_busy_pclk      (copy_busy_pclk),
        .fwd_sat_clk         (fwd_sat),
        .inv_sat_clk         (inv_sat),
        .fwd_sat_pclk        (fwd_sat_pclk),
        .inv_sat_pclk        (inv_sat_pclk)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    fcf_sram_256x32 u_in_ram0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (in0_p0_en),
        .p0_we    (in0_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (in0_p0_addr),
        .p0_wdata (in0_p0_wdata),
        .p0_rdata (in0_p0_rdata),
        .p1_en    (in0_p1_en),
        .p1_addr  (in0_p1_addr),
        .p1_rdata (in0_p1_rdata)
    );

    fcf_sram_256x32 u_in_ram1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (in1_p0_en),
        .p0_we    (in1_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (in1_p0_addr),
        .p0_wdata (in1_p0_wdata),
        .p0_rdata (in1_p0_rdata),
        .p1_en    (in1_p1_en),
        .p1_addr  (in1_p1_addr),
        .p1_rdata (in1_p1_rdata)
    );

    fcf_sram_256x32 u_bank0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (bank0_p0_en),
        .p0_we    (bank0_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (bank0_p0_addr),
        .p0_wdata (bank0_p0_wdata),
        .p0_rdata (bank0_p0_rdata),
        .p1_en    (bank0_p1_en),
        .p1_addr  (bank0_p1_addr),
        .p1_rdata (bank0_p1_rdata)
    );

    fcf_sram_256x32 u_bank1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (bank1_p0_en),
        .p0_we    (bank1_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (bank1_p0_addr),
        .p0_wdata (bank1_p0_wdata),
        .p0_rdata (bank1_p0_rdata),
        .p1_en    (bank1_p1_en),
        .p1_addr  (bank1_p1_addr),
        .p1_rdata (bank1_p1_rdata)
    );

    fcf_sram_256x32 u_bank2 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (bank2_p0_en),
        .p0_we    (bank2_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (bank2_p0_addr),
        .p0_wdata (bank2_p0_wdata),
        .p0_rdata (bank2_p0_rdata),
        .p1_en    (bank2_p1_en),
        .p1_addr  (bank2_p1_addr),
        .p1_rdata (bank2_p1_rdata)
    );

    fcf_sram_256x32 u_bank3 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (bank3_p0_en),
        .p0_we    (bank3_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (bank3_p0_addr),
        .p0_wdata (bank3_p0_wdata),
        .p0_rdata (bank3_p0_rdata),
        .p1_en    (bank3_p1_en),
        .p1_addr  (bank3_p1_addr),
        .p1_rdata (bank3_p1_rdata)
    );

    // Port 1 of the coefficient macros is unused and its clock tied off
    fcf_sram_256x32 #(
        .USE_PORT1 (1'b0)
    ) u_coef_ram0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (coef0_p0_en),
        .p0_we    (coef0_p0_we),
        .p0_wmask (coef0_p0_wmask),
        .p0_addr  (coef0_p0_addr),
        .p0_wdata (coef0_p0_wdata),
        .p0_rdata (coef0_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (8'h00),
        .p1_rdata (coef0_p1_rdata)
    );

    fcf_sram_256x32 #(
        .USE_PORT1 (1'b0)
    ) u_coef_ram1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (coef1_p0_en),
        .p0_we    (coef1_p0_we),
        .p0_wmask (coef1_p0_wmask),
        .p0_addr  (coef1_p0_addr),
        .p0_wdata (coef1_p0_wdata),
        .p0_rdata (coef1_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (8'h00),
        .p1_rdata (coef1_p1_rdata)
    );

    fcf_sram_512x32 u_out_ram0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (out0_p0_en),
        .p0_we    (out0_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (out0_p0_addr),
        .p0_wdata (out0_p0_wdata),
        .p0_rdata (out0_p0_rdata),
        .p1_en    (out0_p1_en),
        .p1_addr  (out0_p1_addr),
        .p1_rdata (out0_p1_rdata)
    );

    fcf_sram_512x32 u_out_ram1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .p0_en    (out1_p0_en),
        .p0_we    (out1_p0_we),
        .p0_wmask (4'hf),
        .p0_addr  (out1_p0_addr),
        .p0_wdata (out1_p0_wdata),
        .p0_rdata (out1_p0_rdata),
        .p1_en    (out1_p1_en),
        .p1_addr  (out1_p1_addr),
        .p1_rdata (out1_p1_rdata)
    );

endmodule
