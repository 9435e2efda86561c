// ----------------------------------------------------------------------
// muscovite_tb.sv    Self-checking top-level testbench of muscovite
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module muscovite_tb;

    // ------------------------------------------------------------------
    // Sizes and limits
    // ------------------------------------------------------------------

    localparam int PROGRAM_WORDS     = 1 << 18;
    localparam int ESTIMATE_WORDS    = 1 << 20;
    localparam int EXPECTED_WORDS    = 1 << 21;
    localparam int QUEUE_DEPTH       = 4096;

    localparam int FULL_SYMBOL       = 26208;
    localparam int LINK_ESTIMATES    = 1638;
    localparam int START_LATENCY_MAX = 16;
    localparam int ACCESS_MIN        = 5;
    localparam int ACCESS_MAX        = 8;
    localparam int CHAINED_MIN       = 6;
    localparam int ACCESS_SETTLE     = 2;
    localparam int ACCESS_TIMEOUT    = 4000;
    localparam int STALL_LIMIT       = 100000;
    localparam int RUN_MARGIN        = 200000;
    localparam int OCCASION_SETTLE   = 8 * 6000 + 4000;

    // Reset windows, numbered as the rising edges that sample the reset
    // pin at its new level. A port register that changes at edge n is
    // first seen by the sample at edge n + 1, so the core ports that go
    // low at edge 5 are checked from sample 6, and dmrs_ready, which rises
    // at edge 9, is checked low up to sample 9 and high at sample 10. A
    // request presented in the cycle after the register reset ends is
    // first sampled at edge 4 and accepted at edge 6.
    localparam int CORE_LOW_FROM     = 6;
    localparam int CORE_LOW_UNTIL    = 9;
    localparam int CORE_READY_AT     = 10;
    localparam int REG_LOW_FROM      = 5;
    localparam int REG_LOW_UNTIL     = 4;
    localparam int REG_FIRST_AT      = 4;

    // Program opcodes
    localparam logic [7:0] OP_END        = 8'h00;
    localparam logic [7:0] OP_WRITE      = 8'h01;
    localparam logic [7:0] OP_READ       = 8'h02;
    localparam logic [7:0] OP_OCCASION   = 8'h03;
    localparam logic [7:0] OP_SYMBOL     = 8'h04;
    localparam logic [7:0] OP_WAIT       = 8'h05;
    localparam logic [7:0] OP_SYNC       = 8'h06;
    localparam logic [7:0] OP_CORE_RESET = 8'h07;
    localparam logic [7:0] OP_REG_RESET  = 8'h08;
    localparam logic [7:0] OP_START_ONLY = 8'h09;
    localparam logic [7:0] OP_READ_FIRST = 8'h0A;
    localparam logic [7:0] OP_PARTIAL    = 8'h0B;
    localparam logic [7:0] OP_ACCESS_RESET = 8'h0C;

    localparam logic [7:0]  ADDRESS_ID      = 8'h00;
    localparam logic [7:0]  ADDRESS_LINK_EN = 8'h01;
    localparam logic [31:0] VALUE_ID        = 32'h4D430001;
    localparam logic [31:0] RESET_LINK_EN   = 32'h0000FFFF;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic        clk_core;
    logic        clk_reg;
    logic        rst_core_n;
    logic        rst_reg_n;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    logic        dmrs_valid;
    wire         dmrs_ready;
    logic        dmrs_first;
    logic [7:0]  dmrs_symbol;
    logic [15:0] dmrs_i;
    logic [15:0] dmrs_q;

    logic        coef_start;
    logic [7:0]  coef_symbol;
    wire         coef_valid;
    logic        coef_ready;
    wire         coef_first;
    wire         coef_last;
    wire  [15:0] coef_i;
    wire  [15:0] coef_q;

    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    muscovite dut (
        .clk_core    (clk_core),
        .clk_reg     (clk_reg),
        .rst_core_n  (rst_core_n),
        .rst_reg_n   (rst_reg_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .dmrs_valid  (dmrs_valid),
        .dmrs_ready  (dmrs_ready),
        .dmrs_first  (dmrs_first),
        .dmrs_symbol (dmrs_symbol),
        .dmrs_i      (dmrs_i),
        .dmrs_q      (dmrs_q),
        .coef_start  (coef_start),
        .coef_symbol (coef_symbol),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_first  (coef_first),
        .coef_last   (coef_last),
        .coef_i      (coef_i),
        .coef_q      (coef_q),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

    // ------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------

    string       test_name;
    int unsigned seed;
    bit          backpressure;
    bit          workload;
    bit          failed;
    bit          power_up;
    bit          power_up_reg;

    function automatic logic [31:0] shuffle(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    logic [31:0] program_words  [0:PROGRAM_WORDS-1];
    logic [31:0] estimate_words [0:ESTIMATE_WORDS-1];
    logic [31:0] expected_words [0:EXPECTED_WORDS-1];

    int          program_length;
    int          estimates_needed;
    int          expected_needed;
    int          run_limit;

    // The last word that the program needs, and the one after it, are
    // loaded over two different fill patterns, because $readmemh leaves
    // missing lines untouched and every data value is legal.
    task automatic load_checked(input string path, input int needed, input int capacity, input bit expected_file);
        logic [31:0] fill   [0:1];
        logic [31:0] last   [0:1];
        logic [31:0] beyond [0:1];
        fill[0] = 32'hA5C3_0F69;
        fill[1] = 32'h5A3C_F096;
        if (needed > capacity - 1)
            fail($sformatf("%s needs %0d words, bench holds %0d", path, needed, capacity - 1));
        for (int pass = 0; pass < 2; pass++) begin
            if (expected_file) begin
                if (needed > 0)
                    expected_words[needed-1] = fill[pass];
                expected_words[needed] = fill[pass];
                $readmemh(path, expected_words);
                last[pass]   = (needed > 0) ? expected_words[needed-1] : 32'h0;
                beyond[pass] = expected_words[needed];
            end else begin
                if (needed > 0)
                    estimate_words[needed-1] = fill[pass];
                estimate_words[needed] = fill[pass];
                $readmemh(path, estimate_words);
                last[pass]   = (needed > 0) ? estimate_words[needed-1] : 32'h0;
                beyond[pass] = estimate_words[needed];
            end
        end
        if (needed > 0 && last[0] == fill[0] && last[1] == fill[1])
            fail($sformatf("%s holds fewer than the %0d words that the program needs", path, needed));
        if (!(beyond[0] == fill[0] && beyond[1] == fill[1]))
            fail($sformatf("%s holds more than the %0d words that the program needs", path, needed));
    endtask

    // Walk the program once to size the data files
    task automatic scan_program();
        int          position;
        logic [7:0]  opcode;
        logic [23:0] argument;
        position         = 0;
        estimates_needed = 0;
        expected_needed  = 0;
        program_length   = -1;
        run_limit        = RUN_MARGIN;
        while (program_length < 0) begin
            if (position >= PROGRAM_WORDS - 4) begin
                fail("program.hex has no END");
                program_length = 0;
                break;
            end
            opcode   = program_words[position][31:24];
            argument = program_words[position][23:0];
            case (opcode)
                OP_END: begin
                    program_length = position + 1;
                end
                OP_WRITE: position += 2;
                OP_READ, OP_READ_FIRST: position += 3;
                OP_OCCASION: begin
                    estimates_needed += occasion_count(argument);
                    position += 1;
                end
                // Short occasion, its estimate count in the next word
                OP_PARTIAL: begin
                    if (int'(program_words[position+1]) < 1
                        || int'(program_words[position+1]) >= int'(argument[15:8]) * LINK_ESTIMATES)
                        fail($sformatf("program.hex word %0d: %0d estimates for a short occasion of %0d links",
                                       position, int'(program_words[position+1]), argument[15:8]));
                    estimates_needed += int'(program_words[position+1]);
                    position += 2;
                end
                OP_SYMBOL: begin
                    expected_needed += int'(program_words[position+1]);
                    position += 2;
                end
                OP_WAIT: begin
                    run_limit += 2 * int'(argument);
                    position += 1;
                end
                OP_SYNC, OP_CORE_RESET, OP_REG_RESET, OP_START_ONLY: position += 1;
                OP_ACCESS_RESET: position += 9;
                default: begin
                    fail($sformatf("program.hex word %0d has unknown opcode %02h", position, opcode));
                    program_length = 0;
                end
            endcase
        end
    endtask

    function automatic int occasion_count(input logic [23:0] argument);
        if (argument[23:16] != 0)
            return int'(argument[23:16]);
        return int'(argument[15:8]) * LINK_ESTIMATES;
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real         core_rise_time;
    real         reg_rise_time;

    initial begin
        real half;
        if (!$value$plusargs("period_ns=%f", half))
            half = 1.0;
        half = half / 2.0;
        clk_core = 1'b0;
        #(half);
        forever begin
            clk_core       = 1'b1;
            core_rise_time = $realtime;
            #(half);
            clk_core = 1'b0;
            #(half);
        end
    end

    // no edge of one meets an edge of the other.
    initial begin
        int unsigned phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed))
            phase_seed = 1;
        clk_reg = 1'b0;
        #(0.37 + 0.41 * real'(phase_seed % 7));
        forever begin
            clk_reg       = 1'b1;
            reg_rise_time = $realtime;
            #(2.0);
            clk_reg = 1'b0;
            #(2.0);
        end
    end

    // Registered outputs change only at a rising edge of their clock
    always @(dmrs_ready, coef_valid, coef_first, coef_last, coef_i, coef_q)
        if ($realtime > 0.0 && $realtime != core_rise_time)
            fail("core output changed between rising edges of clk_core");

    always @(reg_ack, reg_rdata)
        if ($realtime > 0.0 && $realtime != reg_rise_time)
            fail("register output changed between rising edges of clk_reg");

    // ------------------------------------------------------------------
    // Shared state between the program and the two domains
    // ------------------------------------------------------------------

    // Occasions queued to the DMRS driver
    logic [7:0]  occasion_symbol [0:QUEUE_DEPTH-1];
    int          occasion_base   [0:QUEUE_DEPTH-1];
    int          occasion_length [0:QUEUE_DEPTH-1];
    bit          occasion_full   [0:QUEUE_DEPTH-1];
    int          occasions_queued;

    // Symbols expected by the collector
    int          symbol_base     [0:QUEUE_DEPTH-1];
    int          symbol_length   [0:QUEUE_DEPTH-1];
    bit          symbol_merged   [0:QUEUE_DEPTH-1];
    bit          symbol_started  [0:QUEUE_DEPTH-1];
    int          symbols_queued;

    // Starts queued to the start driver, index -1 for START_ONLY
    logic [7:0]  start_symbol    [0:QUEUE_DEPTH-1];
    int          start_index     [0:QUEUE_DEPTH-1];
    int          starts_queued;
    int          starts_given;

    // Core reset handshake
    bit          core_reset_request;
    int          core_reset_cycles;
    bit          core_reset_applied;
    bit          core_reset_done;
    real         core_release_time;

    // Register reset handshake
    bit          reg_reset_request;
    int          reg_reset_cycles;
    bit          reg_reset_done;

    // Register access handshake
    bit          access_request;
    bit          access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    bit          access_first;
    bit          access_busy;
    bit          access_done;
    logic [31:0] access_rdata;
    int          access_cycles;
    real         access_ack_time;
    int          access_min_seen;
    int          access_max_seen;
    int          access_reset_count;
    int          access_reset_before;

    // Progress and figures
    int          core_cycle;
    int          reg_cycle;
    bit          dmrs_idle;
    bit          collector_idle;
    int          symbol_cycles_max;
    int          symbol_cycles_seen;
    int          start_latency_max;
    int          start_latency_seen;

    // ------------------------------------------------------------------
    // Core domain: reset, DMRS driver, start driver, collector
    // ------------------------------------------------------------------

    int          fall_edge;
    int          release_edge;
    int          reset_hold_left;
    int          reset_state;
    localparam int RESET_IDLE    = 0;
    localparam int RESET_HOLD    = 1;
    localparam int RESET_RELEASE = 2;

    int          occasions_taken;
    int          dmrs_occasion;
    bit          dmrs_waiting;
    int          dmrs_left;
    int          dmrs_extra;
    bit          dmrs_orphan;
    int          dmrs_position;
    bit          dmrs_first_pending;
    int          dmrs_gap_left;
    int          dmrs_gap_percent;
    int          last_dmrs_edge;
    logic [31:0] dmrs_random;

    int          collect_symbol;
    int          collect_position;
    bit          after_internal_last;
    int          segment_start_edge;
    int          segment_start_count;
    int          segment_length;
    int          segment_cycles;
    bit          segment_open;
    bit          segment_ready_high;
    int          coefficients_received;

    bit          latency_open;
    int          latency_symbol;
    int          latency_start_edge;

    bit          last_valid;
    bit          last_ready;
    logic [33:0] last_payload;

    int          ready_mode;
    int          ready_left;
    int          ready_low_until;
    logic [31:0] ready_random;
    logic [31:0] start_random;
    int          last_progress;

    function automatic int pick(inout logic [31:0] state, input int low, input int high);
        state = shuffle(state);
        return low + int'(state % (high - low + 1));
    endfunction

    task automatic discard_expectations();
        collect_symbol      = symbols_queued;
        collect_position    = 0;
        after_internal_last = 1'b0;
        segment_open        = 1'b0;
        latency_open        = 1'b0;
    endtask

    // Both domains act at the falling edge of their clock. What is read
    // then is what the next rising edge samples, and what is driven then
    // is sampled by that same edge, so the edge index of a step names the
    // rising edge that follows it. Driving away from the rising edge keeps
    // the bench free of races with the design in every simulator.
    initial begin : core_domain
        logic        sample_valid;
        logic        sample_first;
        logic        sample_last;
        logic [31:0] sample_data;
        logic        sample_dmrs_ready;
        logic        in_low_window;
        logic        in_reset_span;
        logic        transfer;
        logic [31:0] expected;
        int          edge_index;
        int          length;
        int          index;

        // Step off time zero, where a clock may start from either level
        #(0.25);
        forever begin
            @(negedge clk_core);
            core_cycle        = core_cycle + 1;
            edge_index        = core_cycle;
            sample_valid      = coef_valid;
            sample_first      = coef_first;
            sample_last       = coef_last;
            sample_data       = {coef_i, coef_q};
            sample_dmrs_ready = dmrs_ready;

            // Reset pin
            case (reset_state)
                RESET_IDLE: begin
                    if (core_reset_request && starts_given == starts_queued) begin
                        core_reset_request = 1'b0;
                        core_reset_applied = 1'b0;
                        core_reset_done    = 1'b0;
                        core_release_time  = 1.0e30;
                        rst_core_n         = 1'b0;
                        fall_edge          = edge_index;
                        reset_hold_left    = (core_reset_cycles < 1) ? 1 : core_reset_cycles;
                        reset_state        = RESET_HOLD;
                        occasions_taken    = occasions_queued;
                        dmrs_left          = 0;
                        dmrs_gap_left      = 0;

                        // An estimate without dmrs_first stays on the input
                        // across the reset, to be accepted and ignored after
                        // it. One with dmrs_first is withdrawn.
                        dmrs_orphan  = dmrs_valid && !dmrs_first;
                        dmrs_waiting = dmrs_orphan;
                    end
                end
                RESET_HOLD: begin
                    reset_hold_left = reset_hold_left - 1;
                    if (reset_hold_left == 0) begin
                        rst_core_n   = 1'b1;
                        release_edge = edge_index;
                        reset_state  = RESET_RELEASE;
                    end
                end
                default: begin
                end
            endcase

            // DMRS driver
            // A complete occasion may be followed by a few estimates
            // without dmrs_first, which the block accepts and ignores
            if (reset_state == RESET_IDLE && dmrs_left == 0 && !dmrs_orphan && occasions_taken < occasions_queued) begin
                dmrs_extra         = 0;
                if (occasion_full[occasions_taken] && occasion_length[occasions_taken] > 0 && pick(dmrs_random, 0, 1) == 1)
                    dmrs_extra = pick(dmrs_random, 1, 4);
                dmrs_left          = occasion_length[occasions_taken] + dmrs_extra;
                dmrs_position      = occasion_base[occasions_taken];
                dmrs_first_pending = 1'b1;
                dmrs_occasion      = occasions_taken;
                occasions_taken    = occasions_taken + 1;
                if (backpressure)
                    dmrs_gap_percent = pick(dmrs_random, 0, 40);
            end
            dmrs_random = shuffle(dmrs_random);
            if (dmrs_waiting) begin
                // held until accepted
            end else if (reset_state == RESET_IDLE && dmrs_left > 0 && dmrs_gap_left == 0) begin
                dmrs_valid  = 1'b1;
                dmrs_first  = dmrs_first_pending;
                dmrs_symbol = dmrs_first_pending ? occasion_symbol[dmrs_occasion] : dmrs_random[7:0];
                dmrs_i      = estimate_words[dmrs_position][31:16];
                dmrs_q      = estimate_words[dmrs_position][15:0];
                if (dmrs_left <= dmrs_extra) begin
                    dmrs_i = dmrs_random[31:16];
                    dmrs_q = dmrs_random[23:8];
                end
                if (backpressure && pick(dmrs_random, 1, 100) <= dmrs_gap_percent)
                    dmrs_gap_left = (pick(dmrs_random, 1, 20) == 1) ? pick(dmrs_random, 20, 300) : pick(dmrs_random, 1, 3);
            end else begin
                dmrs_valid  = 1'b0;
                dmrs_first  = dmrs_random[0];
                dmrs_symbol = dmrs_random[15:8];
                dmrs_i      = dmrs_random[31:16];
                dmrs_q      = dmrs_random[22:7];
                if (dmrs_gap_left > 0)
                    dmrs_gap_left = dmrs_gap_left - 1;
            end

            // Start driver
            start_random = shuffle(start_random);
            coef_start   = 1'b0;
            coef_symbol  = start_random[7:0];
            if (reset_state == RESET_IDLE && starts_given < starts_queued) begin
                index         = start_index[starts_given];
                coef_start    = 1'b1;
                coef_symbol   = start_symbol[starts_given];
                starts_given  = starts_given + 1;
                last_progress = edge_index;
                if (index >= 0) begin
                    symbol_started[index] = 1'b1;
                    if (collect_symbol == index && collect_position == 0 && !sample_valid && symbol_length[index] > 0) begin
                        latency_open       = 1'b1;
                        latency_symbol     = index;
                        latency_start_edge = edge_index;
                    end
                end
                if (backpressure && pick(start_random, 0, 1) == 1)
                    ready_low_until = edge_index + pick(start_random, 16, 400);
            end

            // Ready driver
            if (!backpressure) begin
                coef_ready = 1'b1;
            end else begin
                if (ready_left == 0) begin
                    ready_mode = pick(ready_random, 0, 4);
                    case (ready_mode)
                        0:       ready_left = pick(ready_random, 1, 200);
                        1:       ready_left = pick(ready_random, 1, 8);
                        2:       ready_left = pick(ready_random, 50, 600);
                        default: ready_left = pick(ready_random, 20, 300);
                    endcase
                end
                ready_left   = ready_left - 1;
                ready_random = shuffle(ready_random);
                if (edge_index < ready_low_until)
                    coef_ready = 1'b0;
                else
                    case (ready_mode)
                        0:       coef_ready = 1'b1;
                        1, 2:    coef_ready = 1'b0;
                        3:       coef_ready = ready_random[4];
                        default: coef_ready = (ready_random[2:0] == 3'd0);
                    endcase
            end

            scan_in = dmrs_random[27:12];

            // Reset windows
            in_reset_span = (reset_state != RESET_IDLE);
            in_low_window = in_reset_span && edge_index >= fall_edge + CORE_LOW_FROM - 1
                            && !(reset_state == RESET_RELEASE && edge_index > release_edge + CORE_LOW_UNTIL - 1);
            if (in_reset_span && edge_index == fall_edge + CORE_LOW_FROM - 1) begin
                discard_expectations();
                core_reset_applied = 1'b1;
                // Stray estimate held through the reset
                if (!dmrs_orphan && !power_up && pick(dmrs_random, 0, 1) == 1) begin
                    dmrs_orphan  = 1'b1;
                    dmrs_waiting = 1'b1;
                    dmrs_valid   = 1'b1;
                    dmrs_first   = 1'b0;
                end
            end
            if (in_low_window && sample_dmrs_ready)
                fail("dmrs_ready high during core reset");
            if (in_low_window && sample_valid)
                fail("coef_valid high during core reset");
            if (reset_state == RESET_RELEASE && edge_index == release_edge + CORE_LOW_UNTIL - 1)
                core_release_time = $realtime;
            if (reset_state == RESET_RELEASE && edge_index == release_edge + CORE_READY_AT - 1) begin
                if (!sample_dmrs_ready)
                    fail($sformatf("dmrs_ready low at rising edge %0d with rst_core_n high", CORE_READY_AT));
                reset_state     = RESET_IDLE;
                core_reset_done = 1'b1;
                power_up        = 1'b0;
                last_dmrs_edge  = edge_index;
            end

            // Both buffers are free once an occasion has been processed
            if (!in_reset_span && !sample_dmrs_ready && edge_index - last_dmrs_edge > OCCASION_SETTLE)
                fail($sformatf("dmrs_ready low %0d cycles after the last estimate", edge_index - last_dmrs_edge));

            // DMRS transfer
            if (dmrs_valid && sample_dmrs_ready && dmrs_orphan) begin
                dmrs_orphan  = 1'b0;
                dmrs_waiting = 1'b0;
            end else if (dmrs_valid && sample_dmrs_ready) begin
                last_dmrs_edge     = edge_index;
                last_progress      = edge_index;
                dmrs_waiting       = 1'b0;
                dmrs_left          = dmrs_left - 1;
                dmrs_position      = dmrs_position + 1;
                dmrs_first_pending = 1'b0;
            end else begin
                dmrs_waiting = dmrs_valid;
            end
            dmrs_idle = (dmrs_left == 0 && occasions_taken >= occasions_queued);

            // Output stream rules
            if (!in_reset_span && last_valid && !last_ready) begin
                if (!sample_valid)
                    fail("coef_valid dropped before coef_ready");
                else if ({sample_first, sample_last, sample_data} != last_payload)
                    fail("coefficient changed before coef_ready");
            end
            last_valid   = sample_valid;
            last_ready   = coef_ready;
            last_payload = {sample_first, sample_last, sample_data};

            while (collect_symbol < symbols_queued && symbol_length[collect_symbol] == 0 && symbol_started[collect_symbol])
                collect_symbol = collect_symbol + 1;

            // Start latency
            if (latency_open && sample_valid) begin
                length             = edge_index - latency_start_edge;
                latency_open       = 1'b0;
                start_latency_seen = start_latency_seen + 1;
                if (length > start_latency_max)
                    start_latency_max = length;
                if (length > START_LATENCY_MAX)
                    fail($sformatf("first coef_valid %0d cycles after coef_start of SYMBOL %0d", length, latency_symbol));
            end

            if (segment_open && !coef_ready)
                segment_ready_high = 1'b0;

            // Coefficient compare
            transfer = sample_valid && coef_ready && !in_low_window && !(power_up && in_reset_span);
            if (transfer) begin
                last_progress = edge_index;
                if (collect_symbol >= symbols_queued) begin
                    fail($sformatf("unexpected coefficient %08h after %0d received", sample_data, coefficients_received));
                end else if (!symbol_started[collect_symbol]) begin
                    fail($sformatf("coefficient of SYMBOL %0d before its coef_start", collect_symbol));
                end else begin
                    expected = expected_words[symbol_base[collect_symbol] + collect_position];
                    length   = symbol_length[collect_symbol];
                    if (sample_data != expected)
                        fail($sformatf("SYMBOL %0d coefficient %0d is %08h, expected %08h",
                                       collect_symbol, collect_position, sample_data, expected));
                    if (collect_position == 0 && !sample_first)
                        fail($sformatf("SYMBOL %0d coefficient 0 without coef_first", collect_symbol));
                    if (collect_position == length - 1 && !sample_last)
                        fail($sformatf("SYMBOL %0d coefficient %0d without coef_last", collect_symbol, collect_position));
                    if (collect_position != 0 && sample_first && !after_internal_last)
                        fail($sformatf("SYMBOL %0d coefficient %0d with coef_first", collect_symbol, collect_position));
                    if (collect_position != 0 && !sample_first && after_internal_last)
                        fail($sformatf("SYMBOL %0d coefficient %0d follows coef_last without coef_first",
                                       collect_symbol, collect_position));
                    if (collect_position != length - 1 && sample_last && !symbol_merged[collect_symbol])
                        fail($sformatf("SYMBOL %0d coefficient %0d with coef_last", collect_symbol, collect_position));

                    // Throughput of each first-to-last run
                    if (sample_first) begin
                        segment_open        = 1'b1;
                        segment_ready_high  = 1'b1;
                        segment_start_edge  = edge_index;
                        segment_start_count = coefficients_received;
                    end
                    if (sample_last && segment_open) begin
                        segment_length = coefficients_received - segment_start_count + 1;
                        segment_cycles = edge_index - segment_start_edge + 1;
                        segment_open   = 1'b0;
                        if (!backpressure && segment_ready_high) begin
                            if (segment_cycles != segment_length)
                                fail($sformatf("SYMBOL %0d: %0d coefficients took %0d cycles with coef_ready high",
                                               collect_symbol, segment_length, segment_cycles));
                            if (segment_length == FULL_SYMBOL) begin
                                symbol_cycles_seen = symbol_cycles_seen + 1;
                                if (segment_cycles > symbol_cycles_max)
                                    symbol_cycles_max = segment_cycles;
                            end
                        end
                    end

                    after_internal_last   = sample_last && collect_position != length - 1;
                    coefficients_received = coefficients_received + 1;
                    collect_position      = collect_position + 1;
                    if (collect_position == length) begin
                        collect_symbol   = collect_symbol + 1;
                        collect_position = 0;
                    end
                end
            end
            collector_idle = (collect_symbol >= symbols_queued);

            // Watchdog
            if (dmrs_idle && collector_idle)
                last_progress = edge_index;
            if (edge_index - last_progress > STALL_LIMIT)
                fail($sformatf("no transfer for %0d cycles with work outstanding", STALL_LIMIT));
            if (edge_index > run_limit)
                fail($sformatf("run longer than %0d cycles", run_limit));
        end
    end

    // ------------------------------------------------------------------
    // Register domain: reset, access engine, acknowledge rules
    // ------------------------------------------------------------------

    int          reg_fall_edge;
    int          reg_release_edge;
    int          reg_hold_left;
    int          reg_state;
    int          access_start_edge;
    bit          access_chained;
    int          access_gap;
    bit          last_ack;
    logic [31:0] reg_random;

    initial begin : reg_domain
        logic        sample_ack;
        logic [31:0] sample_rdata;
        int          edge_index;
        bit          in_low_window;

        #(0.25);
        forever begin
            @(negedge clk_reg);
            reg_cycle    = reg_cycle + 1;
            edge_index   = reg_cycle;
            sample_ack   = reg_ack;
            sample_rdata = reg_rdata;

            // Reset pin
            case (reg_state)
                RESET_IDLE: begin
                    if (reg_reset_request) begin
                        reg_reset_request = 1'b0;
                        reg_reset_done    = 1'b0;
                        rst_reg_n         = 1'b0;
                        reg_fall_edge     = edge_index;
                        reg_hold_left     = (reg_reset_cycles < 1) ? 1 : reg_reset_cycles;
                        reg_state         = RESET_HOLD;
                    end
                end
                RESET_HOLD: begin
                    reg_hold_left = reg_hold_left - 1;
                    if (reg_hold_left == 0) begin
                        rst_reg_n        = 1'b1;
                        reg_release_edge = edge_index;
                        reg_state        = RESET_RELEASE;
                    end
                end
                default: begin
                end
            endcase

            // Access engine
            reg_random = shuffle(reg_random);
            if (access_busy) begin
                // held until acknowledged
            end else if (access_request && (access_gap == 0 || access_first)) begin
                access_request    = 1'b0;
                access_busy       = 1'b1;
                access_chained    = reg_req;
                access_start_edge = edge_index;
                reg_req           = 1'b1;
                reg_write         = access_write;
                reg_addr          = access_address;
                reg_wdata         = access_write ? access_wdata : reg_random;
            end else begin
                reg_req   = 1'b0;
                reg_write = reg_random[1];
                reg_addr  = reg_random[23:16];
                reg_wdata = shuffle(reg_random);
                if (access_gap > 0)
                    access_gap = access_gap - 1;
            end

            // Reset windows
            in_low_window = (reg_state != RESET_IDLE) && edge_index >= reg_fall_edge + REG_LOW_FROM - 1
                            && !(reg_state == RESET_RELEASE && edge_index > reg_release_edge + REG_LOW_UNTIL - 1);
            if (reg_state == RESET_RELEASE) begin
                // Done one step early, so that a request posted now is
                // first sampled at the rising edge that REG_FIRST_AT names
                if (edge_index == reg_release_edge + REG_FIRST_AT - 2) begin
                    reg_reset_done = 1'b1;
                    access_gap     = 0;
                end
                if (edge_index == reg_release_edge + REG_LOW_UNTIL - 1) begin
                    reg_state    = RESET_IDLE;
                    power_up_reg = 1'b0;
                end
            end

            // Acknowledge rules
            if (reg_state == RESET_HOLD && edge_index < reg_fall_edge + REG_LOW_FROM - 1 && power_up_reg)
                sample_ack = 1'b0;
            if (sample_ack && in_low_window)
                fail("reg_ack high during register reset");
            if (sample_ack && !reg_req)
                fail("reg_ack without a request");
            if (sample_ack && last_ack)
                fail("reg_ack high for two cycles");
            last_ack = sample_ack;

            if (access_busy && sample_ack) begin
                access_busy     = 1'b0;
                access_rdata    = sample_rdata;
                access_cycles   = edge_index - access_start_edge + 1;
                access_ack_time = $realtime;
                access_done     = 1'b1;
                access_gap      = pick(reg_random, 0, 2);
            end else if (access_busy && edge_index - access_start_edge > ACCESS_TIMEOUT) begin
                fail($sformatf("register access to %02h not acknowledged in %0d cycles", reg_addr, ACCESS_TIMEOUT));
            end
        end
    end

    // ------------------------------------------------------------------
    // Program
    // ------------------------------------------------------------------

    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                   input bit first, output logic [31:0] rdata, output int cycles);
        access_first   = first;
        access_write   = write;
        access_address = address;
        access_wdata   = wdata;
        access_done    = 1'b0;
        access_request = 1'b1;
        wait (access_done);
        access_done = 1'b0;
        rdata  = access_rdata;
        cycles = access_cycles;
    endtask

    // A request held on from the previous acknowledge waits for the
    // four-phase return. The first request after a register reset waits
    // for the acknowledge synchronizer to settle, exactly when it was
    // raised in the first cycle after the reset.
    task automatic check_access_time(input int cycles, input logic [7:0] address);
        int shortest;
        int longest;
        shortest = access_chained ? CHAINED_MIN : ACCESS_MIN;
        longest  = ACCESS_MAX;
        if (settle_pending != SETTLE_NONE)
            longest = ACCESS_MAX + ACCESS_SETTLE;
        if (settle_pending == SETTLE_EXACT)
            shortest = ACCESS_MIN + ACCESS_SETTLE;
        settle_pending = SETTLE_NONE;
        if (cycles < access_min_seen)
            access_min_seen = cycles;
        if (cycles > access_max_seen)
            access_max_seen = cycles;
        if (cycles < shortest || cycles > longest)
            fail($sformatf("register access to %02h took %0d clk_reg cycles", address, cycles));
    endtask

    task automatic wait_core_cycles(input int cycles);
        int target;
        target = core_cycle + cycles;
        while (core_cycle < target)
            @(posedge clk_core);
    endtask

    // Idle is judged on the queues themselves, since the flags of the
    // core domain lag a command posted in this time step
    task automatic synchronize();
        while (!(occasions_taken >= occasions_queued && dmrs_left == 0 && !dmrs_valid
                 && starts_given == starts_queued && collect_symbol >= symbols_queued))
            @(posedge clk_core);
    endtask

    int          settle_pending;
    localparam int SETTLE_NONE  = 0;
    localparam int SETTLE_LOOSE = 1;
    localparam int SETTLE_EXACT = 2;
    logic [31:0] program_random;

    // A read raised while the core is in reset is performed after the
    // reset ends, on the reset configuration
    task automatic read_across_core_reset();
        logic [31:0] rdata;
        int          cycles;
        wait (core_reset_applied);
        register_access(1'b0, ADDRESS_LINK_EN, 32'h0, 1'b0, rdata, cycles);
        if (access_ack_time <= core_release_time)
            fail("reg_ack for a read raised during core reset came before the reset ended");
        if (rdata != RESET_LINK_EN)
            fail($sformatf("LINK_EN read across core reset returned %08h", rdata));
    endtask

    // A read held by the host across a register reset is answered once,
    // after the reset, with the value of the read
    task automatic read_across_reg_reset(input int cycles);
        access_first   = 1'b0;
        access_write   = 1'b0;
        access_address = ADDRESS_ID;
        access_done    = 1'b0;
        access_request = 1'b1;
        wait (access_busy);
        repeat (pick(program_random, 0, 6))
            @(posedge clk_reg);
        reg_reset_cycles  = cycles;
        reg_reset_done    = 1'b0;
        reg_reset_request = 1'b1;
        wait (access_done);
        access_done = 1'b0;
        if (access_rdata != VALUE_ID)
            fail($sformatf("ID read across register reset returned %08h", access_rdata));
        wait (reg_reset_done);
    endtask

    // An access raised from idle with a core reset close to it, and the next
    // access chained to it, as the host raises it in the cycle after reg_ack.
    // Edges are counted from the fall of rst_core_n as interface section 3.1
    // counts them. The core side performs an access three clk_core edges
    // after the edge at which its synchronizer takes the request, the first
    // rising edge of clk_core after the rising edge of clk_reg that takes
    // reg_req. So the first access is performed before the reset if that
    // edge is edge 1 or earlier, and once after the reset otherwise; the
    // bench predicts which. The chained access may go either way, which its
    // read data or the value that it writes tells, but after the reset if
    // the first one does. Each access is performed once: its read data, or
    // the value that a write leaves, is the one that the program gives for
    // the side of the reset that it is performed on, and no acknowledge
    // comes in fewer cycles than an access takes. A register reset is not
    // applied.
    task automatic access_across_core_reset(input int position);
        logic [23:0] argument;
        bit          write     [0:1];
        logic [7:0]  address   [0:1];
        logic [31:0] data      [0:1];
        logic [31:0] value_before[0:1];
        logic [31:0] value_after[0:1];
        bit          performed_before [0:1];
        logic [31:0] rdata     [0:1];
        int          cycles    [0:1];
        real         ack_time  [0:1];
        bit          chained2;
        logic [31:0] value;
        int          take_edge;
        int          read_cycles;

        argument = program_words[position][23:0];
        for (int index = 0; index < 2; index++) begin
            write[index]   = program_words[position + 1 + 4*index][8];
            address[index] = program_words[position + 1 + 4*index][7:0];
            data[index]    = program_words[position + 2 + 4*index];
            value_before[index]  = program_words[position + 3 + 4*index];
            value_after[index]   = program_words[position + 4 + 4*index];
        end

        // The reset, argument[7:0] clk_core cycles after the first access is
        // posted, once the last acknowledge has fallen, held low for
        // argument[15:8] cycles
        repeat (6)
            @(posedge clk_reg);
        core_reset_cycles  = int'(argument[15:8]);
        core_reset_done    = 1'b0;
        core_reset_applied = 1'b0;
        fork
            begin
                wait_core_cycles(int'(argument[7:0]));
                core_reset_request = 1'b1;
            end
        join_none

        // First access, from idle
        access_first   = 1'b0;
        access_write   = write[0];
        access_address = address[0];
        access_wdata   = data[0];
        access_done    = 1'b0;
        access_request = 1'b1;
        wait (access_busy);
        @(posedge clk_reg);
        @(posedge clk_core);
        take_edge = core_cycle;
        wait (access_done);
        access_done = 1'b0;
        rdata[0]    = access_rdata;
        cycles[0]   = access_cycles;
        ack_time[0] = access_ack_time;

        // Chained access, posted before the next falling edge of clk_reg
        access_first   = 1'b1;
        access_write   = write[1];
        access_address = address[1];
        access_wdata   = data[1];
        access_request = 1'b1;
        wait (access_done);
        access_done = 1'b0;
        chained2    = access_chained;
        rdata[1]    = access_rdata;
        cycles[1]   = access_cycles;
        ack_time[1] = access_ack_time;
        access_first = 1'b0;
        wait (core_reset_done);

        if (!chained2)
            fail("ACCESS_RESET: the second access was not chained to the first");
        // Values: read data, or what the write left
        for (int index = 0; index < 2; index++) begin
            if (write[index]) begin
                register_access(1'b0, address[index], 32'h0, 1'b0, value, read_cycles);
                check_access_time(read_cycles, address[index]);
                rdata[index] = value;
            end
        end
        performed_before[0] = take_edge <= fall_edge;
        performed_before[1] = rdata[1] == value_before[1] && rdata[1] != value_after[1];
        $display("ACCESS_RESET %s, reset %0d cycles after the request: taken at edge %0d, performed %s the reset; chained access performed %s it",
                 write[0] ? "writes" : "reads", int'(argument[7:0]), take_edge - fall_edge + 1,
                 performed_before[0] ? "before" : "after", performed_before[1] ? "before" : "after");
        if (!performed_before[0] && performed_before[1])
            fail("ACCESS_RESET: the chained access was performed before the reset, the first after it");

        // Times: an access performed before the reset takes 5 to 8 cycles,
        // or 6 to 8 chained; one performed after it ends after the release
        for (int index = 0; index < 2; index++) begin
            if (cycles[index] < (index == 0 ? ACCESS_MIN : CHAINED_MIN))
                fail($sformatf("ACCESS_RESET: access %0d to %02h acknowledged after %0d clk_reg cycles",
                               index + 1, address[index], cycles[index]));
            if (performed_before[index] && cycles[index] > ACCESS_MAX)
                fail($sformatf("ACCESS_RESET: access %0d to %02h, performed before the reset, took %0d clk_reg cycles",
                               index + 1, address[index], cycles[index]));
            if (!performed_before[index] && ack_time[index] <= core_release_time)
                fail($sformatf("ACCESS_RESET: access %0d to %02h, performed after the reset, acknowledged before its end",
                               index + 1, address[index]));
        end

        // Read data, and the values that the writes leave
        for (int index = 0; index < 2; index++) begin
            value = rdata[index];
            if (value != (performed_before[index] ? value_before[index] : value_after[index]))
                fail($sformatf("ACCESS_RESET (%0d cycles before the fall, edge %0d): %s %0d of %02h %s %08h, expected %08h for an access performed %s the reset",
                               int'(argument[7:0]), take_edge - fall_edge + 1, write[index] ? "write" : "read",
                               index + 1, address[index], write[index] ? "left" : "returned", value,
                               performed_before[index] ? value_before[index] : value_after[index],
                               performed_before[index] ? "before" : "after"));
        end
        access_reset_count  += 1;
        access_reset_before += performed_before[0];
    endtask

    string read_name [0:1] = '{"READ", "READ_FIRST"};

    task automatic run_program();
        int          position;
        logic [7:0]  opcode;
        logic [23:0] argument;
        logic [31:0] rdata;
        logic [31:0] expected;
        logic [31:0] mask;
        int          cycles;
        int          length;
        int          estimates_next;
        int          expected_next;
        bit          finished;

        position       = 0;
        estimates_next = 0;
        expected_next  = 0;
        finished       = 1'b0;
        while (!finished) begin
            opcode   = program_words[position][31:24];
            argument = program_words[position][23:0];
            case (opcode)
                OP_END: begin
                    finished = 1'b1;
                end

                OP_WRITE: begin
                    register_access(1'b1, argument[7:0], program_words[position+1], 1'b0, rdata, cycles);
                    check_access_time(cycles, argument[7:0]);
                    position += 2;
                end

                OP_READ, OP_READ_FIRST: begin
                    expected = program_words[position+1];
                    mask     = program_words[position+2];
                    register_access(1'b0, argument[7:0], 32'h0, opcode == OP_READ_FIRST, rdata, cycles);
                    check_access_time(cycles, argument[7:0]);
                    if ((rdata & mask) != (expected & mask))
                        fail($sformatf("%s of %02h at word %0d returned %08h, expected %08h under mask %08h",
                                       read_name[opcode == OP_READ_FIRST], argument[7:0], position,
                                       rdata, expected, mask));
                    position += 3;
                end

                OP_OCCASION, OP_PARTIAL: begin
                    if (occasions_queued >= QUEUE_DEPTH)
                        fail("more occasions than the bench queues");
                    length = (opcode == OP_PARTIAL) ? int'(program_words[position+1]) : occasion_count(argument);
                    occasion_symbol[occasions_queued] = argument[7:0];
                    occasion_base[occasions_queued]   = estimates_next;
                    occasion_length[occasions_queued] = length;
                    occasion_full[occasions_queued]   = opcode == OP_OCCASION && argument[23:16] == 0;
                    estimates_next += length;
                    occasions_queued += 1;
                    position += (opcode == OP_PARTIAL) ? 2 : 1;
                end

                OP_SYMBOL: begin
                    if (symbols_queued >= QUEUE_DEPTH || starts_queued >= QUEUE_DEPTH)
                        fail("more symbols than the bench queues");
                    symbol_base[symbols_queued]    = expected_next;
                    symbol_length[symbols_queued]  = int'(program_words[position+1]);
                    symbol_merged[symbols_queued]  = 1'b0;
                    symbol_started[symbols_queued] = 1'b0;
                    expected_next += int'(program_words[position+1]);
                    start_symbol[starts_queued] = argument[7:0];
                    start_index[starts_queued]  = symbols_queued;
                    symbols_queued += 1;
                    starts_queued  += 1;
                    position += 2;
                end

                OP_START_ONLY: begin
                    if (starts_queued >= QUEUE_DEPTH)
                        fail("more starts than the bench queues");
                    if (symbols_queued > 0)
                        symbol_merged[symbols_queued-1] = 1'b1;
                    start_symbol[starts_queued] = argument[7:0];
                    start_index[starts_queued]  = -1;
                    starts_queued += 1;
                    position += 1;
                end

                OP_WAIT: begin
                    wait_core_cycles(int'(argument));
                    position += 1;
                end

                OP_SYNC: begin
                    synchronize();
                    position += 1;
                end

                OP_CORE_RESET: begin
                    bit check_held_access;
                    check_held_access = program_words[position+1][31:24] != OP_READ_FIRST;
                    core_reset_cycles  = int'(argument);
                    core_reset_done    = 1'b0;
                    core_reset_applied = 1'b0;
                    core_reset_request = 1'b1;
                    if (check_held_access)
                        read_across_core_reset();
                    wait (core_reset_done);
                    position += 1;
                end

                OP_ACCESS_RESET: begin
                    access_across_core_reset(position);
                    position += 9;
                end

                OP_REG_RESET: begin
                    bit check_held_access;
                    check_held_access = program_words[position+1][31:24] != OP_READ_FIRST;
                    if (check_held_access) begin
                        read_across_reg_reset(int'(argument));
                    end else begin
                        reg_reset_cycles  = int'(argument);
                        reg_reset_done    = 1'b0;
                        reg_reset_request = 1'b1;
                        wait (reg_reset_done);
                    end
                    settle_pending = check_held_access ? SETTLE_NONE : SETTLE_EXACT;
                    position += 1;
                end

                default: begin
                    fail($sformatf("unknown opcode %02h at word %0d", opcode, position));
                    finished = 1'b1;
                end
            endcase
        end

        // Everything queued is delivered before the run ends
        synchronize();
        wait_core_cycles(64);
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin : run
        string folder;

        failed = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        backpressure  = (test_name == "backpressure");
        workload      = (test_name == "workload");

        // Pins in reset
        rst_core_n  = 1'b0;
        rst_reg_n   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = 16'h0;
        dmrs_valid  = 1'b0;
        dmrs_first  = 1'b0;
        dmrs_symbol = 8'h0;
        dmrs_i      = 16'h0;
        dmrs_q      = 16'h0;
        coef_start  = 1'b0;
        coef_symbol = 8'h0;
        coef_ready  = 1'b1;
        reg_req     = 1'b0;
        reg_write   = 1'b0;
        reg_addr    = 8'h0;
        reg_wdata   = 32'h0;

        // Bench state
        dmrs_random           = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        ready_random          = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
        start_random          = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
        reg_random            = 32'h5A5A_1234 ^ (seed * 32'h27D4_EB2F);
        occasions_queued      = 0;
        symbols_queued        = 0;
        starts_queued         = 0;
        starts_given          = 0;
        occasions_taken       = 0;
        dmrs_left             = 0;
        dmrs_extra            = 0;
        dmrs_orphan           = 1'b0;
        dmrs_position         = 0;
        dmrs_first_pending    = 1'b0;
        dmrs_gap_left         = 0;
        dmrs_gap_percent      = 0;
        last_dmrs_edge        = 0;
        dmrs_idle             = 1'b1;
        collect_symbol        = 0;
        collect_position      = 0;
        collector_idle        = 1'b1;
        after_internal_last   = 1'b0;
        segment_open          = 1'b0;
        segment_ready_high    = 1'b0;
        segment_start_edge    = 0;
        segment_start_count   = 0;
        coefficients_received = 0;
        latency_open          = 1'b0;
        latency_symbol        = 0;
        latency_start_edge    = 0;
        last_valid            = 1'b0;
        last_ready            = 1'b0;
        last_payload          = '0;
        ready_mode            = 0;
        ready_left            = 0;
        ready_low_until       = 0;
        last_progress         = 0;
        symbol_cycles_max     = 0;
        symbol_cycles_seen    = 0;
        start_latency_max     = 0;
        start_latency_seen    = 0;
        access_request        = 1'b0;
        access_busy           = 1'b0;
        access_done           = 1'b0;
        access_write          = 1'b0;
        access_address        = 8'h0;
        access_wdata          = 32'h0;
        access_first          = 1'b0;
        access_chained        = 1'b0;
        access_gap            = 0;
        access_rdata          = 32'h0;
        access_cycles         = 0;
        access_ack_time       = 0.0;
        access_start_edge     = 0;
        access_min_seen       = 1 << 30;
        access_reset_count    = 0;
        access_reset_before   = 0;
        access_max_seen       = 0;
        last_ack              = 1'b0;
        settle_pending        = SETTLE_LOOSE;
        program_random        = 32'h3C3C_9876 ^ (seed * 32'h1656_67B1);
        core_cycle            = 0;
        reg_cycle             = 0;
        core_release_time     = 0.0;
        reg_reset_request     = 1'b0;
        reg_reset_done        = 1'b0;

        // Both resets start applied, the register domain released first.
        // Outputs are judged only once the reset has reached them, so the
        // power-up windows start a few edges late.
        power_up           = 1'b1;
        power_up_reg       = 1'b1;
        core_reset_request = 1'b0;
        core_reset_applied = 1'b0;
        core_reset_done    = 1'b0;
        fall_edge          = 4;
        release_edge       = 0;
        reset_hold_left    = 64;
        reset_state        = RESET_HOLD;
        reg_fall_edge      = 2;
        reg_release_edge   = 0;
        reg_hold_left      = 6;
        reg_state          = RESET_HOLD;

        // Vectors
        folder = {"tests/cases/", test_name, "/"};
        for (int index = 0; index < PROGRAM_WORDS; index++)
            program_words[index] = 32'hFFFF_FFFF;
        $readmemh({folder, "program.hex"}, program_words);
        scan_program();
        load_checked({folder, "estimates.hex"}, estimates_needed, ESTIMATE_WORDS, 1'b0);
        load_checked({folder, "expected.hex"}, expected_needed, EXPECTED_WORDS, 1'b1);
        run_limit += 6 * (estimates_needed + expected_needed) + 1000 * program_length;
        $display("BENCH test %s seed %0d: %0d program words, %0d estimates, %0d coefficients",
                 test_name, seed, program_length, estimates_needed, expected_needed);

        // Power-up accesses across both resets, unless the program opens
        // with a READ_FIRST of its own
        wait (reg_reset_done);
        if (program_words[0][31:24] != OP_READ_FIRST) begin
            read_across_core_reset();
            wait (core_reset_done);
            read_across_reg_reset(pick(program_random, 1, 6));
            settle_pending = SETTLE_NONE;
        end
        wait (core_reset_done && reg_reset_done);
        run_program();

        // Figures
        $display("FIGURE cycles %0d", core_cycle);
        $display("FIGURE register_access_min %0d", access_min_seen);
        $display("FIGURE register_access_max %0d", access_max_seen);
        if (access_reset_count > 0)
            $display("BENCH %0d accesses across a core reset, %0d of them performed before it",
                     access_reset_count, access_reset_before);
        if (workload) begin
            if (symbol_cycles_seen == 0)
                fail("workload has no full symbol with coef_ready high");
            if (start_latency_seen == 0)
                fail("workload has no start taken without contention");
            $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
            $display("FIGURE start_latency %0d", start_latency_max);
        end
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
