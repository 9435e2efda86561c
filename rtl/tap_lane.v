// ----------------------------------------------------------------------
// tap_lane.v    Phase rotation and gain product of one tap
// ----------------------------------------------------------------------

module tap_lane #(
    parameter LANES = 4,
    parameter INDEX = 0
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 symbol_take,
    input  wire [7:0]           symbol_number,
    input  wire [LANES-1:0]     symbol_lanes,
    input  wire                 symbol_busy,

    input  wire                 issue_valid,
    input  wire [2:0]           issue_link,
    input  wire                 issue_next_subcarrier,

    input  wire [LANES-1:0]     lane_valid,
    input  wire [16*LANES-1:0]  lane_delay,
    input  wire [16*LANES-1:0]  lane_doppler,
    input  wire [8*LANES-1:0]   lane_reference,
    input  wire [224*LANES-1:0] lane_gains,

    output reg  signed [28:0]   product_i,
    output reg  signed [28:0]   product_q
);

    // ------------------------------------------------------------------
    // Lane parameters
    // ------------------------------------------------------------------

    wire        active;
    wire [15:0] delay;
    wire [15:0] doppler;
    wire [7:0]  reference;

    assign active    = symbol_lanes[INDEX] & lane_valid[INDEX];
    assign delay     = lane_delay[16*INDEX +: 16];
    assign doppler   = lane_doppler[16*INDEX +: 16];
    assign reference = lane_reference[8*INDEX +: 8];

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  take_seen;
    reg  gate_enable;
    reg  phase_start;
    reg  phase_ready;
    wire lane_clock;

    // The gate opens for the phase pipeline at every take, since the lane
    // parameters of the new bank are only visible in the cycle after it.
    always @(posedge clk) begin
        if (reset) begin
            take_seen   <= 1'b0;
            gate_enable <= 1'b1;
        end else begin
            take_seen   <= symbol_take;
            gate_enable <= symbol_take | phase_start | phase_ready | (symbol_busy & active);
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    // ------------------------------------------------------------------
    // Doppler phase
    // ------------------------------------------------------------------

    reg [7:0]  symbol_distance;
    reg [15:0] doppler_operand;
    reg [15:0] doppler_phase;
    reg [17:0] theta;

    always @(posedge lane_clock) begin
        if (reset) begin
            phase_start     <= 1'b0;
            symbol_distance <= 8'd0;
            doppler_operand <= 16'd0;
        end else begin
            phase_start     <= take_seen & active;
            symbol_distance <= symbol_number - reference;
            doppler_operand <= doppler;
        end
    end

    always @(posedge lane_clock) begin
        if (reset) begin
            phase_ready   <= 1'b0;
            doppler_phase <= 16'd0;
        end else begin
            phase_ready   <= phase_start;
            doppler_phase <= doppler_operand * symbol_distance;
        end
    end

    // Subcarrier phase. An inactive lane holds its phase, so that the sine
    // table, which synthesis moves ahead of its register, stays quiet.
    always @(posedge lane_clock) begin
        if (reset) begin
            theta <= 18'd0;
        end else if (phase_ready) begin
            theta <= {doppler_phase, 2'b00} + {2'b00, delay};
        end else if (issue_valid & issue_next_subcarrier & active) begin
            theta <= theta - {2'b00, delay};
        end
    end

    // ------------------------------------------------------------------
    // Sine, cosine and gain
    // ------------------------------------------------------------------

    reg                issue_held;
    reg  [2:0]         link_held;
    reg  signed [13:0] gain_i;
    reg  signed [13:0] gain_q;
    wire signed [13:0] cosine;
    wire signed [13:0] sine;
    wire [27:0]        gain_word;

    twiddle_rom twiddle (
        .clk    (lane_clock),
        .reset  (reset),
        .phase  (theta[17:8]),
        .cosine (cosine),
        .sine   (sine)
    );

    always @(posedge lane_clock) begin
        if (reset) begin
            issue_held <= 1'b0;
            link_held  <= 3'd0;
        end else begin
            issue_held <= issue_valid & active;
            link_held  <= issue_link;
        end
    end

    assign gain_word = lane_gains[224*INDEX + 28*link_held +: 28];

    // Zero gain
    always @(posedge lane_clock) begin
        if (reset | ~issue_held) begin
            gain_i <= 14'sd0;
            gain_q <= 14'sd0;
        end else begin
            gain_i <= gain_word[27:14];
            gain_q <= gain_word[13:0];
        end
    end

    // ------------------------------------------------------------------
    // Complex product
    // ------------------------------------------------------------------

    // Three real products replace four. I is gi (c + s) - s (gi + gq) and
    // Q is gi (c + s) + c (gq - gi), which equal gi c - gq s and gi s + gq c
    // exactly, since no sum is rounded.
    reg signed [13:0] gain_operand;
    reg signed [14:0] gain_sum;
    reg signed [14:0] gain_difference;
    reg signed [13:0] cosine_operand;
    reg signed [13:0] sine_operand;
    reg signed [14:0] twiddle_sum;

    always @(posedge lane_clock) begin
        if (reset) begin
            gain_operand    <= 14'sd0;
            gain_sum        <= 15'sd0;
            gain_difference <= 15'sd0;
            cosine_operand  <= 14'sd0;
            sine_operand    <= 14'sd0;
            twiddle_sum     <= 15'sd0;
        end else begin
            gain_operand    <= gain_i;
            gain_sum        <= gain_i + gain_q;
            gain_difference <= gain_q - gain_i;
            cosine_operand  <= cosine;
            sine_operand    <= sine;
            twiddle_sum     <= cosine + sine;
        end
    end

    // Each product is split into three partial products on five-bit slices
    // of its 15-bit operand, which the next stage adds together with the
    // sum or difference of the two products. This keeps the multiplier
    // stage short and lets synthesis build one carry-save tree per output.
    wire signed [5:0]  twiddle_low       = {1'b0, twiddle_sum[4:0]};
    wire signed [5:0]  twiddle_middle    = {1'b0, twiddle_sum[9:5]};
    wire signed [4:0]  twiddle_high      = twiddle_sum[14:10];
    wire signed [5:0]  sum_low           = {1'b0, gain_sum[4:0]};
    wire signed [5:0]  sum_middle        = {1'b0, gain_sum[9:5]};
    wire signed [4:0]  sum_high          = gain_sum[14:10];
    wire signed [5:0]  difference_low    = {1'b0, gain_difference[4:0]};
    wire signed [5:0]  difference_middle = {1'b0, gain_difference[9:5]};
    wire signed [4:0]  difference_high   = gain_difference[14:10];

    reg signed [19:0] common_low;
    reg signed [19:0] common_middle;
    reg signed [18:0] common_high;
    reg signed [19:0] sine_low;
    reg signed [19:0] sine_middle;
    reg signed [18:0] sine_high;
    reg signed [19:0] cosine_low;
    reg signed [19:0] cosine_middle;
    reg signed [18:0] cosine_high;

    always @(posedge lane_clock) begin
        if (reset) begin
            common_low    <= 20'sd0;
            common_middle <= 20'sd0;
            common_high   <= 19'sd0;
            sine_low      <= 20'sd0;
            sine_middle   <= 20'sd0;
            sine_high     <= 19'sd0;
            cosine_low    <= 20'sd0;
            cosine_middle <= 20'sd0;
            cosine_high   <= 19'sd0;
        end else begin
            common_low    <= gain_operand * twiddle_low;
            common_middle <= gain_operand * twiddle_middle;
            common_high   <= gain_operand * twiddle_high;
            sine_low      <= sine_operand * sum_low;
            sine_middle   <= sine_operand * sum_middle;
            sine_high     <= sine_operand * sum_high;
            cosine_low    <= cosine_operand * difference_low;
            cosine_middle <= cosine_operand * difference_middle;
            cosine_high   <= cosine_operand * difference_high;
        end
    end

    // Weighted partial products
    wire signed [28:0] common_term_low    = {{9{common_low[19]}}, common_low};
    wire signed [28:0] common_term_middle = {{4{common_middle[19]}}, common_middle, 5'd0};
    wire signed [28:0] common_term_high   = {common_high, 10'd0};
    wire signed [28:0] sine_term_low      = {{9{sine_low[19]}}, sine_low};
    wire signed [28:0] sine_term_middle   = {{4{sine_middle[19]}}, sine_middle, 5'd0};
    wire signed [28:0] sine_term_high     = {sine_high, 10'd0};
    wire signed [28:0] cosine_term_low    = {{9{cosine_low[19]}}, cosine_low};
    wire signed [28:0] cosine_term_middle = {{4{cosine_middle[19]}}, cosine_middle, 5'd0};
    wire signed [28:0] cosine_term_high   = {cosine_high, 10'd0};

    always @(posedge lane_clock) begin
        if (reset) begin
            product_i <= 29'sd0;
            product_q <= 29'sd0;
        end else begin
            product_i <= common_term_high + common_term_middle + common_term_low - sine_term_high - sine_term_middle - sine_term_low;
            product_q <= common_term_high + common_term_middle + common_term_low + cosine_term_high + cosine_term_middle + cosine_term_low;
        end
    end

endmodule
