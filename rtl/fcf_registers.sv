// ============================================================================
// fcf_registers.sv
// APB3 register slave, shadow and committed sets
// ============================================================================

module fcf_registers (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        commit_req,
    input  logic        commit_ack,
    output logic [3:0]  commit_enable,
    output logic [31:0] commit_edge_lo,
    output logic [31:0] commit_edge_hi,
    output logic        commit_memory,

    output logic        access_req,
    input  logic        access_ack,
    output logic        access_write,
    output logic [9:0]  access_index,
    output logic [7:0]  access_wdata,
    input  logic [7:0]  access_rdata,

    input  logic        clk_ready,
    input  logic        copy_busy,
    input  logic        fwd_sat,
    input  logic [3:0]  inv_sat
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0] WORD_CONTROL    = 10'h000;
    localparam logic [9:0] WORD_STATUS     = 10'h001;
    localparam logic [9:0] WORD_ENABLE     = 10'h002;
    localparam logic [9:0] WORD_EDGE0      = 10'h004;
    localparam logic [9:0] WORD_EDGE1      = 10'h005;
    localparam logic [9:0] WORD_EDGE2      = 10'h006;
    localparam logic [9:0] WORD_EDGE3      = 10'h007;
    localparam logic [9:0] WORD_COEF_INDEX = 10'h008;
    localparam logic [9:0] WORD_COEF_DATA  = 10'h009;

    localparam logic [7:0] EDGE_LOW_RESET  = 8'h00;
    localparam logic [7:0] EDGE_HIGH_RESET = 8'hff;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_WAIT,
        ACCESS_REQUEST,
        ACCESS_FINISH
    } access_state_t;

    logic [9:0]    word;
    logic          setup;
    logic          complete;

    logic [3:0]    enable;
    logic [7:0]    edge_low  [4];
    logic [7:0]    edge_high [4];
    logic [9:0]    coef_index;
    logic          commit_pending;
    logic          fwd_sticky;
    logic [3:0]    inv_sticky;
    logic [7:0]    status;
    logic          shadow_busy;

    logic          mapped;
    logic          is_edge;
    logic          refused;
    logic          error;
    logic          coef_start;
    logic [31:0]   read_value;

    logic          write_apply;
    logic          commit_write;
    access_state_t access_state;

    assign word     = paddr[11:2];
    assign setup    = psel & ~penable;
    assign complete = psel & penable & pready;

    // ------------------------------------------------------------------------
    // Decode and refusal
    // ------------------------------------------------------------------------

    // The acknowledge is included so that the shadow set stays busy until
    // the copy level has reached pclk, which may resolve one cycle after it.
    assign shadow_busy = commit_pending | commit_req | commit_ack | copy_busy | ~clk_ready;

    assign is_edge = (word == WORD_EDGE0) | (word == WORD_EDGE1) | (word == WORD_EDGE2) | (word == WORD_EDGE3);

    assign mapped = (word == WORD_CONTROL) | (word == WORD_STATUS) | (word == WORD_ENABLE) | is_edge
                  | (word == WORD_COEF_INDEX) | (word == WORD_COEF_DATA);

    assign refused = shadow_busy & ((pwrite & (word == WORD_CONTROL) & pwdata[0])
                                  | (pwrite & (word == WORD_ENABLE))
                                  | (pwrite & is_edge)
                                  | (word == WORD_COEF_DATA));

    assign error      = ~mapped | refused;
    assign coef_start = setup & ~error & (word == WORD_COEF_DATA);

    assign status = {inv_sticky, fwd_sticky, ~clk_ready, copy_busy & clk_ready, commit_pending};

    always_comb begin
        read_value = 32'd0;
        case (word)
            WORD_STATUS:     read_value[7:0]  = status;
            WORD_ENABLE:     read_value[3:0]  = enable;
            WORD_EDGE0:      read_value[15:0] = {edge_high[0], edge_low[0]};
            WORD_EDGE1:      read_value[15:0] = {edge_high[1], edge_low[1]};
            WORD_EDGE2:      read_value[15:0] = {edge_high[2], edge_low[2]};
            WORD_EDGE3:      read_value[15:0] = {edge_high[3], edge_low[3]};
            WORD_COEF_INDEX: read_value[9:0]  = coef_index;
            default:         read_value       = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // APB response
    // ------------------------------------------------------------------------

    // Every response is decided in the setup cycle and registered, and a
    // write takes effect in the access cycle only if it was accepted then.
    // In reset every access ends with an error, and so does one whose setup
    // cycle was sampled in reset, because nothing of it was carried out.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            pready       <= 1'b1;
            pslverr      <= 1'b1;
            prdata       <= 32'd0;
            write_apply  <= 1'b0;
            access_state <= ACCESS_IDLE;
            access_req   <= 1'b0;
        end else begin
            if (setup) begin
                pready      <= ~coef_start;
                pslverr     <= error;
                prdata      <= (pwrite | error) ? 32'd0 : read_value;
                write_apply <= pwrite & ~error & (word != WORD_COEF_DATA);
            end

            case (access_state)
                ACCESS_IDLE: begin
                    if (coef_start && access_ack) begin
                        access_state <= ACCESS_WAIT;
                    end else if (coef_start) begin
                        access_state <= ACCESS_REQUEST;
                        access_req   <= 1'b1;
                    end
                end
                ACCESS_WAIT: begin
                    if (!clk_ready) begin
                        access_state <= ACCESS_IDLE;
                        pready       <= 1'b1;
                        pslverr      <= 1'b1;
                    end else if (!access_ack) begin
                        access_state <= ACCESS_REQUEST;
                        access_req   <= 1'b1;
                    end
                end
                ACCESS_REQUEST: begin
                    if (access_ack) begin
                        access_state <= ACCESS_FINISH;
                        access_req   <= 1'b0;
                    end else if (!clk_ready) begin
                        access_state <= ACCESS_IDLE;
                        access_req   <= 1'b0;
                        pready       <= 1'b1;
                        pslverr      <= 1'b1;
                    end
                end
                ACCESS_FINISH: begin
                    access_state <= ACCESS_IDLE;
                    pready       <= 1'b1;
                    pslverr      <= 1'b0;
                    prdata       <= access_write ? 32'd0 : {24'd0, access_rdata};
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Held from the setup cycle until the next access starts
    always_ff @(posedge pclk) begin
        if (coef_start) begin
            access_write <= pwrite;
            access_index <= coef_index;
            access_wdata <= pwdata[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Shadow set and coefficient index
    // ------------------------------------------------------------------------

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 4'd0;
            for (int channel = 0; channel < 4; channel++) begin
                edge_low[channel]  <= EDGE_LOW_RESET;
                edge_high[channel] <= EDGE_HIGH_RESET;
            end
            coef_index <= 10'd0;
        end else begin
            if (complete && write_apply) begin
                case (word)
                    WORD_ENABLE:     enable     <= pwdata[3:0];
                    WORD_COEF_INDEX: coef_index <= pwdata[9:0];
                    default: begin
                    end
                endcase
                for (int channel = 0; channel < 4; channel++) begin
                    if (word == WORD_EDGE0 + 10'(channel)) begin
                        edge_low[channel]  <= pwdata[7:0];
                        edge_high[channel] <= pwdata[15:8];
                    end
                end
            end
            if (access_state == ACCESS_FINISH) begin
                coef_index <= coef_index + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    logic commit_gclk;

    assign commit_write = complete & write_apply & (word == WORD_CONTROL) & pwdata[0];

    // A request is raised only while the acknowledge is low. It is also
    // raised while the clk side is in reset, so that the clk side takes the
    // committed set again as soon as it leaves reset.
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b1;
            commit_req     <= 1'b0;
        end else begin
            if (commit_req && commit_ack) begin
                commit_pending <= 1'b0;
                commit_req     <= 1'b0;
            end else if ((commit_pending || !clk_ready) && !commit_req && !commit_ack) begin
                commit_req <= 1'b1;
            end
            if (commit_write) begin
                commit_pending <= 1'b1;
            end
        end
    end

    fcf_clock_gate u_commit_gate (
        .clk     (pclk),
        .enable  (commit_write),
        .scan_en (scan_en),
        .gclk    (commit_gclk)
    );

    always_ff @(posedge commit_gclk or negedge rst_n) begin
        if (!rst_n) begin
            commit_enable  <= 4'd0;
            commit_edge_lo <= {4{EDGE_LOW_RESET}};
            commit_edge_hi <= {4{EDGE_HIGH_RESET}};
            commit_memory  <= 1'b0;
        end else begin
            commit_enable  <= enable;
            commit_edge_lo <= {edge_low[3], edge_low[2], edge_low[1], edge_low[0]};
            commit_edge_hi <= {edge_high[3], edge_high[2], edge_high[1], edge_high[0]};
            commit_memory  <= ~commit_memory;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status
    // ------------------------------------------------------------------------

    logic [4:0] sticky_clear;

    assign sticky_clear = (complete && write_apply && word == WORD_STATUS) ? pwdata[7:3] : 5'd0;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            fwd_sticky <= 1'b0;
            inv_sticky <= 4'd0;
        end else begin
            fwd_sticky <= (fwd_sticky & ~sticky_clear[0]) | fwd_sat;
            inv_sticky <= (inv_sticky & ~sticky_clear[4:1]) | inv_sat;
        end
    end

endmodule
