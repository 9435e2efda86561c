// ----------------------------------------------------------------------
// fft_butterfly.v    Radix-2 complex butterfly with stage scaling
// ----------------------------------------------------------------------

module fft_butterfly (
    input  wire               clk,
    input  wire               reset,
    input  wire               operand_valid,
    input  wire signed [15:0] upper_real_in,
    input  wire signed [15:0] upper_imag_in,
    input  wire signed [15:0] lower_real_in,
    input  wire signed [15:0] lower_imag_in,
    input  wire signed [13:0] cosine,
    input  wire signed [13:0] sine,
    output reg  signed [15:0] upper_real,
    output reg  signed [15:0] upper_imag,
    output reg  signed [15:0] lower_real,
    output reg  signed [15:0] lower_imag,
    output reg                clamped
);

    // Operand registers
    reg               valid_operand;
    reg signed [15:0] upper_real_operand;
    reg signed [15:0] upper_imag_operand;
    reg signed [15:0] lower_real_operand;
    reg signed [15:0] lower_imag_operand;

    always @(posedge clk) begin
        if (reset) begin
            valid_operand      <= 1'b0;
            upper_real_operand <= 16'sd0;
            upper_imag_operand <= 16'sd0;
            lower_real_operand <= 16'sd0;
            lower_imag_operand <= 16'sd0;
        end else begin
            valid_operand      <= operand_valid;
            upper_real_operand <= upper_real_in;
            upper_imag_operand <= upper_imag_in;
            lower_real_operand <= lower_real_in;
            lower_imag_operand <= lower_imag_in;
        end
    end

    // Twiddle products, two stages
    // Each product is split on the lower point's high and low bytes, so the
    // first stage holds two 8-bit-wide products and the second adds them.
    wire signed [7:0] lower_real_high = lower_real_operand[15:8];
    wire signed [8:0] lower_real_low  = {1'b0, lower_real_operand[7:0]};
    wire signed [7:0] lower_imag_high = lower_imag_operand[15:8];
    wire signed [8:0] lower_imag_low  = {1'b0, lower_imag_operand[7:0]};

    reg               valid_product;
    reg               valid_delayed;
    reg signed [21:0] real_cosine_high;
    reg signed [22:0] real_cosine_low;
    reg signed [21:0] imag_sine_high;
    reg signed [22:0] imag_sine_low;
    reg signed [21:0] real_sine_high;
    reg signed [22:0] real_sine_low;
    reg signed [21:0] imag_cosine_high;
    reg signed [22:0] imag_cosine_low;
    reg signed [29:0] real_cosine;
    reg signed [29:0] imag_sine;
    reg signed [29:0] real_sine;
    reg signed [29:0] imag_cosine;
    reg signed [15:0] upper_real_first;
    reg signed [15:0] upper_imag_first;
    reg signed [15:0] upper_real_second;
    reg signed [15:0] upper_imag_second;

    wire signed [29:0] real_cosine_shifted = {real_cosine_high, 8'd0};
    wire signed [29:0] imag_sine_shifted   = {imag_sine_high, 8'd0};
    wire signed [29:0] real_sine_shifted   = {real_sine_high, 8'd0};
    wire signed [29:0] imag_cosine_shifted = {imag_cosine_high, 8'd0};

    always @(posedge clk) begin
        if (reset) begin
            valid_product     <= 1'b0;
            valid_delayed     <= 1'b0;
            real_cosine_high  <= 22'sd0;
            real_cosine_low   <= 23'sd0;
            imag_sine_high    <= 22'sd0;
            imag_sine_low     <= 23'sd0;
            real_sine_high    <= 22'sd0;
            real_sine_low     <= 23'sd0;
            imag_cosine_high  <= 22'sd0;
            imag_cosine_low   <= 23'sd0;
            real_cosine       <= 30'sd0;
            imag_sine         <= 30'sd0;
            real_sine         <= 30'sd0;
            imag_cosine       <= 30'sd0;
            upper_real_first  <= 16'sd0;
            upper_imag_first  <= 16'sd0;
            upper_real_second <= 16'sd0;
            upper_imag_second <= 16'sd0;
        end else begin
            valid_product     <= valid_operand;
            valid_delayed     <= valid_product;
            real_cosine_high  <= lower_real_high * cosine;
            real_cosine_low   <= lower_real_low * cosine;
            imag_sine_high    <= lower_imag_high * sine;
            imag_sine_low     <= lower_imag_low * sine;
            real_sine_high    <= lower_real_high * sine;
            real_sine_low     <= lower_real_low * sine;
            imag_cosine_high  <= lower_imag_high * cosine;
            imag_cosine_low   <= lower_imag_low * cosine;
            real_cosine       <= real_cosine_shifted + {{7{real_cosine_low[22]}}, real_cosine_low};
            imag_sine         <= imag_sine_shifted + {{7{imag_sine_low[22]}}, imag_sine_low};
            real_sine         <= real_sine_shifted + {{7{real_sine_low[22]}}, real_sine_low};
            imag_cosine       <= imag_cosine_shifted + {{7{imag_cosine_low[22]}}, imag_cosine_low};
            upper_real_first  <= upper_real_operand;
            upper_imag_first  <= upper_imag_operand;
            upper_real_second <= upper_real_first;
            upper_imag_second <= upper_imag_first;
        end
    end

    // Rotated lower point, scaled back by 2^12
    wire signed [30:0] rotated_real = real_cosine - imag_sine;
    wire signed [30:0] rotated_imag = real_sine + imag_cosine;

    reg               valid_turn;
    reg signed [18:0] turn_real;
    reg signed [18:0] turn_imag;
    reg signed [15:0] upper_real_third;
    reg signed [15:0] upper_imag_third;

    always @(posedge clk) begin
        if (reset) begin
            valid_turn       <= 1'b0;
            turn_real        <= 19'sd0;
            turn_imag        <= 19'sd0;
            upper_real_third <= 16'sd0;
            upper_imag_third <= 16'sd0;
        end else begin
            valid_turn       <= valid_delayed;
            turn_real        <= rotated_real[30:12];
            turn_imag        <= rotated_imag[30:12];
            upper_real_third <= upper_real_second;
            upper_imag_third <= upper_imag_second;
        end
    end

    // Sum and difference, halved
    wire signed [19:0] upper_real_wide = {{4{upper_real_third[15]}}, upper_real_third};
    wire signed [19:0] upper_imag_wide = {{4{upper_imag_third[15]}}, upper_imag_third};
    wire signed [19:0] turn_real_wide  = {turn_real[18], turn_real};
    wire signed [19:0] turn_imag_wide  = {turn_imag[18], turn_imag};

    wire signed [19:0] sum_real        = upper_real_wide + turn_real_wide;
    wire signed [19:0] sum_imag        = upper_imag_wide + turn_imag_wide;
    wire signed [19:0] difference_real = upper_real_wide - turn_real_wide;
    wire signed [19:0] difference_imag = upper_imag_wide - turn_imag_wide;

    wire signed [18:0] half_sum_real        = sum_real[19:1];
    wire signed [18:0] half_sum_imag        = sum_imag[19:1];
    wire signed [18:0] half_difference_real = difference_real[19:1];
    wire signed [18:0] half_difference_imag = difference_imag[19:1];

    // Saturation to 16 bits
    function [16:0] saturate;
        input [18:0] value;
        begin
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
                saturate = {1'b0, value[15:0]};
            end else if (value[18]) begin
                saturate = {1'b1, 16'h8000};
            end else begin
                saturate = {1'b1, 16'h7fff};
            end
        end
    endfunction

    wire [16:0] upper_real_saturated = saturate(half_sum_real);
    wire [16:0] upper_imag_saturated = saturate(half_sum_imag);
    wire [16:0] lower_real_saturated = saturate(half_difference_real);
    wire [16:0] lower_imag_saturated = saturate(half_difference_imag);

    wire any_clamp = upper_real_saturated[16] | upper_imag_saturated[16] | lower_real_saturated[16] | lower_imag_saturated[16];

    always @(posedge clk) begin
        if (reset) begin
            upper_real <= 16'sd0;
            upper_imag <= 16'sd0;
            lower_real <= 16'sd0;
            lower_imag <= 16'sd0;
            clamped    <= 1'b0;
        end else begin
            upper_real <= upper_real_saturated[15:0];
            upper_imag <= upper_imag_saturated[15:0];
            lower_real <= lower_real_saturated[15:0];
            lower_imag <= lower_imag_saturated[15:0];
            clamped    <= valid_turn & any_clamp;
        end
    end

endmodule
