// ============================================================================
// fcf_input_writer.sv
// Input stream, skid FIFO and input macro access
// ============================================================================

module fcf_input_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_mem_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [31:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         clk_ready,

    output logic         blk_avail,
    input  logic         blk_start,

    input  logic         in_rd_en,
    input  logic [5:0]   in_rd_index,
    output logic [127:0] in_rd_data,

    output logic         in0_p0_en,
    output logic         in0_p0_we,
    output logic [7:0]   in0_p0_addr,
    output logic [31:0]  in0_p0_wdata,
    input  logic [31:0]  in0_p0_rdata,
    output logic         in0_p1_en,
    output logic [7:0]   in0_p1_addr,
    input  logic [31:0]  in0_p1_rdata,

    output logic         in1_p0_en,
    output logic         in1_p0_we,
    output logic [7:0]   in1_p0_addr,
    output logic [31:0]  in1_p0_wdata,
    input  logic [31:0]  in1_p0_rdata,
    output logic         in1_p1_en,
    output logic [7:0]   in1_p1_addr,
    input  logic [31:0]  in1_p1_rdata
);

    localparam int FIFO_DEPTH = 8;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic fifo_count_zero;
    logic fifo_active;
    logic fifo_clk;
    logic read_valid_1;
    logic read_valid_2;
    logic capture_clk;

    assign fifo_active = !fifo_count_zero || s_axis_tvalid;

    fcf_clock_gate u_fifo_gate (
        .clk     (clk),
        .enable  (fifo_active),
        .scan_en (scan_en),
        .gclk    (fifo_clk)
    );

    fcf_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_valid_2),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    // ------------------------------------------------------------------------
    // Skid FIFO
    // ------------------------------------------------------------------------

    logic [31:0] fifo_data [FIFO_DEPTH];
    logic [2:0]  fifo_write_ptr;
    logic [2:0]  fifo_read_ptr;
    logic [3:0]  fifo_count;
    logic [3:0]  fifo_count_next;
    logic [31:0] fifo_head;
    logic        push;
    logic        pop;

    assign push            = s_axis_tvalid && s_axis_tready;
    assign fifo_count_zero = (fifo_count == 4'd0);
    assign fifo_head       = fifo_data[fifo_read_ptr];

    always_comb begin
        fifo_count_next = fifo_count;
        if (push && !pop) begin
            fifo_count_next = fifo_count + 4'd1;
        end else if (pop && !push) begin
            fifo_count_next = fifo_count - 4'd1;
        end
    end

    always_ff @(posedge fifo_clk) begin
        if (push) begin
            fifo_data[fifo_write_ptr] <= s_axis_tdata;
        end
    end

    always_ff @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_ptr <= 3'd0;
            fifo_read_ptr  <= 3'd0;
            fifo_count     <= 4'd0;
        end else begin
            if (push) begin
                fifo_write_ptr <= fifo_write_ptr + 3'd1;
            end
            if (pop) begin
                fifo_read_ptr <= fifo_read_ptr + 3'd1;
            end
            fifo_count <= fifo_count_next;
        end
    end

    // Registered ready, so that it never waits for s_axis_tvalid. After
    // rst_n it stays low until the clk side has taken the committed set, so
    // that no block runs on a set that pclk has not yet delivered.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= clk_ready && (fifo_count_next != 4'(FIFO_DEPTH));
        end
    end

    // ------------------------------------------------------------------------
    // Half and block counters
    // ------------------------------------------------------------------------

    // Two-bit counters are enough because half h lives in slot h mod 4 and
    // neither difference below ever exceeds 3.
    logic [1:0] halves_written;
    logic [6:0] write_offset;
    logic [1:0] blocks_taken;
    logic [1:0] blocks_read;
    logic       old_base;
    logic       first_block;
    logic       slot_free;
    logic       block_read_done;

    assign slot_free       = (2'(halves_written - blocks_read) != 2'd3);
    assign blk_avail       = (halves_written != blocks_taken);
    assign block_read_done = in_rd_en && (in_rd_index == 6'd63);

    // Bit 1 of blocks_read - 1, the slot of the old half
    assign old_base = blocks_read[1] ^ !blocks_read[0];

    // A write waits for any cycle whose port 0 belongs to the engine
    assign pop = !fifo_count_zero && !in_rd_en && slot_free && rst_mem_n;

    always_ff @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            halves_written <= 2'd0;
            write_offset   <= 7'd0;
        end else if (pop) begin
            write_offset <= write_offset + 7'd1;
            if (write_offset == 7'd127) begin
                halves_written <= halves_written + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_taken <= 2'd0;
            blocks_read  <= 2'd0;
            first_block  <= 1'b1;
        end else begin
            if (blk_start) begin
                blocks_taken <= blocks_taken + 2'd1;
            end
            if (block_read_done) begin
                blocks_read <= blocks_read + 2'd1;
                first_block <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macro pin registers
    // ------------------------------------------------------------------------

    logic        p0_en    [2];
    logic        p0_we    [2];
    logic [7:0]  p0_addr  [2];
    logic [31:0] p0_wdata [2];
    logic        p1_en    [2];
    logic [7:0]  p1_addr  [2];

    for (genvar m = 0; m < 2; m++) begin : g_pins
        logic read_base;
        logic write_here;

        assign read_base  = (blocks_read[0] == 1'(m)) ? blocks_read[1] : old_base;
        assign write_here = pop && (halves_written[0] == 1'(m));

        always_ff @(posedge clk) begin
            if (!rst_mem_n) begin
                p0_en[m]    <= 1'b0;
                p0_we[m]    <= 1'b0;
                p0_addr[m]  <= 8'd0;
                p0_wdata[m] <= 32'd0;
                p1_en[m]    <= 1'b0;
                p1_addr[m]  <= 8'd0;
            end else begin
                p0_en[m] <= in_rd_en || write_here;
                p0_we[m] <= write_here;
                p1_en[m] <= in_rd_en;
                if (in_rd_en) begin
                    p0_addr[m] <= {read_base, 1'b0, in_rd_index};
                    p1_addr[m] <= {read_base, 1'b1, in_rd_index};
                end else if (write_here) begin
                    p0_addr[m]  <= {halves_written[1], write_offset};
                    p0_wdata[m] <= fifo_head;
                end
            end
        end
    end

    assign in0_p0_en    = p0_en[0];
    assign in0_p0_we    = p0_we[0];
    assign in0_p0_addr  = p0_addr[0];
    assign in0_p0_wdata = p0_wdata[0];
    assign in0_p1_en    = p1_en[0];
    assign in0_p1_addr  = p1_addr[0];

    assign in1_p0_en    = p0_en[1];
    assign in1_p0_we    = p0_we[1];
    assign in1_p0_addr  = p0_addr[1];
    assign in1_p0_wdata = p0_wdata[1];
    assign in1_p1_en    = p1_en[1];
    assign in1_p1_addr  = p1_addr[1];

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic new_macro_1;
    logic new_macro_2;
    logic new_macro_3;
    logic zero_old_1;
    logic zero_old_2;
    logic zero_old_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            new_macro_1  <= 1'b0;
            new_macro_2  <= 1'b0;
            zero_old_1   <= 1'b0;
            zero_old_2   <= 1'b0;
        end else begin
            read_valid_1 <= in_rd_en;
            read_valid_2 <= read_valid_1;
            new_macro_1  <= blocks_read[0];
            new_macro_2  <= new_macro_1;
            zero_old_1   <= first_block;
            zero_old_2   <= zero_old_1;
        end
    end

    // Capture beside the dout pins
    logic [31:0] capture_p0 [2];
    logic [31:0] capture_p1 [2];

    always_ff @(posedge capture_clk) begin
        capture_p0[0] <= in0_p0_rdata;
        capture_p1[0] <= in0_p1_rdata;
        capture_p0[1] <= in1_p0_rdata;
        capture_p1[1] <= in1_p1_rdata;
    end

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_macro_3 <= 1'b0;
            zero_old_3  <= 1'b0;
        end else begin
            new_macro_3 <= new_macro_2;
            zero_old_3  <= zero_old_2;
        end
    end

    // Old and new halves
    logic [63:0] old_points;
    logic [63:0] new_points;

    assign old_points = new_macro_3 ? {capture_p1[0], capture_p0[0]} : {capture_p1[1], capture_p0[1]};
    assign new_points = new_macro_3 ? {capture_p1[1], capture_p0[1]} : {capture_p1[0], capture_p0[0]};

    assign in_rd_data = {new_points, old_points & {64{!zero_old_3}}};

endmodule
