// ----------------------------------------------------------------------
// tracker_arithmetic.v    Tracker multiply-accumulate with two product stages
// ----------------------------------------------------------------------

module tracker_arithmetic (
    input  wire               clk,
    input  wire               reset,
    input  wire               issue,
    input  wire               issue_clear,
    input  wire               issue_negate,
    input  wire               issue_scale,
    input  wire signed [16:0] operand_a,
    input  wire signed [15:0] operand_b,
    input  wire               shift_twelve,
    input  wire               shift_sixteen,
    output reg  signed [33:0] accumulator
);

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    reg signed [16:0] factor_a;
    reg signed [15:0] factor_b;
    reg [3:0]         control_operand;

    always @(posedge clk) begin
        if (reset) begin
            factor_a <= 17'sd0;
            factor_b <= 16'sd0;
        end else if (issue) begin
            factor_a <= operand_a;
            factor_b <= operand_b;
        end
    end

    // ------------------------------------------------------------------
    // Product stages
    // ------------------------------------------------------------------

    reg signed [32:0] product_first;
    reg signed [32:0] product_second;
    reg [3:0]         control_first;
    reg [3:0]         control_second;

    always @(posedge clk) begin
        if (reset) begin
            product_first  <= 33'sd0;
            product_second <= 33'sd0;
        end else begin
            product_first  <= factor_a * factor_b;
            product_second <= product_first;
        end
    end

    // Valid, clear, negate and scale travel with the product
    always @(posedge clk) begin
        if (reset) begin
            control_operand <= 4'b0000;
            control_first   <= 4'b0000;
            control_second  <= 4'b0000;
        end else begin
            control_operand <= {issue, issue_clear, issue_negate, issue_scale};
            control_first   <= control_operand;
            control_second  <= control_first;
        end
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    wire               add_valid  = control_second[3];
    wire               add_clear  = control_second[2];
    wire               add_negate = control_second[1];
    wire               add_scale  = control_second[0];
    wire signed [33:0] add_product = add_scale ? {product_second[29:0], 4'd0} : {product_second[32], product_second};
    wire signed [33:0] add_base   = add_clear ? 34'sd0 : accumulator;
    wire signed [33:0] add_term   = add_negate ? ~add_product : add_product;
    wire signed [33:0] add_carry  = {33'd0, add_negate};

    // The shifts and the scale let a product wider than the multiplier be
    // formed from a high and a low half, with the low half rounded down.
    always @(posedge clk) begin
        if (reset) begin
            accumulator <= 34'sd0;
        end else if (shift_twelve) begin
            accumulator <= accumulator >>> 12;
        end else if (shift_sixteen) begin
            accumulator <= accumulator >>> 16;
        end else if (add_valid) begin
            accumulator <= add_base + add_term + add_carry;
        end
    end

endmodule
