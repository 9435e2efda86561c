// ----------------------------------------------------------------------
// twiddle_rom.v    Registered cosine and sine from the quarter wave
// ----------------------------------------------------------------------

module twiddle_rom (
    input  wire               clk,
    input  wire               reset,
    input  wire [9:0]         phase,
    output reg  signed [13:0] cosine,
    output reg  signed [13:0] sine
);

    // Quarter-wave table
    function [12:0] quarter_wave;
        input [8:0] index;
        reg   [12:0] value;
        begin
            case (index)
                `include "quarter_wave.vh"
            endcase
            quarter_wave = value;
        end
    endfunction

    // Direct and mirrored lookups
    wire [1:0]  quadrant     = phase[9:8];
    wire [8:0]  index        = {1'b0, phase[7:0]};
    wire [8:0]  mirror       = 9'd256 - index;
    wire [12:0] direct_value = quarter_wave(index);
    wire [12:0] mirror_value = quarter_wave(mirror);

    // Quadrant folding
    wire [12:0] cosine_magnitude = quadrant[0] ? direct_value : mirror_value;
    wire [12:0] sine_magnitude   = quadrant[0] ? mirror_value : direct_value;
    wire        cosine_negative  = quadrant[1] ^ quadrant[0];
    wire        sine_negative    = quadrant[1];

    wire signed [13:0] cosine_positive = {1'b0, cosine_magnitude};
    wire signed [13:0] sine_positive   = {1'b0, sine_magnitude};
    wire signed [13:0] cosine_value    = cosine_negative ? -cosine_positive : cosine_positive;
    wire signed [13:0] sine_value      = sine_negative ? -sine_positive : sine_positive;

    always @(posedge clk) begin
        if (reset) begin
            cosine <= 14'sd0;
            sine   <= 14'sd0;
        end else begin
            cosine <= cosine_value;
            sine   <= sine_value;
        end
    end

endmodule
