// ----------------------------------------------------------------------
// power_profile.v    Bin power accumulation into the profile SRAM
// ----------------------------------------------------------------------

module power_profile (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Readout stream
    input  wire         readout_valid,
    input  wire [7:0]   readout_word,
    input  wire [127:0] readout_data,
    input  wire         readout_first_link,
    input  wire         readout_last_link,
    input  wire         readout_active,

    input  wire [31:0]  config_detect,

    // Peak list
    output wire         peak_done,
    output wire [3:0]   peak_count,
    output wire [79:0]  peak_bins
);

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  [4:0] stage_valid;
    wire       detector_busy;
    reg        gate_enable;
    wire       gated_clk;

    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= readout_active | readout_valid | (stage_valid != 5'd0) | detector_busy;
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Word slot
    // ------------------------------------------------------------------

    // Readout words come exactly two cycles apart and are held for both, so
    // each is processed in its arrival cycle, its profile read falls two
    // cycles later and its write seven, and reads and writes alternate.
    wire       word_issue   = readout_valid;
    wire       word_first   = readout_first_link;
    wire       word_last    = readout_last_link;
    wire [7:0] word_address = readout_word;

    // Slot tags: bit k marks a word k + 1 cycles after its slot
    reg [4:0]  stage_first;
    reg [4:0]  stage_last;
    reg [39:0] stage_address;

    always @(posedge gated_clk) begin
        if (reset) begin
            stage_valid   <= 5'd0;
            stage_first   <= 5'd0;
            stage_last    <= 5'd0;
            stage_address <= 40'd0;
        end else begin
            stage_valid   <= {stage_valid[3:0], word_issue};
            stage_first   <= {stage_first[3:0], word_first};
            stage_last    <= {stage_last[3:0], word_last};
            stage_address <= {stage_address[31:0], word_address};
        end
    end

    wire [7:0] write_address = stage_address[39:32];

    // ------------------------------------------------------------------
    // Bin power
    // ------------------------------------------------------------------

    // Bins 0 and 1 enter the squarers after the slot cycle, bins 2 and 3 one
    // cycle later from a copy, since the next word may then be arriving.
    reg signed [15:0] real0;
    reg signed [15:0] imag0;
    reg signed [15:0] real1;
    reg signed [15:0] imag1;
    reg        [63:0] upper_bins;

    always @(posedge gated_clk) begin
        if (reset) begin
            real0      <= 16'sd0;
            imag0      <= 16'sd0;
            real1      <= 16'sd0;
            imag1      <= 16'sd0;
            upper_bins <= 64'd0;
        end else if (word_issue) begin
            real0      <= readout_data[31:16];
            imag0      <= readout_data[15:0];
            real1      <= readout_data[63:48];
            imag1      <= readout_data[47:32];
            upper_bins <= readout_data[127:64];
        end else begin
            real0 <= upper_bins[31:16];
            imag0 <= upper_bins[15:0];
            real1 <= upper_bins[63:48];
            imag1 <= upper_bins[47:32];
        end
    end

    // Each square is split on the operand's signed high byte h and unsigned
    // low byte l, x^2 = h^2 2^16 + h l 2^9 + l^2, so the first stage holds
    // three byte-wide products and the second adds them.
    wire signed [7:0] real0_high = real0[15:8];
    wire signed [8:0] real0_low  = {1'b0, real0[7:0]};
    wire signed [7:0] imag0_high = imag0[15:8];
    wire signed [8:0] imag0_low  = {1'b0, imag0[7:0]};
    wire signed [7:0] real1_high = real1[15:8];
    wire signed [8:0] real1_low  = {1'b0, real1[7:0]};
    wire signed [7:0] imag1_high = imag1[15:8];
    wire signed [8:0] imag1_low  = {1'b0, imag1[7:0]};

    reg signed [15:0] real0_high_square;
    reg signed [16:0] real0_cross;
    reg        [15:0] real0_low_square;
    reg signed [15:0] imag0_high_square;
    reg signed [16:0] imag0_cross;
    reg        [15:0] imag0_low_square;
    reg signed [15:0] real1_high_square;
    reg signed [16:0] real1_cross;
    reg        [15:0] real1_low_square;
    reg signed [15:0] imag1_high_square;
    reg signed [16:0] imag1_cross;
    reg        [15:0] imag1_low_square;
    reg signed [31:0] square_real0;
    reg signed [31:0] square_imag0;
    reg signed [31:0] square_real1;
    reg signed [31:0] square_imag1;
    reg        [28:0] power0;
    reg        [28:0] power1;

    wire [31:0] real0_high_term  = {real0_high_square, 16'd0};
    wire [31:0] real0_cross_term = {{6{real0_cross[16]}}, real0_cross, 9'd0};
    wire [31:0] real0_low_term   = {16'd0, real0_low_square};
    wire [31:0] imag0_high_term  = {imag0_high_square, 16'd0};
    wire [31:0] imag0_cross_term = {{6{imag0_cross[16]}}, imag0_cross, 9'd0};
    wire [31:0] imag0_low_term   = {16'd0, imag0_low_square};
    wire [31:0] real1_high_term  = {real1_high_square, 16'd0};
    wire [31:0] real1_cross_term = {{6{real1_cross[16]}}, real1_cross, 9'd0};
    wire [31:0] real1_low_term   = {16'd0, real1_low_square};
    wire [31:0] imag1_high_term  = {imag1_high_square, 16'd0};
    wire [31:0] imag1_cross_term = {{6{imag1_cross[16]}}, imag1_cross, 9'd0};
    wire [31:0] imag1_low_term   = {16'd0, imag1_low_square};

    wire [31:0] sum0 = square_real0 + square_imag0;
    wire [31:0] sum1 = square_real1 + square_imag1;

    always @(posedge gated_clk) begin
        if (reset) begin
            real0_high_square <= 16'sd0;
            real0_cross       <= 17'sd0;
            real0_low_square  <= 16'd0;
            imag0_high_square <= 16'sd0;
            imag0_cross       <= 17'sd0;
            imag0_low_square  <= 16'd0;
            real1_high_square <= 16'sd0;
            real1_cross       <= 17'sd0;
            real1_low_square  <= 16'd0;
            imag1_high_square <= 16'sd0;
            imag1_cross       <= 17'sd0;
            imag1_low_square  <= 16'd0;
            square_real0      <= 32'sd0;
            square_imag0      <= 32'sd0;
            square_real1      <= 32'sd0;
            square_imag1      <= 32'sd0;
            power0            <= 29'd0;
            power1            <= 29'd0;
        end else begin
            real0_high_square <= real0_high * real0_high;
            real0_cross       <= real0_high * real0_low;
            real0_low_square  <= real0[7:0] * real0[7:0];
            imag0_high_square <= imag0_high * imag0_high;
            imag0_cross       <= imag0_high * imag0_low;
            imag0_low_square  <= imag0[7:0] * imag0[7:0];
            real1_high_square <= real1_high * real1_high;
            real1_cross       <= real1_high * real1_low;
            real1_low_square  <= real1[7:0] * real1[7:0];
            imag1_high_square <= imag1_high * imag1_high;
            imag1_cross       <= imag1_high * imag1_low;
            imag1_low_square  <= imag1[7:0] * imag1[7:0];
            square_real0      <= real0_high_term + real0_cross_term + real0_low_term;
            square_imag0      <= imag0_high_term + imag0_cross_term + imag0_low_term;
            square_real1      <= real1_high_term + real1_cross_term + real1_low_term;
            square_imag1      <= imag1_high_term + imag1_cross_term + imag1_low_term;
            power0            <= sum0[31:3];
            power1            <= sum1[31:3];
        end
    end

    // ------------------------------------------------------------------
    // Profile SRAM
    // ------------------------------------------------------------------

    // Read at slot + 2, powers of bins 0-1 at slot + 4 and of bins 2-3 at
    // slot + 5. The write data register doubles as the accumulator: bins 0
    // and 1 are summed at slot + 5 while the read word is still held, and
    // bins 2 and 3 at slot + 6 onto their copy. The write lands at slot + 7.
    wire        detector_read;
    wire [7:0]  detector_address;

    reg          profile_chip_enable;
    reg          profile_write_enable;
    reg  [7:0]   profile_address;
    reg  [127:0] profile_write_data;
    reg          profile_returned;
    reg  [127:0] profile_read;
    wire [127:0] profile_read_data;

    wire read_now        = word_issue & ~word_first;
    wire low_sum_now     = stage_valid[3];
    wire high_sum_now    = stage_valid[4];
    wire write_now       = stage_valid[4];
    wire low_first       = stage_first[3];
    wire high_first      = stage_first[4];

    wire [31:0] low_sum0  = profile_read[31:0] + {3'd0, power0};
    wire [31:0] low_sum1  = profile_read[63:32] + {3'd0, power1};
    wire [31:0] high_sum0 = profile_write_data[95:64] + {3'd0, power0};
    wire [31:0] high_sum1 = profile_write_data[127:96] + {3'd0, power1};

    always @(posedge gated_clk) begin
        if (reset) begin
            profile_chip_enable  <= 1'b0;
            profile_write_enable <= 1'b0;
            profile_address      <= 8'd0;
            profile_write_data   <= 128'd0;
            profile_returned     <= 1'b0;
        end else begin
            profile_chip_enable  <= read_now | write_now | detector_read;
            profile_write_enable <= write_now;
            profile_returned     <= profile_chip_enable & ~profile_write_enable;
            if (write_now) begin
                profile_address <= write_address;
            end else if (read_now) begin
                profile_address <= word_address;
            end else begin
                profile_address <= detector_address;
            end
            if (low_sum_now) begin
                if (low_first) begin
                    profile_write_data <= {64'd0, 3'd0, power1, 3'd0, power0};
                end else begin
                    profile_write_data <= {profile_read[127:64], low_sum1, low_sum0};
                end
            end else if (high_sum_now) begin
                if (high_first) begin
                    profile_write_data[127:64] <= {3'd0, power1, 3'd0, power0};
                end else begin
                    profile_write_data[127:64] <= {high_sum1, high_sum0};
                end
            end
        end
    end

    sram_256x128 profile (
        .clk          (gated_clk),
        .scan_en      (scan_en),
        .chip_enable  (profile_chip_enable),
        .write_enable (profile_write_enable),
        .address      (profile_address),
        .write_data   (profile_write_data),
        .read_data    (profile_read_data)
    );

    always @(posedge gated_clk) begin
        if (reset) begin
            profile_read <= 128'd0;
        end else if (profile_returned) begin
            profile_read <= profile_read_data;
        end
    end

    // ------------------------------------------------------------------
    // Detector
    // ------------------------------------------------------------------

    // The scan starts once the last word of the occasion's last link has
    // been handed to the SRAM, so its first read follows that write.
    reg scan_start;

    always @(posedge gated_clk) begin
        if (reset) begin
            scan_start <= 1'b0;
        end else begin
            scan_start <= write_now & stage_last[4] & (write_address == 8'd255);
        end
    end

    tap_detector detector (
        .clk           (gated_clk),
        .reset         (reset),
        .scan_start    (scan_start),
        .config_detect (config_detect),
        .read_request  (detector_read),
        .read_address  (detector_address),
        .read_data     (profile_read),
        .busy          (detector_busy),
        .peak_done     (peak_done),
        .peak_count    (peak_count),
        .peak_bins     (peak_bins)
    );

endmodule
