// ----------------------------------------------------------------------
// power_replay.sv    Netlist replay of recorded ports with activity
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module power_replay;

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
    // Options
    // ------------------------------------------------------------------

    string   stimulus_path;
    string   response_path;
    string   saif_path;
    longint  from_ps;
    longint  to_ps;
    int      stimulus_file;
    int      response_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            stimulus_path = "stimulus.txt";
        if (!$value$plusargs("response=%s", response_path))
            response_path = "response.txt";
        if (!$value$plusargs("saif=%s", saif_path))
            saif_path = "activity.saif";
        if (!$value$plusargs("from_ps=%d", from_ps))
            from_ps = 0;
        if (!$value$plusargs("to_ps=%d", to_ps))
            to_ps = 0;
        stimulus_file = $fopen(stimulus_path, "r");
        response_file = $fopen(response_path, "r");
        if (stimulus_file == 0 || response_file == 0)
            $fatal(1, "cannot open %s or %s", stimulus_path, response_path);
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // Clocks change at once and the other inputs after the edge, as the
    // testbench drives them, so every flop samples the old values.
    longint       event_ps;
    logic [114:0] inputs;
    logic [112:0] held;
    int           stimulus_lines;

    // A delayed assignment in an initial block would act at once, so the
    // other inputs follow the held value from a block of their own
    always @(held)
        {rst_core_n, rst_reg_n, scan_en, scan_in,
         dmrs_valid, dmrs_first, dmrs_symbol, dmrs_i, dmrs_q,
         coef_start, coef_symbol, coef_ready,
         reg_req, reg_write, reg_addr, reg_wdata} <= held;

    initial begin
        stimulus_lines = 0;
        clk_core       = 1'b0;
        clk_reg        = 1'b0;
        held           = '0;
        while ($fscanf(stimulus_file, "%d %h\n", event_ps, inputs) == 2) begin
            if (event_ps > $time)
                #(event_ps - $time);
            stimulus_lines += 1;
            clk_core = inputs[114];
            clk_reg  = inputs[113];
            held     = inputs[112:0];
        end
        $display("REPLAY stimulus ended at %0d ps after %0d lines", $time, stimulus_lines);

        // The recording stops at the edge that closes the window
        if (to_ps <= from_ps) begin
            $display("REPLAY mismatches %0d of %0d samples", mismatches, samples);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------

    // The first microsecond is left out, before either reset has acted
    localparam longint SETTLE_PS = 1000000;

    longint      response_ps;
    logic [68:0] expected;
    int          samples;
    int          mismatches;

    initial begin
        samples    = 0;
        mismatches = 0;
    end

    always @(posedge clk_core or posedge clk_reg) begin
        if ($fscanf(response_file, "%d %h\n", response_ps, expected) == 2) begin
            if (response_ps != $time) begin
                mismatches += 1;
                if (mismatches <= 5)
                    $display("REPLAY edge at %0d ps, recorded at %0d ps", $time, response_ps);
            end else if (response_ps >= SETTLE_PS) begin
                samples += 1;
                if ({dmrs_ready, coef_valid, coef_first, coef_last, coef_i, coef_q, reg_ack, reg_rdata} !== expected) begin
                    mismatches += 1;
                    if (mismatches <= 5)
                        $display("REPLAY outputs differ at %0d ps", response_ps);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Activity window
    // ------------------------------------------------------------------

    initial begin
        if (to_ps > from_ps) begin
            #(from_ps);
            $dumpfile(saif_path);
            $dumpvars(0, dut);
            #(to_ps - from_ps);
            $display("REPLAY window %0d to %0d ps", from_ps, $time);
            $display("REPLAY mismatches %0d of %0d samples", mismatches, samples);
            $finish;
        end
    end

endmodule
