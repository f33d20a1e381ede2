// ============================================================================
// fcf_tb.sv
// Self-checking top-level testbench of fcf
// ============================================================================

`timescale 1ns / 1ps

module fcf_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_BEATS   = 16384;
    localparam int MAX_BLOCKS  = MAX_SAMPLES / 128 + 1;
    localparam int MAX_SETS    = 4;
    localparam int SET_LINES   = 1029;
    localparam int COEF_COUNT  = 1024;
    localparam int MAX_ERRORS  = 20;

    localparam logic [11:0] ADDR_CONTROL    = 12'h000;
    localparam logic [11:0] ADDR_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_ENABLE     = 12'h008;
    localparam logic [11:0] ADDR_EDGE0      = 12'h010;
    localparam logic [11:0] ADDR_COEF_INDEX = 12'h020;
    localparam logic [11:0] ADDR_COEF_DATA  = 12'h024;

    localparam int COMMIT_PENDING = 0;
    localparam int COPY_PENDING   = 1;
    localparam int CLK_RESET      = 2;

    localparam logic [31:0] EDGE_DEFAULT = 32'h0000FF00;
    localparam logic [31:0] STICKY_BITS  = 32'h000000F8;

    localparam real PCLK_PERIOD_NS = 40.0;
    localparam real CLK_DRIVE_NS   = 1.0;
    localparam real PCLK_DRIVE_NS  = 2.0;
    localparam real SAMPLE_NS      = 0.001;
    localparam int  RST_N_CYCLES   = 12;
    localparam int  PRESETN_CYCLES = 4;
    localparam int  BLOCK_CYCLES   = 1536;
    localparam int  LATENCY_CYCLES = 640;
    localparam int  COEF_WAIT_MAX  = 16;

    // Input pacing and output readiness
    localparam int FEED_FULL   = 0;
    localparam int FEED_SLICE  = 1;
    localparam int FEED_RANDOM = 2;
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    // APB outcomes that a caller expects
    localparam int ACCEPT = 0;
    localparam int REFUSE = 1;
    localparam int EITHER = 2;

    // ========================================================================
    // Run options
    // ========================================================================

    string test_name;
    string also_test;
    string cases_root;
    string case_folder;
    int    seed;
    real   clk_period_ns;
    real   pclk_phase_ns;
    int    error_count;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        pclk;
    logic        presetn;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic [1:0]  m_axis_tdest;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    fcf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(input string message);
        error_count++;
        $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL stopped after %0d errors", error_count);
            $finish;
        end
    endfunction

    function automatic void note(input string message);
        $display("%0.3f ns: %s", $realtime, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("test %s seed %0d: no errors", test_name, seed);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL test %s seed %0d: %0d errors", test_name, seed, error_count);
        end
        $finish;
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    // Each stream draws from its own generator, so that changing one
    // stimulus leaves the others as they were.
    int unsigned gap_state;
    int unsigned ready_state;
    int unsigned test_state;

    function automatic int unsigned random_next(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int random_range(inout int unsigned state, input int low, input int high);
        return low + int'(random_next(state) % (high - low + 1));
    endfunction

    // ========================================================================
    // Options
    // ========================================================================

    // Every process that needs an option at time 0 reads it here, since
    // initial blocks start in no fixed order.
    function automatic void read_options();
        test_name     = "workload";
        also_test     = "";
        seed          = 1;
        clk_period_ns = 11.764;
        cases_root    = "tests/cases";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("also=%s", also_test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        void'($value$plusargs("cases=%s", cases_root));

        // pclk phase against clk, varied with the seed in the reset tests
        pclk_phase_ns = 7.393;
        if (test_name.len() >= 5 && test_name.substr(0, 4) == "reset") begin
            pclk_phase_ns = 1.0 + real'((seed * 7919) % 38000) / 1000.0;
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // Both clocks raise an event one sample step before each rising edge.
    // Monitors read the ports there, drivers change them after the edge.
    event   clk_sample;
    event   pclk_sample;
    longint clk_cycle;

    initial begin : clock_clk
        clk       = 1'b0;
        clk_cycle = 0;
        read_options();
        #(clk_period_ns / 2.0 - SAMPLE_NS);
        -> clk_sample;
        #(SAMPLE_NS);
        forever begin
            clk = 1'b1;
            clk_cycle++;
            #(clk_period_ns / 2.0);
            clk = 1'b0;
            #(clk_period_ns / 2.0 - SAMPLE_NS);
            -> clk_sample;
            #(SAMPLE_NS);
        end
    end

    initial begin : clock_pclk
        pclk = 1'b0;
        read_options();
        #(pclk_phase_ns);
        #(PCLK_PERIOD_NS / 2.0 - SAMPLE_NS);
        -> pclk_sample;
        #(SAMPLE_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD_NS / 2.0 - SAMPLE_NS);
            -> pclk_sample;
            #(SAMPLE_NS);
        end
    end

    task automatic clk_step();
        @(posedge clk);
        #(CLK_DRIVE_NS);
    endtask

    task automatic clk_wait(input int cycles);
        repeat (cycles) clk_step();
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    // The limit allows each pass over the 1,024 coefficients its longest
    // time, 16 wait states per COEF_DATA access, on top of the streams.
    initial begin : watchdog
        int coefficient_passes;
        real limit_us;
        read_options();
        case (test_name)
            "reset_clk", "reset_apb", "reset_both": coefficient_passes = 2;
            "coef_reset":                           coefficient_passes = 3;
            "registers":                            coefficient_passes = 4;
            default:                                coefficient_passes = 1;
        endcase
        limit_us = 800.0 + coefficient_passes * COEF_COUNT * (COEF_WAIT_MAX + 2) * PCLK_PERIOD_NS / 1000.0;
        if (also_test != "") limit_us += 100.0;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us, %0d samples and %0d beats in segment %0d",
                       test_name, limit_us, in_count, beat_count, segment));
        finish_run();
    end

    // ========================================================================
    // Case vectors
    // ========================================================================

    int segment_count;
    int segment_samples [8];
    int segment_beats   [8];
    int segment_sets    [8];

    logic [31:0] case_mem  [32];
    logic [31:0] in_mem    [MAX_SAMPLES];
    logic [35:0] out_mem   [MAX_BEATS];
    logic [31:0] cfg_mem   [MAX_SETS * SET_LINES];
    logic [31:0] sched_mem [MAX_SETS];
    logic [31:0] flags_mem [1];
    logic [31:0] lin_mem   [MAX_BEATS];
    logic [31:0] tol_mem   [1];

    int         segment;
    int         n_in;
    int         n_out;
    int         n_sets;
    int         n_blocks;
    bit         lin_present;
    int         lin_tolerance;
    int         block_first_beat [MAX_BLOCKS + 1];
    logic [3:0] block_enable     [MAX_BLOCKS];

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic read_case();
        string path;
        path = {case_folder, "case.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s not found", path));
            finish_run();
        end
        $readmemh(path, case_mem);
        segment_count = int'(case_mem[0]);
        if (segment_count < 1 || segment_count > 8) begin
            fail($sformatf("case.hex gives %0d segments", segment_count));
            finish_run();
        end
        for (int s = 0; s < segment_count; s++) begin
            segment_samples[s] = int'(case_mem[1 + 3 * s]);
            segment_beats[s]   = int'(case_mem[2 + 3 * s]);
            segment_sets[s]    = int'(case_mem[3 + 3 * s]);
        end
        note($sformatf("case %s: %0d segments", case_folder, segment_count));
    endtask

    function automatic string segment_file(input int s, input string kind);
        return $sformatf("%sseg%0d_%s.hex", case_folder, s, kind);
    endfunction

    function automatic void read_vectors(input string path, input int lines);
        if (lines > 0 && !file_exists(path)) fail($sformatf("vector file %s not found", path));
    endfunction

    // Loads the vectors of segment s and derives where each block's beats
    // start in the expected stream.
    task automatic read_segment(input int s);
        int enable_set;
        int beats;
        segment       = s;
        n_in          = segment_samples[s];
        n_out         = segment_beats[s];
        n_sets        = segment_sets[s];
        n_blocks      = n_in / 128;
        lin_present   = 1'b0;
        lin_tolerance = 0;

        if (n_in > MAX_SAMPLES || n_out > MAX_BEATS || n_sets > MAX_SETS || n_sets < 1) begin
            fail($sformatf("segment %0d is larger than the bench holds", s));
            finish_run();
        end
        if (n_in > 0) begin
            read_vectors(segment_file(s, "in"), n_in);
            $readmemh(segment_file(s, "in"), in_mem, 0, n_in - 1);
        end
        if (n_out > 0) begin
            read_vectors(segment_file(s, "out"), n_out);
            $readmemh(segment_file(s, "out"), out_mem, 0, n_out - 1);
        end
        read_vectors(segment_file(s, "cfg"), n_sets);
        $readmemh(segment_file(s, "cfg"), cfg_mem, 0, n_sets * SET_LINES - 1);
        read_vectors(segment_file(s, "sched"), n_sets);
        $readmemh(segment_file(s, "sched"), sched_mem, 0, n_sets - 1);
        read_vectors(segment_file(s, "flags"), 1);
        $readmemh(segment_file(s, "flags"), flags_mem);
        if (n_out > 0 && file_exists(segment_file(s, "lin"))) begin
            $readmemh(segment_file(s, "lin"), lin_mem, 0, n_out - 1);
            read_vectors(segment_file(s, "tol"), 1);
            $readmemh(segment_file(s, "tol"), tol_mem);
            lin_present   = 1'b1;
            lin_tolerance = int'(tol_mem[0]);
        end

        enable_set = 0;
        beats      = 0;
        for (int b = 0; b < n_blocks; b++) begin
            while (enable_set + 1 < n_sets && int'(sched_mem[enable_set + 1]) <= b) enable_set++;
            block_enable[b]     = cfg_mem[enable_set * SET_LINES][3:0];
            block_first_beat[b] = beats;
            beats += 128 * $countones(block_enable[b]);
        end
        block_first_beat[n_blocks] = beats;
        if (beats != n_out) begin
            fail($sformatf("segment %0d: the schedule gives %0d beats, case.hex says %0d", s, beats, n_out));
        end
        note($sformatf("segment %0d: %0d samples, %0d blocks, %0d beats, %0d sets%s",
                       s, n_in, n_blocks, n_out, n_sets, lin_present ? ", linear reference" : ""));
    endtask

    function automatic logic [31:0] set_word(input int set, input int line);
        return cfg_mem[set * SET_LINES + line];
    endfunction

    function automatic int block_of_beat(input int beat);
        for (int b = 0; b < n_blocks; b++) begin
            if (beat < block_first_beat[b + 1]) return b;
        end
        return n_blocks;
    endfunction

    function automatic string describe_beat(input int beat);
        int block;
        int slot;
        int channel;
        block = block_of_beat(beat);
        if (block >= n_blocks) return $sformatf("beat %0d (past the last block)", beat);
        slot    = (beat - block_first_beat[block]) / 128;
        channel = 0;
        for (int c = 0; c < 4; c++) begin
            if (block_enable[block][c]) begin
                if (slot == 0) channel = c;
                slot--;
            end
        end
        return $sformatf("segment %0d beat %0d (block %0d channel %0d n %0d)",
                         segment, beat, block, channel, 64 + (beat - block_first_beat[block]) % 128);
    endfunction

    // ========================================================================
    // Clock-side monitor
    // ========================================================================

    bit          checks_armed;
    bit          out_compare;
    bit          out_count_only;
    int          in_count;
    int          beat_count;
    bit          in_accepted;
    bit          out_waiting;
    logic [31:0] out_held_data;
    logic [1:0]  out_held_dest;
    longint      last_input_cycle  [MAX_BLOCKS];
    longint      first_valid_cycle [MAX_BLOCKS];
    int          input_stall_run;
    int          input_stall_longest;

    function automatic int component(input logic [15:0] value);
        return int'($signed(value));
    endfunction

    function automatic int distance(input int a, input int b);
        return (a > b) ? a - b : b - a;
    endfunction

    function automatic void check_beat();
        logic [35:0] expected;
        int          block;
        if (out_count_only) begin
            beat_count++;
            return;
        end
        if (!out_compare) begin
            fail($sformatf("unexpected beat tdata %08h tdest %0d while no beat is expected",
                           m_axis_tdata, m_axis_tdest));
            return;
        end
        if (beat_count >= n_out) begin
            fail($sformatf("extra beat tdata %08h tdest %0d after the %0d expected beats of segment %0d",
                           m_axis_tdata, m_axis_tdest, n_out, segment));
            beat_count++;
            return;
        end
        expected = out_mem[beat_count];
        if (m_axis_tdata !== expected[31:0] || m_axis_tdest !== expected[33:32]) begin
            fail($sformatf("%s: tdata %08h tdest %0d, expected tdata %08h tdest %0d",
                           describe_beat(beat_count), m_axis_tdata, m_axis_tdest,
                           expected[31:0], expected[33:32]));
        end
        if (lin_present) begin
            if (distance(component(m_axis_tdata[15:0]), component(lin_mem[beat_count][15:0])) > lin_tolerance
                || distance(component(m_axis_tdata[31:16]), component(lin_mem[beat_count][31:16])) > lin_tolerance) begin
                fail($sformatf("%s: (I, Q) = (%0d, %0d), linear convolution gives (%0d, %0d), tolerance %0d",
                               describe_beat(beat_count),
                               component(m_axis_tdata[15:0]), component(m_axis_tdata[31:16]),
                               component(lin_mem[beat_count][15:0]), component(lin_mem[beat_count][31:16]),
                               lin_tolerance));
            end
        end
        block = block_of_beat(beat_count);
        if (in_count < 128 * block + 128) begin
            fail($sformatf("%s left after only %0d input samples", describe_beat(beat_count), in_count));
        end
        beat_count++;
    endfunction

    function automatic void note_valid();
        int block;
        if (!out_compare || beat_count >= n_out) return;
        block = block_of_beat(beat_count);
        if (beat_count == block_first_beat[block] && first_valid_cycle[block] < 0) begin
            first_valid_cycle[block] = clk_cycle + 1;
        end
    endfunction

    function automatic void sample_clk_side();
        in_accepted = 1'b0;
        if (!checks_armed) return;
        if (irq !== 1'b0) fail("irq is not 0");
        if (!rst_n) begin
            if (s_axis_tready !== 1'b0) fail("s_axis_tready is high while rst_n is asserted");
            if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is high while rst_n is asserted");
            out_waiting = 1'b0;
            return;
        end

        // Output stream
        if (out_waiting) begin
            if (m_axis_tvalid !== 1'b1) begin
                fail($sformatf("m_axis_tvalid fell before the transfer of %s", describe_beat(beat_count)));
            end else if (m_axis_tdata !== out_held_data || m_axis_tdest !== out_held_dest) begin
                fail($sformatf("%s changed from %08h tdest %0d to %08h tdest %0d while m_axis_tready was low",
                               describe_beat(beat_count), out_held_data, out_held_dest,
                               m_axis_tdata, m_axis_tdest));
            end
        end
        if (m_axis_tvalid === 1'b1) note_valid();
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
            check_beat();
        end
        out_waiting   = (m_axis_tvalid === 1'b1) && !m_axis_tready;
        out_held_data = m_axis_tdata;
        out_held_dest = m_axis_tdest;

        // Input stream
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            in_accepted = 1'b1;
            if (in_count % 128 == 127 && in_count / 128 < MAX_BLOCKS) begin
                last_input_cycle[in_count / 128] = clk_cycle + 1;
            end
            in_count++;
        end
        if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
            input_stall_run++;
            if (input_stall_run > input_stall_longest) input_stall_longest = input_stall_run;
        end else begin
            input_stall_run = 0;
        end
    endfunction

    initial begin : clk_monitor
        forever begin
            @(clk_sample);
            sample_clk_side();
        end
    end

    // ========================================================================
    // APB monitor
    // ========================================================================

    initial begin : pclk_monitor
        forever begin
            @(pclk_sample);
            if (checks_armed && !presetn && apb_pready !== 1'b1) begin
                fail("apb_pready is low while presetn is asserted");
            end
        end
    end

    // ========================================================================
    // Input stream driver
    // ========================================================================

    int feed_mode;
    bit feed_abort;

    function automatic int next_gap();
        case (feed_mode)
            FEED_SLICE:  return 11;
            FEED_RANDOM: begin
                if (long_hold_active) return 0;
                if (random_range(gap_state, 0, 99) < 55) return 0;
                if (random_range(gap_state, 0, 99) < 80) return random_range(gap_state, 1, 4);
                return random_range(gap_state, 20, 200);
            end
            default:     return 0;
        endcase
    endfunction

    // Offers samples from in_count up to last, each until accepted. The
    // caller is aligned to a clk edge. A reset request ends it early.
    task automatic feed_samples(input int last);
        int gap;
        while (in_count <= last && !feed_abort) begin
            gap = next_gap();
            if (gap > 0) begin
                s_axis_tvalid = 1'b0;
                repeat (gap) begin
                    clk_step();
                    if (feed_abort) break;
                end
            end
            if (feed_abort) break;
            s_axis_tdata  = in_mem[in_count];
            s_axis_tvalid = 1'b1;
            do begin
                clk_step();
            end while (!in_accepted && !feed_abort);
        end
        s_axis_tvalid = 1'b0;
    endtask

    // ========================================================================
    // Output ready driver
    // ========================================================================

    int  ready_mode;
    bit  long_hold_active;
    int  long_hold_beat;
    int  long_hold_cycles;
    bit  long_hold_done;
    int  hold_input_stall;

    initial begin : ready_driver
        int run_left;
        bit level;
        run_left = 0;
        level    = 1'b1;
        forever begin
            clk_step();
            if (ready_mode == READY_RANDOM && !long_hold_done && beat_count >= long_hold_beat) begin
                // Input runs at full rate meanwhile, so that it must back up
                long_hold_done      = 1'b1;
                long_hold_active    = 1'b1;
                m_axis_tready       = 1'b0;
                input_stall_longest = 0;
                note($sformatf("m_axis_tready held low for %0d cycles at beat %0d", long_hold_cycles, beat_count));
                clk_wait(long_hold_cycles);
                hold_input_stall = input_stall_longest;
                long_hold_active = 1'b0;
            end
            if (ready_mode == READY_RANDOM) begin
                if (run_left == 0) begin
                    level    = random_range(ready_state, 0, 99) < 60;
                    run_left = (random_range(ready_state, 0, 99) < 90) ? random_range(ready_state, 1, 6)
                                                                       : random_range(ready_state, 30, 400);
                end
                run_left--;
                m_axis_tready = level;
            end else begin
                m_axis_tready = (ready_mode == READY_HIGH);
            end
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    real         apb_aligned_at;
    int          apb_waits;
    int          apb_wait_allowance;
    logic [31:0] coef_index;

    task automatic pclk_step();
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_aligned_at = $realtime;
    endtask

    function automatic bit is_coef_data(input logic [11:0] address);
        return address[11:2] == ADDR_COEF_DATA[11:2];
    endfunction

    // APB requests are served by one process, so that the transfer code
    // exists once however many callers there are.
    bit          request_valid;
    bit          request_done;
    bit          request_write;
    logic [11:0] request_address;
    logic [31:0] request_wdata;
    int          request_outcome;
    logic [31:0] response_rdata;
    logic        response_error;

    function automatic string access_name(input bit write);
        string name;
        name = write ? "write" : "read";
        return name;
    endfunction

    function automatic void check_apb_response(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                               input int outcome, input logic [31:0] rdata, input logic error);
        int wait_limit;
        wait_limit = (is_coef_data(address) && outcome != REFUSE) ? COEF_WAIT_MAX : 0;
        wait_limit += apb_wait_allowance;
        if (apb_waits > wait_limit) begin
            fail($sformatf("APB %s of %03h took %0d wait states, at most %0d allowed",
                           access_name(write), address, apb_waits, wait_limit));
        end
        if (outcome == ACCEPT && error !== 1'b0) begin
            fail($sformatf("APB %s of %03h ended with apb_pslverr", access_name(write), address));
        end
        if (outcome == REFUSE && error !== 1'b1) begin
            fail($sformatf("APB %s of %03h was accepted, apb_pslverr expected", access_name(write), address));
        end
        if (error === 1'b1 && !write && rdata !== 32'h0) begin
            fail($sformatf("refused APB read of %03h returned %08h, not 0", address, rdata));
        end
        if (error !== 1'b1 && is_coef_data(address)) coef_index = (coef_index + 1) & 32'h3FF;
        if (error !== 1'b1 && address[11:2] == ADDR_COEF_INDEX[11:2] && write) coef_index = wdata & 32'h3FF;
    endfunction

    initial begin : apb_master
        request_valid = 1'b0;
        request_done  = 1'b0;
        forever begin
            wait (request_valid);
            request_valid = 1'b0;
            if ($realtime != apb_aligned_at) pclk_step();

            // Setup phase
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = request_write;
            apb_paddr   = request_address;
            apb_pwdata  = request_wdata;
            pclk_step();

            // Access phase until apb_pready
            apb_penable = 1'b1;
            apb_waits   = 0;
            @(pclk_sample);
            while (apb_pready !== 1'b1 && apb_waits <= COEF_WAIT_MAX + 16) begin
                apb_waits++;
                @(pclk_sample);
            end
            response_rdata = apb_prdata;
            response_error = apb_pslverr;
            pclk_step();
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;

            check_apb_response(request_write, request_address, request_wdata, request_outcome,
                               response_rdata, response_error);
            request_done = 1'b1;
        end
    end

    // One APB3 transfer from the next pclk cycle. outcome says whether
    // apb_pslverr must be low (ACCEPT), high at once (REFUSE) or either.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input int outcome, output logic [31:0] rdata, output logic error);
        request_write   = write;
        request_address = address;
        request_wdata   = wdata;
        request_outcome = outcome;
        request_done    = 1'b0;
        request_valid   = 1'b1;
        wait (request_done);
        rdata = response_rdata;
        error = response_error;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int outcome = ACCEPT);
        logic [31:0] rdata;
        logic        error;
        apb_transfer(1'b1, address, data, outcome, rdata, error);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int outcome = ACCEPT);
        logic error;
        apb_transfer(1'b0, address, 32'h0, outcome, data, error);
    endtask

    function automatic void check_register(input logic [11:0] address, input logic [31:0] data,
                                           input logic [31:0] expected, input logic [31:0] mask, input string what);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)%s%s",
                           address, data, expected, mask, what == "" ? "" : " ", what));
        end
    endfunction

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
        logic [31:0] data;
        reg_read(address, data);
        check_register(address, data, expected, mask, what);
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
    endtask

    // ========================================================================
    // Shadow and committed sets as the bench knows them
    // ========================================================================

    logic [31:0] shadow_enable;
    logic [31:0] shadow_edge [4];
    logic [7:0]  shadow_coef [COEF_COUNT];
    bit          shadow_coef_known;
    logic [7:0]  committed_coef [COEF_COUNT];
    int          last_load_writes;

    function automatic void registers_to_defaults();
        shadow_enable = 32'h0;
        for (int c = 0; c < 4; c++) shadow_edge[c] = EDGE_DEFAULT;
        shadow_coef_known = 1'b0;
        coef_index        = 32'h0;
    endfunction

    task automatic write_coefficient(input int index, input logic [7:0] value, input int outcome = ACCEPT);
        if (coef_index != index) reg_write(ADDR_COEF_INDEX, index);
        reg_write(ADDR_COEF_DATA, {24'h0, value}, outcome);
        if (outcome == ACCEPT) shadow_coef[index] = value;
    endtask

    // Writes a set of the current segment into the shadow. Only what differs
    // from the known shadow is written, so a later set relies on the copy
    // that followed the previous commit.
    task automatic load_set(input int set, input bit full = 1'b0);
        int written;
        written = 0;
        if (full) shadow_coef_known = 1'b0;
        if (!shadow_coef_known || shadow_enable != set_word(set, 0)) begin
            reg_write(ADDR_ENABLE, set_word(set, 0));
            shadow_enable = set_word(set, 0) & 32'hF;
        end
        for (int c = 0; c < 4; c++) begin
            if (!shadow_coef_known || shadow_edge[c] != set_word(set, 1 + c)) begin
                reg_write(ADDR_EDGE0 + 12'(4 * c), set_word(set, 1 + c));
                shadow_edge[c] = set_word(set, 1 + c) & 32'hFFFF;
            end
        end
        if (!shadow_coef_known) reg_write(ADDR_COEF_INDEX, 32'h0);
        for (int k = 0; k < COEF_COUNT; k++) begin
            if (!shadow_coef_known || shadow_coef[k] != cfg_mem[set * SET_LINES + 5 + k][7:0]) begin
                write_coefficient(k, cfg_mem[set * SET_LINES + 5 + k][7:0]);
                written++;
            end
        end
        shadow_coef_known = 1'b1;
        last_load_writes  = written;
        note($sformatf("set %0d of segment %0d loaded, %0d coefficients written", set, segment, written));
    endtask

    task automatic commit_set();
        reg_write(ADDR_CONTROL, 32'h1);
        committed_coef = shadow_coef;
    endtask

    task automatic wait_shadow_free(input real limit_us = 100.0);
        logic [31:0] status;
        real         start;
        start = $realtime;
        forever begin
            read_status(status);
            if (status[2:0] == 3'b000) break;
            if ($realtime - start > limit_us * 1000.0) begin
                fail($sformatf("STATUS still %08h after %0.0f us, the shadow set stays busy", status, limit_us));
                break;
            end
        end
    endtask

    task automatic clear_sticky();
        reg_write(ADDR_STATUS, STICKY_BITS);
    endtask

    task automatic read_back_shadow(input int first, input int count, input string what);
        logic [31:0] data;
        int          mismatches;
        mismatches = 0;
        reg_write(ADDR_COEF_INDEX, first);
        for (int k = 0; k < count; k++) begin
            int index;
            index = (first + k) % COEF_COUNT;
            reg_read(ADDR_COEF_DATA, data);
            if (data !== {24'h0, shadow_coef[index]}) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s: coefficient channel %0d bin %0d reads %08h, expected %02h",
                                   what, index / 256, index % 256, data, shadow_coef[index]));
                end
            end
        end
        if (mismatches > 4) fail($sformatf("%s: %0d coefficients differ in all", what, mismatches));
    endtask

    task automatic expect_registers_kept(input string what);
        reg_expect(ADDR_ENABLE, shadow_enable, 32'hFFFFFFFF, what);
        for (int c = 0; c < 4; c++) reg_expect(ADDR_EDGE0 + 12'(4 * c), shadow_edge[c], 32'hFFFFFFFF, what);
        reg_expect(ADDR_COEF_INDEX, coef_index, 32'hFFFFFFFF, what);
        reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFFFFFF, what);
    endtask

    task automatic expect_register_defaults(input string what);
        reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFFFFFF, what);
        reg_expect(ADDR_ENABLE, 32'h0, 32'hFFFFFFFF, what);
        for (int c = 0; c < 4; c++) reg_expect(ADDR_EDGE0 + 12'(4 * c), EDGE_DEFAULT, 32'hFFFFFFFF, what);
        reg_expect(ADDR_COEF_INDEX, 32'h0, 32'hFFFFFFFF, what);
        reg_expect(ADDR_STATUS, 32'h0, STICKY_BITS, what);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Both resets start released and are asserted after three pclk edges.
    // The synchronizers then leave their start values, so every flip-flop
    // behind them sees a reset edge in a two-state simulator. presetn is
    // released before rst_n.
    task automatic power_up(input bit hold_clk_side = 1'b0);
        repeat (3) pclk_step();
        rst_n   = 1'b0;
        presetn = 1'b0;

        // Flip-flops start random, so outputs are judged from the second edge of each clock
        clk_wait(2);
        repeat (2) pclk_step();
        checks_armed = 1'b1;
        repeat (6) pclk_step();
        presetn = 1'b1;
        registers_to_defaults();
        repeat (3) pclk_step();
        if (!hold_clk_side) begin
            clk_step();
            rst_n = 1'b1;
            wait_shadow_free();
        end
    endtask

    // Stops the segment in flight. Beats seen so far have been checked
    // against the start of its expected stream.
    function automatic void drop_segment();
        feed_abort    = 1'b1;
        s_axis_tvalid = 1'b0;
        out_compare   = 1'b0;
        note($sformatf("segment %0d cut by reset after %0d of %0d beats and %0d of %0d samples",
                       segment, beat_count, n_out, in_count, n_in));
    endfunction

    task automatic open_segment(input int s);
        read_segment(s);
        in_count    = 0;
        beat_count  = 0;
        feed_abort  = 1'b0;
        out_compare = 1'b1;
        for (int b = 0; b < MAX_BLOCKS; b++) begin
            last_input_cycle[b]  = -1;
            first_valid_cycle[b] = -1;
        end
    endtask

    function automatic real next_pclk_edge(input real t);
        real n;
        n = $ceil((t - pclk_phase_ns - PCLK_PERIOD_NS / 2.0) / PCLK_PERIOD_NS);
        return pclk_phase_ns + PCLK_PERIOD_NS / 2.0 + n * PCLK_PERIOD_NS;
    endfunction

    // ========================================================================
    // Stream procedures
    // ========================================================================

    // Waits until block b has passed its boundary: its first beat has
    // arrived, or about 2,000 cycles after the earlier beats when it has
    // no channel enabled.
    task automatic wait_block_started(input int b);
        longint start;
        start = clk_cycle;
        if (block_first_beat[b + 1] > block_first_beat[b]) begin
            while (beat_count <= block_first_beat[b]) begin
                clk_step();
                if (clk_cycle - start > 8 * BLOCK_CYCLES + 20000) begin
                    fail($sformatf("block %0d of segment %0d gives no output, %0d beats so far",
                                   b, segment, beat_count));
                    finish_run();
                end
            end
        end else begin
            while (beat_count < block_first_beat[b]) begin
                clk_step();
                if (clk_cycle - start > 8 * BLOCK_CYCLES + 20000) begin
                    fail($sformatf("block %0d of segment %0d: earlier beats missing, %0d so far",
                                   b, segment, beat_count));
                    finish_run();
                end
            end
            clk_wait(2000);
        end
    endtask

    // Switches to set at its first block: input is held after the last
    // sample of the block before, which must have started, then the set is
    // written and committed.
    task automatic switch_set(input int set);
        int block;
        block = int'(sched_mem[set]);
        feed_samples(128 * block - 1);
        wait_block_started(block - 1);
        wait_shadow_free();
        load_set(set);
        commit_set();
    endtask

    task automatic wait_all_beats();
        longint quiet_since;
        int     seen;
        quiet_since = clk_cycle;
        seen        = beat_count;
        while (beat_count < n_out) begin
            clk_step();
            if (beat_count != seen) begin
                seen        = beat_count;
                quiet_since = clk_cycle;
            end
            if (clk_cycle - quiet_since > 4 * BLOCK_CYCLES + 20000) begin
                fail($sformatf("segment %0d: %0d of %0d beats arrived, next missing is %s",
                               segment, beat_count, n_out, describe_beat(beat_count)));
                finish_run();
            end
        end
    endtask

    // No beat after the last, sticky flags as the model expects
    task automatic close_segment();
        logic [31:0] status;
        wait_all_beats();
        clk_wait(500);
        read_status(status);
        if (status[7:3] !== flags_mem[0][4:0]) begin
            fail($sformatf("segment %0d: STATUS[7:3] = %02h (FWD_SAT %0d, INV_SAT %04b), expected %02h",
                           segment, status[7:3], status[3], status[7:4], flags_mem[0][4:0]));
        end
        note($sformatf("segment %0d: %0d beats checked, STATUS %08h", segment, beat_count, status));
    endtask

    task automatic start_segment(input bit full_load = 1'b1);
        logic [31:0] status;
        clear_sticky();
        load_set(0, full_load);
        commit_set();
        read_status(status);
        if (!status[COMMIT_PENDING]) fail("COMMIT_PENDING is 0 after a commit with no block boundary yet");
    endtask

    task automatic run_segment(input bit full_load = 1'b1);
        start_segment(full_load);
        for (int set = 1; set < n_sets; set++) switch_set(set);
        feed_samples(n_in - 1);
        close_segment();
    endtask

    // ========================================================================
    // Figures
    // ========================================================================

    task automatic report_block_cycles();
        int     first;
        int     last;
        int     count;
        longint cycles;
        first = -1;
        last  = -1;
        for (int b = n_blocks / 3; b < n_blocks; b++) begin
            if (first_valid_cycle[b] >= 0) begin
                if (first < 0) first = b;
                last = b;
            end
        end
        if (first < 0 || last == first) begin
            fail("too few blocks with output to measure block_cycles");
            return;
        end
        count = last - first;
        $display("block output starts of blocks %0d to %0d span %0d cycles", first, last,
                 first_valid_cycle[last] - first_valid_cycle[first]);
        cycles = (first_valid_cycle[last] - first_valid_cycle[first] + count / 2) / count;
        $display("FIGURE block_cycles %0d", cycles);
        if (cycles > BLOCK_CYCLES) fail($sformatf("%0d cycles per block, more than %0d", cycles, BLOCK_CYCLES));
    endtask

    task automatic report_latency();
        longint worst;
        worst = -1;
        for (int b = 0; b < n_blocks; b++) begin
            if (block_enable[b][0] && first_valid_cycle[b] >= 0 && last_input_cycle[b] >= 0) begin
                $display("block %0d: last input at cycle %0d, first channel 0 tvalid at %0d, latency %0d",
                         b, last_input_cycle[b], first_valid_cycle[b], first_valid_cycle[b] - last_input_cycle[b]);
                if (first_valid_cycle[b] - last_input_cycle[b] > worst) begin
                    worst = first_valid_cycle[b] - last_input_cycle[b];
                end
            end
        end
        if (worst < 0) begin
            fail("no block with channel 0 output to measure latency_cycles");
            return;
        end
        $display("FIGURE latency_cycles %0d", worst);
        if (worst > LATENCY_CYCLES) fail($sformatf("latency of %0d cycles, more than %0d", worst, LATENCY_CYCLES));
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // ------------------------------------------------------------------------
    // One segment from power-up: workload, latency, stalls, overflow,
    // impulse
    // ------------------------------------------------------------------------

    task automatic test_stream();
        power_up();
        open_segment(0);
        run_segment();
    endtask

    task automatic test_stalls();
        long_hold_cycles = 6000;
        power_up();
        open_segment(0);
        long_hold_beat = block_first_beat[2] + 100;
        ready_mode     = READY_RANDOM;
        run_segment();
        if (!long_hold_done) begin
            fail("the long m_axis_tready hold did not happen");
        end else if (hold_input_stall < 500) begin
            fail($sformatf("input never backed up while m_axis_tready was held low (longest stall %0d cycles)",
                           hold_input_stall));
        end else begin
            note($sformatf("input backed up for %0d cycles during the output hold", hold_input_stall));
        end
    endtask

    // ------------------------------------------------------------------------
    // enable: channel 0 from block 3, then no channel with m_axis_tready low
    // ------------------------------------------------------------------------

    task automatic test_enable();
        int     first_block;
        int     idle_block;
        longint start;
        longint limit;

        ready_mode = READY_LOW;
        power_up();
        open_segment(0);
        first_block = int'(sched_mem[1]);
        idle_block  = int'(sched_mem[2]);
        start_segment();
        switch_set(1);

        // Channel 0 fills the output buffer with m_axis_tready low. The block
        // before idle_block gives no beat meanwhile, so its boundary is
        // awaited by time.
        feed_samples(128 * idle_block - 1);
        clk_wait(2000);
        wait_shadow_free();
        load_set(2);
        commit_set();

        // No channel from idle_block on, so no inverse stage waits for an
        // output area and the input must not back up
        start = clk_cycle;
        limit = longint'(n_blocks - idle_block + 2) * BLOCK_CYCLES;
        fork
            feed_samples(n_in - 1);
            begin
                while (in_count < n_in && clk_cycle - start < limit) clk_step();
                if (in_count < n_in) begin
                    fail($sformatf("input backed up with no channel enabled from block %0d on, %0d of %0d samples",
                                   idle_block, in_count, n_in));
                    feed_abort = 1'b1;
                end else begin
                    note($sformatf("blocks %0d to %0d passed in %0d cycles with m_axis_tready low",
                                   idle_block, n_blocks - 1, clk_cycle - start));
                end
            end
        join
        ready_mode = READY_HIGH;
        close_segment();

        if (first_valid_cycle[first_block] < 0 || first_valid_cycle[first_block] <= last_input_cycle[first_block]) begin
            fail($sformatf("channel 0 output of block %0d did not follow its last input sample", first_block));
        end
        for (int b = 0; b < first_block; b++) begin
            if (block_enable[b] != 4'b0) fail($sformatf("case gives block %0d enabled channels", b));
        end
    endtask

    // ------------------------------------------------------------------------
    // retune: sets A, B, C and E with the commit rules of the shadow set
    // ------------------------------------------------------------------------

    task automatic test_retune();
        logic [31:0] status;
        logic [31:0] index_before;
        int          block_b;
        int          block_c;
        real         commit_taken_at;
        real         copy_seen_at;
        real         copy_done_at;

        power_up();
        open_segment(0);
        block_b = int'(sched_mem[1]);
        block_c = int'(sched_mem[2]);
        clear_sticky();
        load_set(0, 1'b1);
        commit_set();

        // Set B, one coefficient of channel 2, written into the copied shadow
        feed_samples(128 * block_b - 1);
        wait_block_started(block_b - 1);
        wait_shadow_free();
        load_set(1);
        commit_set();

        // Shadow writes in the cycle after the commit request are refused
        index_before = coef_index;
        reg_write(ADDR_COEF_DATA, {24'h0, ~shadow_coef[coef_index]}, REFUSE);
        reg_expect(ADDR_COEF_INDEX, index_before, 32'hFFFFFFFF, "after a refused COEF_DATA write");
        reg_write(ADDR_EDGE0 + 12'h4, shadow_edge[1] ^ 32'h0000_0101, REFUSE);
        reg_write(ADDR_ENABLE, ~shadow_enable, REFUSE);
        reg_write(ADDR_CONTROL, 32'h1, REFUSE);
        reg_read(ADDR_COEF_DATA, status, REFUSE);
        reg_expect(ADDR_EDGE0 + 12'h4, shadow_edge[1], 32'hFFFFFFFF, "after a refused EDGE1 write");
        reg_expect(ADDR_ENABLE, shadow_enable, 32'hFFFFFFFF, "after a refused ENABLE write");

        // The commit stays pending until the boundary of block B
        feed_samples(128 * block_b + 126);
        clk_wait(300);
        read_status(status);
        if (!status[COMMIT_PENDING]) begin
            fail($sformatf("COMMIT_PENDING cleared before block %0d was complete (STATUS %08h)", block_b, status));
        end

        // Commit taken, then the copy, while the input runs on
        commit_taken_at = -1.0;
        copy_seen_at    = -1.0;
        copy_done_at    = -1.0;
        fork
            feed_samples(128 * block_c - 1);
            begin
                real start;
                start = $realtime;
                while (copy_done_at < 0.0 && $realtime - start < 200000.0) begin
                    read_status(status);
                    if (commit_taken_at < 0.0 && !status[COMMIT_PENDING]) commit_taken_at = $realtime;
                    if (status[COPY_PENDING]) copy_seen_at = $realtime;
                    if (commit_taken_at >= 0.0 && copy_seen_at >= 0.0 && !status[COPY_PENDING] && !status[COMMIT_PENDING]) begin
                        copy_done_at = $realtime;
                    end
                end
                if (commit_taken_at < 0.0) fail("COMMIT_PENDING never cleared after block B started");
                else if (copy_seen_at < 0.0) fail("COPY_PENDING never rose after the commit was taken");
                else if (copy_done_at < 0.0) fail("COPY_PENDING never cleared after the commit was taken");
                else begin
                    note($sformatf("commit taken, copy seen for %0.0f ns", copy_done_at - commit_taken_at));
                    if (copy_done_at - commit_taken_at > BLOCK_CYCLES * clk_period_ns + 8 * PCLK_PERIOD_NS) begin
                        fail($sformatf("copy took %0.0f ns, longer than one block period", copy_done_at - commit_taken_at));
                    end
                end

                // Set C enables and edges are written while blocks stream past
                reg_write(ADDR_ENABLE, set_word(2, 0));
                shadow_enable = set_word(2, 0) & 32'hF;
                for (int c = 0; c < 4; c++) begin
                    clk_wait(random_range(test_state, 0, 40));
                    reg_write(ADDR_EDGE0 + 12'(4 * c), set_word(2, 1 + c));
                    shadow_edge[c] = set_word(2, 1 + c) & 32'hFFFF;
                end
            end
        join

        // The refused write changed no coefficient
        read_back_shadow(int'(index_before), 1, "coefficient after a refused write");

        // Set C coefficients and commit at its block, then the later sets
        wait_block_started(block_c - 1);
        wait_shadow_free();
        load_set(2);
        commit_set();
        for (int set = 3; set < n_sets; set++) switch_set(set);
        feed_samples(n_in - 1);
        close_segment();
    endtask

    // ------------------------------------------------------------------------
    // reset_clk: rst_n alone in the middle of block 3 output
    // ------------------------------------------------------------------------

    task automatic test_reset_clk();
        logic [31:0] status;
        int          cut_beat;
        real         offset;
        real         release_at;
        bit          saw_reset;
        bit          saw_copy;
        logic [4:0]  flags_before;
        logic [4:0]  allowed;

        power_up();
        open_segment(0);
        clear_sticky();
        load_set(0, 1'b1);
        commit_set();
        allowed    = flags_mem[0][4:0];
        cut_beat   = block_first_beat[3] + random_range(test_state, 16, block_first_beat[4] - block_first_beat[3] - 16);
        offset     = 2.0 + real'(random_range(test_state, 0, 1000)) / 1000.0 * (clk_period_ns - 4.0);
        release_at = -1.0;
        saw_reset  = 1'b0;
        saw_copy   = 1'b0;

        fork
            feed_samples(n_in - 1);

            // rst_n alone, then segment 1 offered in the first cycle after it
            begin
                while (beat_count < cut_beat) clk_step();
                #(offset);
                rst_n      = 1'b0;
                release_at = $realtime + RST_N_CYCLES * clk_period_ns;
                drop_segment();
                note($sformatf("rst_n asserted for %0d cycles, %0.3f ns after a clk edge",
                               RST_N_CYCLES, offset + CLK_DRIVE_NS));
                #(RST_N_CYCLES * clk_period_ns);
                open_segment(1);
                rst_n = 1'b1;
                feed_samples(n_in - 1);
            end

            // STATUS during the reset, then an access in the first pclk cycle after it
            begin
                wait (rst_n === 1'b0);
                if (release_at - $realtime > 3.0 * PCLK_PERIOD_NS + 5.0) begin
                    read_status(status);
                    if (status[CLK_RESET]) saw_reset = 1'b1;
                end
                wait (rst_n === 1'b1);
                pclk_step();
                read_status(status);
                flags_before = status[7:3];
                if (status[CLK_RESET]) saw_reset = 1'b1;
                if (status[COPY_PENDING]) saw_copy = 1'b1;
                for (int poll = 0; poll < 500; poll++) begin
                    read_status(status);
                    if (status[CLK_RESET]) saw_reset = 1'b1;
                    if (status[COPY_PENDING]) saw_copy = 1'b1;
                    if (saw_copy && status[2:0] == 3'b000) break;
                end
                if (!saw_reset) fail("STATUS never showed CLK_RESET during rst_n");
                if (!saw_copy) fail("COPY_PENDING did not rise after rst_n");
                if (status[2:0] != 3'b000) fail($sformatf("STATUS still %08h after rst_n", status));
                if ((flags_before & ~allowed) != 5'b0) begin
                    fail($sformatf("segment 0 set sticky flags %02h, the whole segment sets only %02h",
                                   flags_before, allowed));
                end

                // Registers and the committed set survive rst_n
                expect_registers_kept("after rst_n");
                for (int k = 0; k < COEF_COUNT; k++) shadow_coef[k] = committed_coef[k];
                read_back_shadow(0, COEF_COUNT, "shadow after rst_n");
                clear_sticky();
            end
        join

        for (int line = 0; line < SET_LINES; line++) begin
            if (cfg_mem[line] != ((line == 0) ? shadow_enable : (line < 5) ? shadow_edge[line - 1]
                                                                           : {24'h0, committed_coef[line - 5]})) begin
                fail($sformatf("segment 1 set 0 line %0d differs from the set kept over rst_n", line));
                break;
            end
        end
        close_segment();
    endtask

    // ------------------------------------------------------------------------
    // reset_apb: presetn alone while block 2 streams out
    // ------------------------------------------------------------------------

    task automatic test_reset_apb();
        logic [31:0] status;
        int          block_default;
        int          block_again;

        power_up();
        open_segment(0);
        block_default = int'(sched_mem[1]);
        block_again   = int'(sched_mem[2]);
        if (set_word(1, 0) != 32'h0 || set_word(1, 1) != EDGE_DEFAULT) begin
            fail("set 1 of the case is not the reset default");
        end
        clear_sticky();
        load_set(0, 1'b1);
        commit_set();
        feed_samples(128 * block_default - 1);
        wait_block_started(block_default - 1);

        fork
            feed_samples(128 * block_default + 126);
            begin
                // presetn alone for its minimum length; a write meanwhile is ignored
                if ($realtime != apb_aligned_at) pclk_step();
                presetn = 1'b0;
                apb_psel    = 1'b1;
                apb_pwrite  = 1'b1;
                apb_paddr   = ADDR_ENABLE;
                apb_pwdata  = 32'hF;
                pclk_step();
                apb_penable = 1'b1;
                pclk_step();
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite  = 1'b0;
                repeat (PRESETN_CYCLES - 2) pclk_step();
                presetn = 1'b1;
                registers_to_defaults();
                note($sformatf("presetn asserted for %0d pclk cycles at beat %0d", PRESETN_CYCLES, beat_count));

                // First access once the pclk side has left reset
                repeat (3) pclk_step();
                read_status(status);
                if (!status[COMMIT_PENDING]) fail($sformatf("COMMIT_PENDING is 0 after presetn (STATUS %08h)", status));
                if (status[7:3] != 5'b0) fail($sformatf("sticky flags %02h after presetn", status[7:3]));
                expect_register_defaults("after presetn");
            end
        join

        // Defaults pending until block boundary, stream running meanwhile
        clk_wait(300);
        read_status(status);
        if (!status[COMMIT_PENDING]) begin
            fail($sformatf("COMMIT_PENDING cleared before block %0d was complete (STATUS %08h)", block_default, status));
        end
        reg_write(ADDR_ENABLE, 32'h1, REFUSE);
        reg_expect(ADDR_ENABLE, 32'h0, 32'hFFFFFFFF, "after a refused write");

        // Defaults taken at their block, then set A reloaded at its block
        feed_samples(128 * block_again - 1);
        wait_block_started(block_again - 1);
        wait_shadow_free();
        load_set(2, 1'b1);
        commit_set();
        feed_samples(n_in - 1);
        close_segment();
    endtask

    // ------------------------------------------------------------------------
    // reset_both: both resets together from a random point in block 2
    // ------------------------------------------------------------------------

    task automatic test_reset_both();
        logic [31:0] status;
        int          cut_beat;
        real         assert_at;
        real         phase;

        power_up();
        open_segment(0);
        clear_sticky();
        load_set(0, 1'b1);
        commit_set();
        cut_beat = block_first_beat[2] + random_range(test_state, 0, block_first_beat[3] - block_first_beat[2] - 1);

        fork
            feed_samples(n_in - 1);
            begin
                while (beat_count < cut_beat) clk_step();

                // Keep both edges of presetn away from pclk edges
                do begin
                    assert_at = $realtime + 1.0 + real'(random_range(test_state, 0, 1000)) / 1000.0 * (clk_period_ns - 3.0);
                    phase     = next_pclk_edge(assert_at) - assert_at;
                end while (phase < 1.5 || phase > PCLK_PERIOD_NS - 3.0);
                #(assert_at - $realtime);
                rst_n   = 1'b0;
                presetn = 1'b0;
                drop_segment();
                note($sformatf("rst_n and presetn asserted together at beat %0d", beat_count));
                if (RST_N_CYCLES * clk_period_ns < PRESETN_CYCLES * PCLK_PERIOD_NS) begin
                    #(RST_N_CYCLES * clk_period_ns);
                    rst_n = 1'b1;
                    #(PRESETN_CYCLES * PCLK_PERIOD_NS - RST_N_CYCLES * clk_period_ns);
                    presetn = 1'b1;
                end else begin
                    #(PRESETN_CYCLES * PCLK_PERIOD_NS);
                    presetn = 1'b1;
                    #(RST_N_CYCLES * clk_period_ns - PRESETN_CYCLES * PCLK_PERIOD_NS);
                    rst_n = 1'b1;
                end
                registers_to_defaults();
            end
        join

        // First access once the pclk side has left reset
        @(posedge pclk);
        repeat (2) pclk_step();
        read_status(status);
        if (status[7:3] != 5'b0) fail($sformatf("sticky flags %02h after both resets", status[7:3]));
        expect_register_defaults("after both resets");
        wait_shadow_free();

        open_segment(1);
        run_segment();
    endtask

    // ------------------------------------------------------------------------
    // Tests at the end of a run: +also=reset_presetn_last, reset_apb_access
    // ------------------------------------------------------------------------

    // Each starts from its own resets, after the stream state of the run's
    // earlier tests is cleared
    task automatic clear_streams();
        feed_abort     = 1'b1;
        s_axis_tvalid  = 1'b0;
        clk_wait(2);
        feed_abort     = 1'b0;
        feed_mode      = FEED_FULL;
        ready_mode     = READY_HIGH;
        out_compare    = 1'b0;
        out_count_only = 1'b0;
        long_hold_beat = MAX_BEATS;
        long_hold_done = 1'b0;
        in_count       = 0;
        beat_count     = 0;
    endtask

    task automatic run_also_test();
        if (also_test == "") return;
        note($sformatf("test %s", also_test));
        clear_streams();
        case (also_test)
            "reset_presetn_last": test_reset_presetn_last();
            "reset_apb_access":   test_reset_apb_access();
            default:              fail($sformatf("unknown test %s given with +also", also_test));
        endcase
    endtask

    // ------------------------------------------------------------------------
    // reset_presetn_last: both resets, rst_n released first with one block
    // offered, presetn released 400 to 1,400 clk cycles later
    // ------------------------------------------------------------------------

    // Longest time from the release of presetn to a STATUS read that shows
    // the shadow set free, with no input after the block. The pclk side
    // leaves reset within three pclk cycles and raises the commit request in
    // the next. The request crosses into clk in up to three cycles and is
    // taken in one more, then the copy moves 256 words through a read
    // pipeline of a few cycles. Each clk-side level reaches STATUS up to
    // three pclk cycles later, and the next poll reads it within two.
    localparam int STATUS_LAG_CYCLES = 3;
    localparam int FREE_PCLK_CYCLES  = 3 + 1 + STATUS_LAG_CYCLES + 2;
    localparam int FREE_CLK_CYCLES   = 3 + 1 + 256 + 8;

    task automatic test_reset_presetn_last();
        logic [31:0] status;
        int          release_cycles;
        real         release_at;
        real         edge_gap;
        real         released_at;
        real         free_limit_ns;
        real         sampled_at;
        real         free_at;
        real         first_transfer_at;
        int          early_transfers;
        bit          lag_failed;
        bit          stream_watch;
        longint      start;

        // One block of a ramp. The defaults enable no channel, so no beat is due.
        for (int t = 0; t < 128; t++) in_mem[t] = {16'(t), 16'(255 - t)};
        first_transfer_at = -1.0;
        early_transfers   = 0;
        lag_failed        = 1'b0;
        stream_watch      = 1'b1;

        // Both resets together, as at power-up, then rst_n alone released
        repeat (3) pclk_step();
        rst_n   = 1'b0;
        presetn = 1'b0;
        clk_wait(2);
        repeat (2) pclk_step();
        checks_armed = 1'b1;
        repeat (PRESETN_CYCLES) pclk_step();
        registers_to_defaults();
        clk_step();
        rst_n = 1'b1;
        release_cycles = random_range(test_state, 400, 1400);
        note($sformatf("rst_n released with presetn held, presetn follows %0d clk cycles later", release_cycles));

        fork
            // The block is offered from the first clk cycle after rst_n
            feed_samples(127);

            // Every stream transfer, against the state of presetn
            while (stream_watch) begin
                @(clk_sample);
                if (s_axis_tvalid && s_axis_tready === 1'b1) begin
                    if (first_transfer_at < 0.0) first_transfer_at = $realtime;
                    if (presetn !== 1'b1) early_transfers++;
                end
            end

            begin
                // presetn released at a point of the clk cycle set by the seed, away from pclk edges
                clk_wait(release_cycles);
                do begin
                    release_at = $realtime + real'(random_range(test_state, 0, 1000)) / 1000.0 * clk_period_ns;
                    edge_gap   = next_pclk_edge(release_at) - release_at;
                end while (edge_gap < 0.1 || edge_gap > PCLK_PERIOD_NS - 0.1);
                #(release_at - $realtime);
                presetn     = 1'b1;
                released_at = $realtime;
                note($sformatf("presetn released, %0d stream transfers so far", in_count));

                // The clk side leaves reset only at the take of a set from pclk
                if (early_transfers > 0) begin
                    fail($sformatf("%0d stream transfers were accepted while presetn was asserted, the first at %0.3f ns",
                                   early_transfers, first_transfer_at));
                end

                // STATUS polled from the first cycle after the pclk side has left reset
                @(posedge pclk);
                repeat (2) pclk_step();
                free_limit_ns = FREE_PCLK_CYCLES * PCLK_PERIOD_NS + FREE_CLK_CYCLES * clk_period_ns;
                free_at       = -1.0;
                sampled_at    = $realtime - PCLK_DRIVE_NS + PCLK_PERIOD_NS;
                while (free_at < 0.0 && sampled_at - released_at <= free_limit_ns) begin
                    read_status(status);
                    if (status[CLK_RESET] && first_transfer_at >= 0.0 && !lag_failed
                        && first_transfer_at < sampled_at - STATUS_LAG_CYCLES * PCLK_PERIOD_NS) begin
                        lag_failed = 1'b1;
                        fail($sformatf("stream transfer at %0.3f ns, but STATUS %08h sampled at %0.3f ns still reports CLK_RESET",
                                       first_transfer_at, status, sampled_at));
                    end
                    if (status[2:0] == 3'b000) free_at = sampled_at;
                    sampled_at = $realtime - PCLK_DRIVE_NS + PCLK_PERIOD_NS;
                end
                if (free_at < 0.0) begin
                    fail($sformatf("STATUS still %08h %0.0f ns after presetn release with no further input, limit %0.0f ns",
                                   status, $realtime - released_at, free_limit_ns));
                end else begin
                    note($sformatf("STATUS shows the shadow set free %0.0f ns after presetn release (limit %0.0f ns)",
                                   free_at - released_at, free_limit_ns));
                end

                // The block held off is taken once the clk side is ready
                start = clk_cycle;
                while (in_count < 128 && clk_cycle - start < 2 * BLOCK_CYCLES) clk_step();
                if (in_count < 128) begin
                    fail($sformatf("only %0d of the 128 offered samples were accepted after presetn release", in_count));
                    feed_abort = 1'b1;
                end else if (first_transfer_at >= released_at) begin
                    note($sformatf("first stream transfer %0.0f ns after presetn release", first_transfer_at - released_at));
                end

                // It runs with every channel disabled, then the shadow set takes writes
                clk_wait(2 * BLOCK_CYCLES);
                read_status(status);
                if (status[2:0] != 3'b000) fail($sformatf("STATUS %08h after the block, the shadow set is busy", status));
                expect_register_defaults("after presetn released last");
                reg_write(ADDR_EDGE0, 32'h0000_2010);
                reg_expect(ADDR_EDGE0, 32'h0000_2010, 32'hFFFFFFFF, "after presetn released last");
                reg_write(ADDR_ENABLE, 32'h0000_0003);
                reg_expect(ADDR_ENABLE, 32'h0000_0003, 32'hFFFFFFFF, "after presetn released last");
                stream_watch = 1'b0;
            end
        join
    endtask

    // ------------------------------------------------------------------------
    // reset_apb_access: APB accesses while presetn is asserted and one set up
    // in the first pclk cycle after its release
    // ------------------------------------------------------------------------

    localparam logic [31:0] INDEX_PROBE         = 32'h0000_0155;
    localparam int          PRESETN_SYNC_CYCLES = 3;
    localparam int          ACCESS_TRIALS       = 4;

    task automatic presetn_access_trial(input int trial, input bit first_write);
        logic [31:0] mark;
        logic [31:0] data;
        logic [31:0] expected;
        logic        error;
        real         release_at;
        real         edge_gap;
        real         first_edge;
        string       access;
        string       outcome;

        // A value that presetn must clear
        mark = 32'h2A0 + 32'(trial);
        reg_write(ADDR_COEF_INDEX, mark);
        reg_expect(ADDR_COEF_INDEX, mark, 32'hFFFFFFFF, "before presetn");

        // presetn over a write and a read, neither of which may end with OKAY
        presetn = 1'b0;
        registers_to_defaults();
        apb_transfer(1'b1, ADDR_COEF_INDEX, INDEX_PROBE, EITHER, data, error);
        if (error !== 1'b1) fail($sformatf("trial %0d: write of COEF_INDEX while presetn is asserted ended with OKAY", trial));
        apb_transfer(1'b0, ADDR_STATUS, 32'h0, EITHER, data, error);
        if (error !== 1'b1) begin
            fail($sformatf("trial %0d: read of STATUS while presetn is asserted ended with OKAY, returning %08h", trial, data));
        end

        // Released at a point of the pclk cycle set by the seed, away from its edges
        do begin
            release_at = $realtime + 0.1 + real'(random_range(test_state, 0, 1000)) / 1000.0 * (PCLK_PERIOD_NS - 0.2);
            edge_gap   = next_pclk_edge(release_at) - release_at;
        end while (edge_gap < 0.1 || edge_gap > PCLK_PERIOD_NS - 0.1);
        #(release_at - $realtime);
        presetn = 1'b1;

        // Set up in the cycle after the first rising pclk edge that follows.
        // Wait states up to the synchronizer depth are allowed, for an access
        // held until the pclk side has left reset and then carried out.
        pclk_step();
        first_edge         = $realtime - PCLK_DRIVE_NS;
        apb_wait_allowance = PRESETN_SYNC_CYCLES;
        if (first_write) begin
            apb_transfer(1'b1, ADDR_COEF_INDEX, INDEX_PROBE, EITHER, data, error);
        end else begin
            apb_transfer(1'b0, ADDR_STATUS, 32'h0, EITHER, data, error);
        end
        apb_wait_allowance = 0;
        access  = first_write ? "COEF_INDEX write" : "STATUS read";
        outcome = (error === 1'b1) ? "apb_pslverr" : "OKAY";
        note($sformatf("trial %0d: presetn released %0.3f ns before a rising pclk edge, %s in the next cycle ends with %s after %0d wait states",
                       trial, edge_gap, access, outcome, apb_waits));
        if (!first_write && error === 1'b0 && data !== 32'h0000_0001) begin
            fail($sformatf("trial %0d: STATUS read set up in the first pclk cycle after presetn release ended with OKAY and returned %08h, expected 00000001",
                           trial, data));
        end

        // Read back from the fourth pclk cycle after the release
        while ($realtime < first_edge + 3 * PCLK_PERIOD_NS) pclk_step();
        expected = (first_write && error === 1'b0) ? INDEX_PROBE : 32'h0;
        reg_read(ADDR_COEF_INDEX, data);
        if (data !== expected) begin
            fail($sformatf("trial %0d: COEF_INDEX reads %08h from the fourth pclk cycle after presetn release, expected %08h after a %s that ended with %s",
                           trial, data, expected, access, outcome));
        end
        reg_expect(ADDR_STATUS, 32'h0000_0001, 32'hFFFFFFFF, "after presetn alone with no block");
    endtask

    task automatic test_reset_apb_access();
        power_up();
        for (int trial = 0; trial < ACCESS_TRIALS; trial++) presetn_access_trial(trial, trial % 2 == 0);

        // The register side takes writes again
        reg_write(ADDR_COEF_INDEX, INDEX_PROBE);
        reg_expect(ADDR_COEF_INDEX, INDEX_PROBE, 32'hFFFFFFFF, "after the presetn trials");
    endtask

    // ------------------------------------------------------------------------
    // coef_reset: rst_n in each cycle of a coefficient write and in the copy
    // ------------------------------------------------------------------------

    // rst_n for its minimum length, asserted offset_ns after the given
    // number of clk rising edges from now.
    task automatic pulse_rst_n(input int edges, input real offset_ns);
        repeat (edges) @(posedge clk);
        #(offset_ns);
        rst_n = 1'b0;
        #(RST_N_CYCLES * clk_period_ns);
        rst_n = 1'b1;
    endtask

    task automatic measure_coef_write(output int cycles);
        longint start;
        reg_write(ADDR_COEF_INDEX, 32'h0);
        start = clk_cycle;
        reg_write(ADDR_COEF_DATA, {24'h0, shadow_coef[0]});
        cycles = int'(clk_cycle - start);
    endtask

    logic last_trial_error;

    task automatic coef_write_trial(input int trial, input int index, input int delay_cycles);
        logic [7:0]  old_value;
        logic [7:0]  new_value;
        logic [31:0] data;
        logic [31:0] rdata;
        logic        error;
        int          neighbour;

        old_value = committed_coef[index];
        new_value = old_value ^ 8'h5A;
        if (coef_index != index) reg_write(ADDR_COEF_INDEX, index);
        pclk_step();
        fork
            apb_transfer(1'b1, ADDR_COEF_DATA, {24'h0, new_value}, EITHER, rdata, error);
            pulse_rst_n(delay_cycles + 1, 2.37);
        join
        wait_shadow_free();

        // The write landed whole or not at all, and nowhere else
        reg_write(ADDR_COEF_INDEX, index);
        reg_read(ADDR_COEF_DATA, data);
        if (data !== {24'h0, old_value} && data !== {24'h0, new_value}) begin
            fail($sformatf("trial %0d: rst_n %0d cycles into a write of %02h over %02h left channel %0d bin %0d at %08h",
                           trial, delay_cycles, new_value, old_value, index / 256, index % 256, data));
        end
        shadow_coef[index] = data[7:0];
        for (int lane = 1; lane < 4; lane++) begin
            neighbour = (index & ~32'hFF) | ((index + 64 * lane) & 32'hFF);
            reg_write(ADDR_COEF_INDEX, neighbour);
            reg_read(ADDR_COEF_DATA, data);
            if (data !== {24'h0, shadow_coef[neighbour]}) begin
                fail($sformatf("trial %0d: rst_n %0d cycles into a write of channel %0d bin %0d changed bin %0d to %08h",
                               trial, delay_cycles, index / 256, index % 256, neighbour % 256, data));
            end
        end
        for (int step = -1; step <= 1; step += 2) begin
            neighbour = (index + step) & 32'h3FF;
            reg_write(ADDR_COEF_INDEX, neighbour);
            reg_read(ADDR_COEF_DATA, data);
            if (data !== {24'h0, shadow_coef[neighbour]}) begin
                fail($sformatf("trial %0d: rst_n %0d cycles into a write of channel %0d bin %0d changed index %0d to %08h",
                               trial, delay_cycles, index / 256, index % 256, neighbour, data));
            end
        end
        if (trial == 0 || error !== last_trial_error) begin
            note($sformatf("trial %0d: rst_n %0d cycles into the write, pslverr %0b, %0d wait states, reads %02h (old %02h)",
                           trial, delay_cycles, error, apb_waits, shadow_coef[index], old_value));
        end
        last_trial_error = error;
    endtask

    task automatic test_coef_reset();
        int          write_cycles;
        int          index;
        int          copy_delay;

        power_up();
        open_segment(0);
        run_segment();

        // rst_n in each cycle of a coefficient write, one write per trial
        measure_coef_write(write_cycles);
        note($sformatf("an undisturbed COEF_DATA write spans %0d clk cycles", write_cycles));
        for (int trial = 0; trial <= write_cycles + 2; trial++) begin
            index = random_range(test_state, 0, COEF_COUNT - 1);
            coef_write_trial(trial, index, trial);
        end
        read_back_shadow(0, COEF_COUNT, "shadow after the write trials");

        // rst_n takes a pending commit, and again in the copy that follows
        commit_set();
        for (int trial = 0; trial < 3; trial++) begin
            copy_delay = (trial == 0) ? 0 : random_range(test_state, 4, 200);
            pulse_rst_n(copy_delay + 1, 2.41);
            clk_step();
            note($sformatf("rst_n asserted %0d cycles after the previous release", copy_delay));
        end
        wait_shadow_free();
        for (int k = 0; k < COEF_COUNT; k++) shadow_coef[k] = committed_coef[k];
        read_back_shadow(0, COEF_COUNT, "shadow after rst_n during the copy");

        // Segment 1 started at the last release, on the set kept over it
        open_segment(1);
        clear_sticky();
        load_set(0);
        if (last_load_writes != 0) fail("segment 1 set 0 differs from the set of segment 0");
        for (int set = 1; set < n_sets; set++) switch_set(set);
        feed_samples(n_in - 1);
        close_segment();
    endtask

    // ------------------------------------------------------------------------
    // registers: reset values, access rules, W1C and refusals
    // ------------------------------------------------------------------------

    // Own stimulus for the sticky flags. A pulse train of period 4 gives
    // 8,192 in bins 0, 64, 128 and 192 and nothing elsewhere. At gain 160
    // each of them becomes 10,240, so lane 0 of the first inverse stage
    // saturates only when all four bins pass the channel's edge bins.
    localparam logic [31:0] TRAIN_GAIN = 32'd160;

    task automatic expect_sticky(input logic [4:0] expected, input string what);
        logic [31:0] status;
        read_status(status);
        if (status[7:3] !== expected) begin
            fail($sformatf("STATUS[7:3] = %02h %s, expected %02h", status[7:3], what, expected));
        end
    endtask

    task automatic wait_beats(input int count);
        longint start;
        start = clk_cycle;
        while (beat_count < count && clk_cycle - start < 4 * BLOCK_CYCLES + 20000) clk_step();
        if (beat_count != count) fail($sformatf("%0d beats of the own stimulus arrived, %0d expected", beat_count, count));
    endtask

    task automatic write_edges(input logic [15:0] edge0, input logic [15:0] edge1,
                               input logic [15:0] edge2, input logic [15:0] edge3);
        logic [15:0] edges [4];
        edges = '{edge0, edge1, edge2, edge3};
        for (int c = 0; c < 4; c++) begin
            reg_write(ADDR_EDGE0 + 12'(4 * c), {16'h0, edges[c]});
            shadow_edge[c] = {16'h0, edges[c]};
        end
    endtask

    task automatic set_enable(input logic [3:0] enable);
        reg_write(ADDR_ENABLE, {28'h0, enable});
        shadow_enable = {28'h0, enable};
    endtask

    task automatic exercise_sticky_flags();
        localparam logic [15:0] SIGNED_MAX = 16'sd32767;
        localparam logic [15:0] SIGNED_MIN = -16'sd32767;

        // Pulse train up to sample 383, then the corner input in block 4
        for (int t = 0; t < 640; t++) in_mem[t] = (t < 384 && t % 4 == 0) ? {16'h0, SIGNED_MAX} : 32'h0;
        in_mem[416]    = {SIGNED_MAX, SIGNED_MAX};
        in_mem[480]    = {SIGNED_MAX, SIGNED_MIN};
        in_mem[544]    = {SIGNED_MIN, SIGNED_MIN};
        in_mem[608]    = {SIGNED_MIN, SIGNED_MAX};
        in_count       = 0;
        beat_count     = 0;
        out_count_only = 1'b1;

        // Block 0 with no channel
        set_enable(4'b0000);
        commit_set();
        feed_samples(127);
        clk_wait(2000);
        wait_shadow_free();

        // Block 1: all four bins pass in channels 0 and 2 only
        for (int c = 0; c < 4; c++) begin
            for (int lane = 0; lane < 4; lane++) write_coefficient(256 * c + 64 * lane, TRAIN_GAIN[7:0]);
        end
        set_enable(4'b1111);
        write_edges(16'hFF00, 16'hFF04, 16'hC0C8, 16'hFF04);
        commit_set();
        feed_samples(255);
        wait_beats(512);
        wait_shadow_free();
        expect_sticky(5'b01010, "after block 1");
        reg_write(ADDR_STATUS, 32'h0);
        expect_sticky(5'b01010, "after writing zeros");
        reg_write(ADDR_STATUS, 32'h10);
        expect_sticky(5'b01000, "after clearing INV_SAT[0]");
        reg_write(ADDR_STATUS, 32'h40);
        expect_sticky(5'b00000, "after clearing INV_SAT[2]");

        // Block 2: all four bins pass in channels 1 and 3 only
        write_edges(16'hFF04, 16'hFF00, 16'hBF00, 16'hFF00);
        commit_set();
        feed_samples(383);
        wait_beats(1024);
        wait_shadow_free();
        expect_sticky(5'b10100, "after block 2");
        reg_write(ADDR_STATUS, 32'h20);
        expect_sticky(5'b10000, "after clearing INV_SAT[1]");
        reg_write(ADDR_STATUS, 32'h80);
        expect_sticky(5'b00000, "after clearing INV_SAT[3]");

        // Blocks 3 and 4 with no channel, the corner input saturates forward
        set_enable(4'b0000);
        commit_set();
        feed_samples(639);
        clk_wait(3000);
        wait_shadow_free();
        expect_sticky(5'b00001, "after the corner input");
        reg_write(ADDR_STATUS, 32'hF0);
        expect_sticky(5'b00001, "after clearing INV_SAT");
        reg_write(ADDR_STATUS, 32'h08);
        expect_sticky(5'b00000, "after clearing FWD_SAT");
        if (beat_count != 1024) fail($sformatf("%0d beats for the own stimulus, 1024 expected", beat_count));
        out_count_only = 1'b0;
    endtask

    task automatic test_registers();
        logic [31:0] status;
        logic [31:0] data;
        logic        error;
        bit          seen;
        logic [11:0] unmapped [10] = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040,
                                       12'h108, 12'h208, 12'h408, 12'h808, 12'hFFC};

        // Reset values with the clk side still held in reset
        power_up(1'b1);
        open_segment(0);
        read_status(status);
        if (status[2:0] != 3'b101) begin
            fail($sformatf("STATUS %08h after presetn with rst_n held, COMMIT_PENDING and CLK_RESET expected", status));
        end
        expect_register_defaults("at reset");
        reg_read(ADDR_COEF_DATA, data, REFUSE);
        reg_write(ADDR_COEF_DATA, 32'h12, REFUSE);
        reg_write(ADDR_ENABLE, 32'h1, REFUSE);
        reg_write(ADDR_CONTROL, 32'h1, REFUSE);
        reg_expect(ADDR_COEF_INDEX, 32'h0, 32'hFFFFFFFF, "after refused COEF_DATA accesses");

        // Release the clk side: defaults taken at once, then the copy
        clk_step();
        rst_n = 1'b1;
        seen = 1'b0;
        for (int poll = 0; poll < 400; poll++) begin
            read_status(status);
            if (status[COPY_PENDING]) seen = 1'b1;
            if (seen && status[2:0] == 3'b000) break;
        end
        if (!seen) fail("COPY_PENDING did not rise after the clk side left reset");
        if (status[2:0] != 3'b000) fail($sformatf("STATUS still %08h after the clk side left reset", status));

        // Read and write, unused bits
        reg_write(ADDR_ENABLE, 32'hFFFF_FFFF);
        reg_expect(ADDR_ENABLE, 32'h0000_000F);
        reg_write(ADDR_ENABLE, 32'hA5A5_A5A5);
        reg_expect(ADDR_ENABLE, 32'h0000_0005);
        for (int c = 0; c < 4; c++) begin
            reg_write(ADDR_EDGE0 + 12'(4 * c), 32'hFFFF_FFFF);
            reg_expect(ADDR_EDGE0 + 12'(4 * c), 32'h0000_FFFF);
            reg_write(ADDR_EDGE0 + 12'(4 * c), 32'h5A5A_0000 | (32'h11 * (c + 1)) << 8 | (32'h22 * c));
        end
        for (int c = 0; c < 4; c++) begin
            reg_expect(ADDR_EDGE0 + 12'(4 * c), ((32'h11 * (c + 1)) << 8 | (32'h22 * c)) & 32'hFFFF);
        end
        reg_write(ADDR_COEF_INDEX, 32'hFFFF_FFFF);
        reg_expect(ADDR_COEF_INDEX, 32'h0000_03FF);
        reg_write(ADDR_COEF_INDEX, 32'h0000_0155);
        reg_expect(ADDR_COEF_INDEX, 32'h0000_0155);
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
        reg_expect(ADDR_CONTROL, 32'h0);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after a CONTROL write without COMMIT");
        reg_write(ADDR_STATUS, 32'hFFFF_FF07);
        reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after writing ones to STATUS");

        // apb_paddr[1:0] is ignored
        reg_write(ADDR_ENABLE | 12'h3, 32'h9);
        reg_expect(ADDR_ENABLE | 12'h2, 32'h9);
        reg_write(ADDR_ENABLE, 32'h0);

        // Unmapped addresses
        for (int k = 0; k < 10; k++) begin
            reg_read(unmapped[k], data, REFUSE);
            reg_write(unmapped[k], 32'hFFFF_FFFF, REFUSE);
        end
        reg_expect(ADDR_ENABLE, 32'h0, 32'hFFFFFFFF, "after writes to unmapped addresses");
        reg_expect(ADDR_COEF_INDEX, 32'h155, 32'hFFFFFFFF, "after writes to unmapped addresses");
        for (int c = 0; c < 4; c++) begin
            reg_expect(ADDR_EDGE0 + 12'(4 * c), ((32'h11 * (c + 1)) << 8 | (32'h22 * c)) & 32'hFFFF, 32'hFFFFFFFF,
                       "after writes to unmapped addresses");
        end

        // Set A, read back through the auto-increment
        load_set(0, 1'b1);
        reg_expect(ADDR_COEF_INDEX, 32'h0, 32'hFFFFFFFF, "after 1,024 COEF_DATA writes");
        read_back_shadow(0, COEF_COUNT, "set A read back");
        reg_expect(ADDR_COEF_INDEX, 32'h0, 32'hFFFFFFFF, "after 1,024 COEF_DATA reads");

        // Index steps from one channel to the next and wraps
        for (int c = 0; c < 4; c++) begin
            reg_write(ADDR_COEF_INDEX, 256 * c + 255);
            reg_read(ADDR_COEF_DATA, data);
            if (data !== {24'h0, shadow_coef[256 * c + 255]}) fail($sformatf("channel %0d bin 255 reads %08h", c, data));
            reg_expect(ADDR_COEF_INDEX, (256 * c + 256) & 32'h3FF, 32'hFFFFFFFF, "after reading bin 255");
        end
        write_coefficient(COEF_COUNT - 1, shadow_coef[COEF_COUNT - 1]);
        reg_expect(ADDR_COEF_INDEX, 32'h0, 32'hFFFFFFFF, "after writing channel 3 bin 255");
        write_coefficient(255, shadow_coef[255] ^ 8'h81);
        reg_expect(ADDR_COEF_INDEX, 32'h100, 32'hFFFFFFFF, "after writing channel 0 bin 255");
        write_coefficient(255, cfg_mem[5 + 255][7:0]);

        // Everything but STATUS and COEF_INDEX is refused while a commit is pending
        commit_set();
        clk_wait(100);
        read_status(status);
        if (status[2:0] != 3'b001) fail($sformatf("STATUS %08h with a commit pending and no block", status));
        reg_write(ADDR_COEF_INDEX, 32'h42);
        reg_expect(ADDR_COEF_INDEX, 32'h42);
        reg_write(ADDR_CONTROL, 32'h1, REFUSE);
        reg_write(ADDR_ENABLE, 32'h0, REFUSE);
        for (int c = 0; c < 4; c++) reg_write(ADDR_EDGE0 + 12'(4 * c), 32'h0, REFUSE);
        reg_write(ADDR_COEF_DATA, 32'h0, REFUSE);
        reg_read(ADDR_COEF_DATA, data, REFUSE);
        reg_expect(ADDR_COEF_INDEX, 32'h42, 32'hFFFFFFFF, "after refused COEF_DATA accesses");
        expect_registers_kept("after refused writes");
        reg_expect(ADDR_STATUS, 32'h1, 32'h7, "with the commit still pending");

        // rst_n alone: accesses that need the clk side end with pslverr
        clk_step();
        rst_n = 1'b0;
        seen = 1'b0;
        for (int poll = 0; poll < 20 && !seen; poll++) begin
            read_status(status);
            seen = status[CLK_RESET];
        end
        if (!seen) fail("STATUS never showed CLK_RESET with rst_n asserted");
        reg_read(ADDR_COEF_DATA, data, REFUSE);
        reg_write(ADDR_COEF_DATA, 32'h0, REFUSE);
        reg_expect(ADDR_COEF_INDEX, 32'h42, 32'hFFFFFFFF, "after COEF_DATA accesses during rst_n");
        clk_step();
        rst_n = 1'b1;

        // The pending commit is taken at once, and the copy refuses writes
        seen = 1'b0;
        for (int poll = 0; poll < 400; poll++) begin
            read_status(status);
            if (status[COPY_PENDING] && !seen) begin
                apb_transfer(1'b1, ADDR_ENABLE, ~shadow_enable, EITHER, data, error);
                read_status(status);
                if (status[COPY_PENDING]) begin
                    seen = 1'b1;
                    if (error !== 1'b1) fail("ENABLE write between two STATUS reads with COPY_PENDING was accepted");
                    reg_expect(ADDR_ENABLE, shadow_enable, 32'hFFFFFFFF, "after a write during the copy");
                end else begin
                    reg_read(ADDR_ENABLE, data);
                    shadow_enable = data;
                end
            end
            if (status[2:0] == 3'b000) break;
        end
        if (!seen) fail("no write could be placed inside COPY_PENDING");
        if (status[2:0] != 3'b000) fail($sformatf("STATUS still %08h after the rst_n that took the commit", status));
        read_back_shadow(0, COEF_COUNT, "shadow after the commit taken by rst_n");

        // Sticky flags set by the engine, cleared by writing ones
        exercise_sticky_flags();

        // presetn in each pclk cycle of a coefficient write
        for (int trial = 0; trial < 8; trial++) presetn_trial(trial);
    endtask

    // presetn for its minimum length, asserted the given number of pclk
    // cycles into a COEF_DATA write. The pclk side must come back with its
    // defaults, and a block boundary must take them and free the shadow.
    task automatic presetn_trial(input int delay_cycles);
        logic [31:0] rdata;
        logic [31:0] status;
        logic        error;

        reg_write(ADDR_COEF_INDEX, 32'h3 + 32'h51 * delay_cycles);
        fork
            apb_transfer(1'b1, ADDR_COEF_DATA, 32'hA5, EITHER, rdata, error);
            begin
                repeat (delay_cycles) @(posedge pclk);
                #(PCLK_DRIVE_NS + 0.53);
                presetn = 1'b0;
                repeat (PRESETN_CYCLES) @(posedge pclk);
                #(PCLK_DRIVE_NS + 0.53);
                presetn = 1'b1;
            end
        join
        registers_to_defaults();
        wait (presetn === 1'b1);
        @(posedge pclk);
        repeat (2) pclk_step();
        read_status(status);
        if (!status[COMMIT_PENDING]) begin
            fail($sformatf("presetn %0d cycles into a COEF_DATA write: STATUS %08h, COMMIT_PENDING expected",
                           delay_cycles, status));
        end
        expect_register_defaults($sformatf("after presetn %0d cycles into a COEF_DATA write", delay_cycles));

        // One block of zeros takes the defaults
        for (int t = in_count; t < in_count + 128; t++) in_mem[t % MAX_SAMPLES] = 32'h0;
        feed_samples(in_count + 127);
        wait_shadow_free();
        reg_read(ADDR_COEF_DATA, rdata);
        if (delay_cycles == 0) note("presetn trials: the shadow set is free again after each");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        error_count          = 0;
        checks_armed         = 1'b0;
        out_compare          = 1'b0;
        out_count_only       = 1'b0;
        in_count             = 0;
        beat_count           = 0;
        in_accepted          = 1'b0;
        out_waiting          = 1'b0;
        out_held_data        = 32'h0;
        out_held_dest        = 2'h0;
        input_stall_run      = 0;
        input_stall_longest  = 0;
        feed_mode            = FEED_FULL;
        feed_abort           = 1'b0;
        ready_mode           = READY_HIGH;
        long_hold_beat       = MAX_BEATS;
        long_hold_cycles     = 0;
        long_hold_done       = 1'b0;
        long_hold_active     = 1'b0;
        hold_input_stall     = 0;
        apb_aligned_at       = -1.0;
        apb_waits            = 0;
        apb_wait_allowance   = 0;
        segment              = 0;
        n_in                 = 0;
        n_out                = 0;
        n_sets               = 1;
        n_blocks             = 0;
        lin_present          = 1'b0;
        lin_tolerance        = 0;
        registers_to_defaults();
        for (int k = 0; k < COEF_COUNT; k++) begin
            shadow_coef[k]    = 8'h0;
            committed_coef[k] = 8'h0;
        end

        rst_n         = 1'b1;
        presetn       = 1'b1;
        s_axis_tdata  = 32'h0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_pwrite    = 1'b0;
        apb_paddr     = 12'h0;
        apb_pwdata    = 32'h0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = 8'h0;

        read_options();
        gap_state   = 32'h9E37_79B9 ^ seed;
        ready_state = 32'h85EB_CA6B ^ (seed * 3);
        test_state  = 32'hC2B2_AE35 ^ (seed * 7);
        if (gap_state == 0) gap_state = 1;
        if (ready_state == 0) ready_state = 1;
        if (test_state == 0) test_state = 1;
        case_folder = {cases_root, "/", test_name, "/"};
        note($sformatf("test %s seed %0d, clk %0.3f ns, pclk %0.1f ns from %0.3f ns",
                       test_name, seed, clk_period_ns, PCLK_PERIOD_NS, pclk_phase_ns));
        read_case();

        case (test_name)
            "workload": begin
                test_stream();
                report_block_cycles();
            end
            "latency": begin
                feed_mode = FEED_SLICE;
                test_stream();
                report_latency();
            end
            "stalls": begin
                feed_mode = FEED_RANDOM;
                test_stalls();
            end
            "retune":     test_retune();
            "enable":     test_enable();
            "reset_clk": begin
                feed_mode = FEED_SLICE;
                test_reset_clk();
            end
            "reset_apb": begin
                feed_mode = FEED_SLICE;
                test_reset_apb();
            end
            "reset_both": begin
                feed_mode = FEED_SLICE;
                test_reset_both();
            end
            "overflow":   test_stream();
            "impulse":    test_stream();
            "coef_reset": test_coef_reset();
            "registers":  test_registers();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        run_also_test();
        finish_run();
    end

endmodule
