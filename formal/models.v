// ----------------------------------------------------------------------
// models.v    Clock gate and SRAM models for the proofs
// ----------------------------------------------------------------------

// The proofs have one clock, so the gate passes it in every cycle and the
// gated registers load as often as their own enables allow.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    assign GCLK = CLK;

endmodule

// Behaves as the simulation model, read data being the word before the
// write. The array is one flat register rather than a memory, so that the
// state-matching assertions compare it whole and the solver can merge the
// two copies' read logic.
module fakeram_256x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [63:0]  wd_in,
    output reg  [63:0]  rd_out
);

    reg [16383:0] array;

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                array[64*addr_in +: 64] <= wd_in;
            end
            rd_out <= array[64*addr_in +: 64];
        end
    end

endmodule
