// ----------------------------------------------------------------------
// power_window.sv    Port recording of a testbench run for power
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module power_window;

    muscovite_tb bench ();

    // ------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------

    // The window opens at a core cycle (+window_cycle) or at the n-th
    // accepted dmrs_first (+window_occasion), and lasts +window_length
    // core cycles. The run stops when it closes.
    int    open_cycle;
    int    open_occasion;
    int    window_length;
    string stimulus_path;
    string response_path;
    int    stimulus_file;
    int    response_file;

    initial begin
        if (!$value$plusargs("window_cycle=%d", open_cycle))
            open_cycle = 0;
        if (!$value$plusargs("window_occasion=%d", open_occasion))
            open_occasion = 0;
        if (!$value$plusargs("window_length=%d", window_length))
            window_length = 0;
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            stimulus_path = "stimulus.txt";
        if (!$value$plusargs("response=%s", response_path))
            response_path = "response.txt";
        stimulus_file = $fopen(stimulus_path, "w");
        response_file = $fopen(response_path, "w");
        if (stimulus_file == 0 || response_file == 0)
            $fatal(1, "cannot open %s or %s", stimulus_path, response_path);
    end

    // ------------------------------------------------------------------
    // Recording
    // ------------------------------------------------------------------

    // Inputs in the order that the replay takes them apart
    wire [114:0] inputs = {
        bench.clk_core, bench.clk_reg, bench.rst_core_n, bench.rst_reg_n,
        bench.scan_en, bench.scan_in,
        bench.dmrs_valid, bench.dmrs_first, bench.dmrs_symbol, bench.dmrs_i, bench.dmrs_q,
        bench.coef_start, bench.coef_symbol, bench.coef_ready,
        bench.reg_req, bench.reg_write, bench.reg_addr, bench.reg_wdata
    };

    wire [68:0] outputs = {
        bench.dmrs_ready, bench.coef_valid, bench.coef_first, bench.coef_last,
        bench.coef_i, bench.coef_q, bench.reg_ack, bench.reg_rdata
    };

    always @(inputs)
        $fdisplay(stimulus_file, "%0d %h", $time, inputs);

    // Outputs are sampled before each rising edge takes effect
    always @(posedge bench.clk_core or posedge bench.clk_reg)
        $fdisplay(response_file, "%0d %h", $time, outputs);

    // ------------------------------------------------------------------
    // Port activity
    // ------------------------------------------------------------------

    int  cycle;
    int  occasions;
    bit  window_open;
    int  window_start;
    longint start_time;

    int  estimates;
    int  firsts_in;
    int  coefficients;
    int  symbol_firsts;
    int  symbol_lasts;
    int  requests;
    bit  last_request;

    initial begin
        cycle         = 0;
        occasions     = 0;
        window_open   = 1'b0;
        window_start  = 0;
        start_time    = 0;
        estimates     = 0;
        firsts_in     = 0;
        coefficients  = 0;
        symbol_firsts = 0;
        symbol_lasts  = 0;
        requests      = 0;
        last_request  = 1'b0;
    end

    always @(posedge bench.clk_core) begin
        cycle <= cycle + 1;
        if (bench.dmrs_valid && bench.dmrs_ready && bench.dmrs_first)
            occasions <= occasions + 1;

        if (window_open) begin
            if (bench.dmrs_valid && bench.dmrs_ready) begin
                estimates <= estimates + 1;
                if (bench.dmrs_first)
                    firsts_in <= firsts_in + 1;
            end
            if (bench.coef_valid && bench.coef_ready) begin
                coefficients <= coefficients + 1;
                if (bench.coef_first)
                    symbol_firsts <= symbol_firsts + 1;
                if (bench.coef_last)
                    symbol_lasts <= symbol_lasts + 1;
            end
            if (bench.reg_req && !last_request)
                requests <= requests + 1;
            last_request <= bench.reg_req;
        end
    end

    // ------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------

    always @(posedge bench.clk_core) begin
        if (!window_open && window_length > 0) begin
            if ((open_occasion > 0 && occasions == open_occasion) ||
                (open_occasion == 0 && cycle == open_cycle)) begin
                window_open  <= 1'b1;
                window_start <= cycle;
                start_time    = $time;
            end
        end else if (window_open && cycle == window_start + window_length) begin
            $display("WINDOW from_ps %0d to_ps %0d cycles %0d", start_time, $time, window_length);
            $display("WINDOW estimates %0d occasions %0d coefficients %0d symbol_firsts %0d symbol_lasts %0d requests %0d",
                     estimates, firsts_in, coefficients, symbol_firsts, symbol_lasts, requests);
            $fclose(stimulus_file);
            $fclose(response_file);
            $finish;
        end
    end

endmodule
