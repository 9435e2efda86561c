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
    output wire signed [33:0] accumulator
);

    // The product is formed over eight cycles, two multiplier bits at a
    // time, because a 17 x 16 product in one cycle exceeds the stage budget
    // at the slow corner. The tracker has thousands of cycles per link.
    // The accumulator holds its final value two cycles after the last step.

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    reg [33:0] multiplicand;
    reg [14:0] multiplier;
    reg        negate;
    reg [3:0]  steps_left;

    wire [33:0] loaded_multiplicand = load_scale ? {{13{operand_a[16]}}, operand_a, 4'd0} :
                                                   {{17{operand_a[16]}}, operand_a};
    wire        stepping            = (steps_left != 4'd0);

    always @(posedge clk) begin
        if (reset) begin
            multiplicand <= 34'd0;
            multiplier   <= 15'd0;
            negate       <= 1'b0;
            steps_left   <= 4'd0;
        end else if (load) begin
            multiplicand <= loaded_multiplicand;
            multiplier   <= operand_b[15:1];
            negate       <= load_negate;
            steps_left   <= 4'd8;
        end else if (stepping) begin
            multiplicand <= {multiplicand[31:0], 2'b00};
            multiplier   <= {{2{multiplier[14]}}, multiplier[14:2]};
            steps_left   <= steps_left - 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Booth digit
    // ------------------------------------------------------------------

    // Digit from multiplier bits 2k+1, 2k and 2k-1: 0, +-1 or +-2 times
    // the multiplicand, with the sign turned for a subtracted product. The
    // digit is decoded a cycle ahead, so that the adder starts from
    // registers, and the multiplier register holds only the bits still to
    // come.
    reg        digit_zero;
    reg        digit_double;
    reg        digit_carry;

    wire [2:0] next_digit    = load ? {operand_b[1:0], 1'b0} : multiplier[2:0];
    wire       next_negate   = load ? load_negate : negate;
    wire       next_zero     = (next_digit == 3'b000) | (next_digit == 3'b111);
    wire       next_double   = (next_digit == 3'b011) | (next_digit == 3'b100);
    wire       next_carry    = (next_digit[2] ^ next_negate) & ~next_zero;

    always @(posedge clk) begin
        if (reset) begin
            digit_zero   <= 1'b1;
            digit_double <= 1'b0;
            digit_carry  <= 1'b0;
        end else if (load | stepping) begin
            digit_zero   <= next_zero;
            digit_double <= next_double;
            digit_carry  <= next_carry;
        end
    end

    wire [33:0] digit_value = digit_zero   ? 34'd0 :
                              digit_double ? {multiplicand[32:0], 1'b0} : multiplicand;
    wire [33:0] digit_term  = digit_carry ? ~digit_value : digit_value;

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    // The sum is kept as two 17-bit halves. The high half of each step is
    // added one cycle after its low half, with the carry held between, so
    // that no cycle has more than a 17-bit add.
    reg  [16:0] accumulator_low;
    reg  [16:0] accumulator_high;
    reg  [16:0] term_high;
    reg         carry_low;
    reg         high_pending;

    wire [18:0] low_sum  = {1'b0, accumulator_low, 1'b1} + {1'b0, digit_term[16:0], digit_carry};
    wire [17:0] high_sum = {accumulator_high, 1'b1} + {term_high, carry_low};
    wire [33:0] shifted_twelve  = {{12{accumulator_high[16]}}, accumulator_high, accumulator_low[16:12]};
    wire [33:0] shifted_sixteen = {{16{accumulator_high[16]}}, accumulator_high, accumulator_low[16]};

    always @(posedge clk) begin
        if (reset | (load & load_clear)) begin
            accumulator_low <= 17'd0;
        end else if (shift_twelve) begin
            accumulator_low <= shifted_twelve[16:0];
        end else if (shift_sixteen) begin
            accumulator_low <= shifted_sixteen[16:0];
        end else if (stepping) begin
            accumulator_low <= low_sum[17:1];
        end
    end

    always @(posedge clk) begin
        if (reset | (load & load_clear)) begin
            accumulator_high <= 17'd0;
        end else if (shift_twelve) begin
            accumulator_high <= shifted_twelve[33:17];
        end else if (shift_sixteen) begin
            accumulator_high <= shifted_sixteen[33:17];
        end else if (high_pending) begin
            accumulator_high <= high_sum[17:1];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            term_high    <= 17'd0;
            carry_low    <= 1'b0;
            high_pending <= 1'b0;
        end else begin
            term_high    <= digit_term[33:17];
            carry_low    <= low_sum[18];
            high_pending <= stepping;
        end
    end

    assign accumulator = {accumulator_high, accumulator_low};

endmodule
