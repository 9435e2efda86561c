// ----------------------------------------------------------------------
// scan_tb.sv    Shift bench for the scan chains of the netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

    localparam CHAINS     = 16;
    localparam MAX_CYCLES = 16384;
    localparam PERIOD     = 10.0;

    reg               shift_clock;
    reg               reset_n;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    integer           cycles;
    integer           reset_cycle;
    integer           probe_cycle;
    integer           cycle;

    // Function inputs are held at X, so that any path from them into a
    // chain shows at scan_out
    muscovite dut (
        .clk_core    (shift_clock),
        .clk_reg     (shift_clock),
        .rst_core_n  (reset_n),
        .rst_reg_n   (reset_n),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .dmrs_valid  (1'bx),
        .dmrs_ready  (),
        .dmrs_first  (1'bx),
        .dmrs_symbol ({8{1'bx}}),
        .dmrs_i      ({16{1'bx}}),
        .dmrs_q      ({16{1'bx}}),
        .coef_start  (1'bx),
        .coef_symbol ({8{1'bx}}),
        .coef_valid  (),
        .coef_ready  (1'bx),
        .coef_first  (),
        .coef_last   (),
        .coef_i      (),
        .coef_q      (),
        .reg_req     (1'bx),
        .reg_write   (1'bx),
        .reg_addr    ({8{1'bx}}),
        .reg_wdata   ({32{1'bx}}),
        .reg_ack     (),
        .reg_rdata   ()
    );

    // Chain contents by position, written by the check for this netlist
    `include "scan_probes.svh"

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // scan_in changes and scan_out is sampled in the low phase, while
    // the lockup latch is transparent
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("reset_cycle=%d", reset_cycle)
                || !$value$plusargs("probe_cycle=%d", probe_cycle)) begin
            $display("SCAN error: +cycles, +reset_cycle and +probe_cycle are required");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN error: %0d cycles exceed %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemh("pattern.hex", pattern, 0, cycles - 1);

        shift_clock = 1'b0;
        reset_n     = 1'b1;
        scan_in     = {CHAINS{1'b0}};

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (cycle == reset_cycle) begin
                reset_n = 1'b0;
            end
            scan_in = pattern[cycle];
            #(PERIOD * 0.2);
            $display("OUT %0d %b", cycle, scan_out);
            if (cycle >= probe_cycle) begin
                show_state(cycle);
            end
            #(PERIOD * 0.3);
            shift_clock = 1'b1;
            #(PERIOD * 0.5);
            shift_clock = 1'b0;
        end

        $display("SCAN done %0d cycles", cycles);
        $finish;
    end

endmodule
