// ----------------------------------------------------------------------
// tracker_arithmetic.v    Serial radix-4 multiply-accumulate of the tracker
// ----------------------------------------------------------------------

module tracker_arithmetic (
    input  wire               clk,
    input  wire               reset,
    input  wire               load,
    input  wire               load_clear,
    input  wire               load_negate,
    input  wire               load_scale,
    input  wire signed [16:0] operand_a,
    input  wire signed [15:0] operand_b,
    input  wire               shift_twelve,
    input  wire               shift_sixteen,
    output reg  signed [33:0] accumulator
);

    // The product is formed over eight cycles, two multiplier bits at a
    // time, because a 17 x 16 product in one cycle exceeds the stage budget
    // at the slow corner. The tracker has thousands of cycles per link.

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    reg [33:0] multiplicand;
    reg [16:0] multiplier;
    reg        negate;
    reg [3:0]  steps_left;

    wire [33:0] loaded_multiplicand = load_scale ? {{13{operand_a[16]}}, operand_a, 4'd0} :
                                                   {{17{operand_a[16]}}, operand_a};

    always @(posedge clk) begin
        if (reset) begin
            multiplicand <= 34'd0;
            multiplier   <= 17'd0;
            negate       <= 1'b0;
            steps_left   <= 4'd0;
        end else if (load) begin
            multiplicand <= loaded_multiplicand;
            multiplier   <= {operand_b, 1'b0};
            negate       <= load_negate;
            steps_left   <= 4'd8;
        end else if (steps_left != 4'd0) begin
            multiplicand <= {multiplicand[31:0], 2'b00};
            multiplier   <= {{2{multiplier[16]}}, multiplier[16:2]};
            steps_left   <= steps_left - 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Booth digit
    // ------------------------------------------------------------------

    // Digit from multiplier bits 2k+1, 2k and 2k-1: 0, +-1 or +-2 times
    // the multiplicand, with the sign turned for a subtracted product.
    wire [2:0]  digit         = multiplier[2:0];
    wire        digit_double  = (digit == 3'b011) | (digit == 3'b100);
    wire        digit_zero    = (digit == 3'b000) | (digit == 3'b111);
    wire        digit_minus   = digit[2] ^ negate;
    wire [33:0] digit_value   = digit_zero   ? 34'd0 :
                                digit_double ? {multiplicand[32:0], 1'b0} : multiplicand;
    wire        digit_carry   = digit_minus & ~digit_zero;
    wire [33:0] digit_term    = digit_carry ? ~digit_value : digit_value;

    // One adder with the carry in its lowest bit, so that synthesis maps a
    // single carry tree rather than two chained adders
    wire [34:0] digit_sum     = {accumulator, 1'b1} + {digit_term, digit_carry};

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            accumulator <= 34'sd0;
        end else if (load & load_clear) begin
            accumulator <= 34'sd0;
        end else if (shift_twelve) begin
            accumulator <= accumulator >>> 12;
        end else if (shift_sixteen) begin
            accumulator <= accumulator >>> 16;
        end else if (steps_left != 4'd0) begin
            accumulator <= digit_sum[34:1];
        end
    end

endmodule
