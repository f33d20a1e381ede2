// ============================================================================
// fcf_coef_store.sv
// Coefficient memories, mask reads, copy and APB access
// ============================================================================

module fcf_coef_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_mem_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        coef_rd_en,
    input  logic [7:0]  coef_rd_addr,
    output logic [31:0] coef_rd_data,

    input  logic        blk_start,
    output logic [3:0]  cfg_enable,
    output logic [31:0] cfg_edge_lo,
    output logic [31:0] cfg_edge_hi,

    input  logic        commit_valid,
    input  logic [3:0]  commit_enable,
    input  logic [31:0] commit_edge_lo,
    input  logic [31:0] commit_edge_hi,
    input  logic        commit_memory,
    output logic        commit_ack,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [9:0]  access_index,
    input  logic [7:0]  access_wdata,
    output logic        access_ack,
    output logic [7:0]  access_rdata,

    output logic        clk_ready,
    output logic        copy_busy,

    output logic        coef0_p0_en,
    output logic        coef0_p0_we,
    output logic [3:0]  coef0_p0_wmask,
    output logic [7:0]  coef0_p0_addr,
    output logic [31:0] coef0_p0_wdata,
    input  logic [31:0] coef0_p0_rdata,

    output logic        coef1_p0_en,
    output logic        coef1_p0_we,
    output logic [3:0]  coef1_p0_wmask,
    output logic [7:0]  coef1_p0_addr,
    output logic [31:0] coef1_p0_wdata,
    input  logic [31:0] coef1_p0_rdata
);

    // Everything that can steer a write to a macro, including which macro is
    // active, is reset by rst_mem_n on a clk edge. The clk-domain rst_n is
    // kept for the configuration outputs and the status levels.

    // ------------------------------------------------------------------------
    // Taking the committed set
    // ------------------------------------------------------------------------

    logic need_set;
    logic take;
    logic active;

    // After rst_n the set is taken as soon as it arrives. No block can start
    // before that, because the input writer holds s_axis_tready low until
    // clk_ready is set.
    assign take = commit_valid & ~commit_ack & (blk_start | need_set);

    always_ff @(posedge clk) begin
        if (!rst_mem_n) begin
            need_set   <= 1'b1;
            active     <= 1'b0;
            commit_ack <= 1'b0;
        end else begin
            if (take) begin
                need_set   <= 1'b0;
                active     <= commit_memory;
                commit_ack <= 1'b1;
            end else if (!commit_valid) begin
                commit_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable  <= 4'd0;
            cfg_edge_lo <= 32'h0000_0000;
            cfg_edge_hi <= 32'hffff_ffff;
            clk_ready   <= 1'b0;
        end else if (take) begin
            cfg_enable  <= commit_enable;
            cfg_edge_lo <= commit_edge_lo;
            cfg_edge_hi <= commit_edge_hi;
            clk_ready   <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Copy of the active memory into the shadow
    // ------------------------------------------------------------------------

    logic       copy_active;
    logic [8:0] copy_address;
    logic [7:0] copy_write_address;
    logic [2:0] copy_pipe;
    logic       copy_issue;
    logic       copy_write;
    logic       copy_done;

    assign copy_issue = copy_active & ~copy_address[8] & ~coef_rd_en;
    assign copy_write = copy_pipe[2];
    assign copy_done  = copy_active & copy_address[8] & (copy_pipe == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_mem_n) begin
            copy_active        <= 1'b0;
            copy_address       <= 9'd0;
            copy_write_address <= 8'd0;
            copy_pipe          <= 3'd0;
        end else if (take) begin
            copy_active        <= 1'b1;
            copy_address       <= 9'd0;
            copy_write_address <= 8'd0;
            copy_pipe          <= 3'd0;
        end else begin
            copy_pipe <= {copy_pipe[1:0], copy_issue};
            if (copy_issue) begin
                copy_address <= copy_address + 9'd1;
            end
            if (copy_write) begin
                copy_write_address <= copy_write_address + 8'd1;
            end
            if (copy_done) begin
                copy_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_busy <= 1'b1;
        end else begin
            copy_busy <= take | (copy_busy & ~copy_done);
        end
    end

    // ------------------------------------------------------------------------
    // Reads of the active memory
    // ------------------------------------------------------------------------

    logic [1:0]  mask_pipe;
    logic [1:0]  read_select;
    logic [31:0] read_data;

    always_ff @(posedge clk) begin
        if (!rst_mem_n) begin
            mask_pipe   <= 2'd0;
            read_select <= 2'd0;
        end else begin
            mask_pipe   <= {mask_pipe[0], coef_rd_en};
            read_select <= {read_select[0], active};
        end
    end

    always_ff @(posedge clk) begin
        if (mask_pipe[1] || copy_pipe[1]) begin
            read_data <= read_select[1] ? coef1_p0_rdata : coef0_p0_rdata;
        end
    end

    assign coef_rd_data = read_data;

    // ------------------------------------------------------------------------
    // APB access to the shadow memory
    // ------------------------------------------------------------------------

    logic [1:0]  access_pipe;
    logic        access_go;
    logic [1:0]  access_byte;
    logic [7:0]  access_address;
    logic [31:0] shadow_rdata;

    assign access_byte    = access_index[7:6];
    assign access_address = {access_index[9:8], access_index[5:0]};
    assign access_go      = access_valid & ~access_ack & (access_pipe == 2'd0) & ~need_set & ~copy_active;
    assign shadow_rdata   = active ? coef0_p0_rdata : coef1_p0_rdata;

    always_ff @(posedge clk) begin
        if (!rst_mem_n) begin
            access_pipe <= 2'd0;
            access_ack  <= 1'b0;
        end else begin
            access_pipe <= {access_pipe[0], access_go & ~access_write};
            if ((access_go && access_write) || access_pipe[1]) begin
                access_ack <= 1'b1;
            end else if (!access_valid) begin
                access_ack <= 1'b0;
            end
        end
    end

    // The read byte has no reset. pclk may take it up to three pclk cycles
    // after the acknowledge, and a reset in between must not change it.
    always_ff @(posedge clk) begin
        if (access_pipe[1]) begin
            access_rdata <= shadow_rdata[8*access_byte +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // Macro m is the active one when active == m. The active macro only
    // reads, and the shadow macro takes copy writes and APB accesses.
    logic        active_read;
    logic [7:0]  active_address;
    logic        shadow_request;
    logic        shadow_write;
    logic [3:0]  shadow_wmask;
    logic [7:0]  shadow_address;
    logic [31:0] shadow_wdata;

    assign active_read    = coef_rd_en | copy_issue;
    assign active_address = coef_rd_en ? coef_rd_addr : copy_address[7:0];
    assign shadow_request = copy_write | access_go;
    assign shadow_write   = copy_write | (access_go & access_write);
    assign shadow_wmask   = copy_write ? 4'hf : 4'b0001 << access_byte;
    assign shadow_address = copy_write ? copy_write_address : access_address;
    assign shadow_wdata   = copy_write ? read_data : {4{access_wdata}};

    logic coef0_gclk;
    logic coef1_gclk;

    fcf_clock_gate u_coef0_gate (
        .clk     (clk),
        .enable  (~rst_mem_n | (active ? shadow_request : active_read)),
        .scan_en (scan_en),
        .gclk    (coef0_gclk)
    );

    fcf_clock_gate u_coef1_gate (
        .clk     (clk),
        .enable  (~rst_mem_n | (active ? active_read : shadow_request)),
        .scan_en (scan_en),
        .gclk    (coef1_gclk)
    );

    always_ff @(posedge clk) begin
        if (!rst_mem_n) begin
            coef0_p0_en <= 1'b0;
            coef0_p0_we <= 1'b0;
            coef1_p0_en <= 1'b0;
            coef1_p0_we <= 1'b0;
        end else begin
            coef0_p0_en <= active ? shadow_request : active_read;
            coef0_p0_we <= active & shadow_write;
            coef1_p0_en <= active ? active_read : shadow_request;
            coef1_p0_we <= ~active & shadow_write;
        end
    end

    always_ff @(posedge coef0_gclk) begin
        if (!rst_mem_n) begin
            coef0_p0_wmask <= 4'hf;
            coef0_p0_addr  <= 8'd0;
            coef0_p0_wdata <= 32'd0;
        end else if (active) begin
            coef0_p0_wmask <= shadow_wmask;
            coef0_p0_addr  <= shadow_address;
            coef0_p0_wdata <= shadow_wdata;
        end else begin
            coef0_p0_addr  <= active_address;
        end
    end

    always_ff @(posedge coef1_gclk) begin
        if (!rst_mem_n) begin
            coef1_p0_wmask <= 4'hf;
            coef1_p0_addr  <= 8'd0;
            coef1_p0_wdata <= 32'd0;
        end else if (!active) begin
            coef1_p0_wmask <= shadow_wmask;
            coef1_p0_addr  <= shadow_address;
            coef1_p0_wdata <= shadow_wdata;
        end else begin
            coef1_p0_addr  <= active_address;
        end
    end

endmodule
