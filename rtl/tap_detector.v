// ----------------------------------------------------------------------
// tap_detector.v    Peak search over the power profile
// ----------------------------------------------------------------------

module tap_detector (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_start,
    input  wire [31:0]  config_detect,

    // Profile read port
    output wire         read_request,
    output wire [7:0]   read_address,
    input  wire [127:0] read_data,

    output wire         busy,
    output reg          peak_done,
    output reg  [3:0]   peak_count,
    output wire [79:0]  peak_bins
);

    // Steps of a pass. Word w is read in step 2w and held by the profile in
    // steps 2w + 3 and 2w + 4, so two bins are tested a step. Word 0 is read
    // again in step 512: bin 1023 is tested against bin 0, and bin 0, tested
    // last, against bin 1023. The last candidate is placed in step 519, the
    // survivors enter the rejection pipeline in steps 520 to 527 and are
    // appended in steps 523 to 530.
    localparam [9:0] LAST_READ    = 10'd512;
    localparam [9:0] FIRST_TEST   = 10'd4;
    localparam [9:0] LAST_ODD     = 10'd515;
    localparam [9:0] LAST_EVEN    = 10'd516;
    localparam [9:0] FIRST_ISSUE  = 10'd520;
    localparam [9:0] LAST_ISSUE   = 10'd527;
    localparam [9:0] PASS_END     = 10'd531;

    // ------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------

    reg        searching;
    reg  [9:0] step;
    reg        first_pass;
    reg  [7:0] survivor_used;

    reg  ending;

    wire pass_end    = searching & (step == PASS_END);
    wire more_passes = survivor_used[7] & (peak_count != 4'd8);

    always @(posedge clk) begin
        if (reset) begin
            searching  <= 1'b0;
            step       <= 10'd0;
            first_pass <= 1'b0;
        end else if (scan_start) begin
            searching  <= 1'b1;
            step       <= 10'd0;
            first_pass <= 1'b1;
        end else if (pass_end) begin
            searching  <= more_passes;
            step       <= 10'd0;
            first_pass <= 1'b0;
        end else if (searching) begin
            step <= step + 10'd1;
        end
    end

    // Survivors rather than listed peaks are the reference from step 520
    always @(posedge clk) begin
        if (reset) begin
            ending <= 1'b0;
        end else begin
            ending <= searching & (step >= FIRST_ISSUE - 10'd1) & ~pass_end;
        end
    end

    assign read_request = searching & ~step[0] & (step <= LAST_READ);
    assign read_address = step[8:1];

    // ------------------------------------------------------------------
    // Candidate test
    // ------------------------------------------------------------------

    // The window holds bins 2j - 3 to 2j - 1 while bins 2j and 2j + 1
    // arrive, and tests bins 2j - 2 and 2j - 1. Two adjacent bins are never
    // both candidates, so at most one leaves the test in a step.
    wire [63:0] incoming = step[0] ? read_data[63:0] : read_data[127:64];

    reg  [31:0] left;
    reg  [31:0] centre;
    reg  [31:0] right;

    always @(posedge clk) begin
        if (searching) begin
            left   <= right;
            centre <= incoming[31:0];
            right  <= incoming[63:32];
        end
    end

    wire       even_window  = searching & (step > FIRST_TEST) & (step <= LAST_EVEN);
    wire       odd_window   = searching & (step >= FIRST_TEST) & (step <= LAST_ODD);
    wire       centre_holds = (centre >= right);
    wire       even_peak    = even_window & (centre >= config_detect) & (centre > left) & centre_holds;
    wire       odd_peak     = odd_window & (right >= config_detect) & ~centre_holds & (right >= incoming[31:0]);
    wire [8:0] pair         = step[8:0] - 9'd4;

    // ------------------------------------------------------------------
    // Rejection pipeline
    // ------------------------------------------------------------------

    // During the scan a candidate is judged against the listed peaks.
    // Afterwards each survivor is fed through again and judged against the
    // survivors, of which only those appended before it count.
    reg  [9:0]  listed_bin     [0:7];
    reg  [31:0] listed_power   [0:7];
    reg  [9:0]  survivor_bin   [0:7];
    reg  [31:0] survivor_power [0:7];

    wire       issuing     = searching & (step >= FIRST_ISSUE) & (step <= LAST_ISSUE);
    wire [2:0] issue_index = step[2:0];

    reg        candidate_valid;
    reg [9:0]  candidate_bin;
    reg [31:0] candidate_power;

    always @(posedge clk) begin
        if (reset) begin
            candidate_valid <= 1'b0;
        end else if (issuing) begin
            candidate_valid <= survivor_used[issue_index];
        end else begin
            candidate_valid <= even_peak | odd_peak;
        end
    end

    always @(posedge clk) begin
        if (issuing) begin
            candidate_bin   <= survivor_bin[issue_index];
            candidate_power <= survivor_power[issue_index];
        end else if (even_peak | odd_peak) begin
            candidate_bin   <= {pair, odd_peak};
            candidate_power <= odd_peak ? right : centre;
        end
    end

    // Start of the pass in list order
    reg  [9:0]  start_bin;
    reg  [31:0] start_power;

    wire follows = first_pass | (candidate_power < start_power) |
                   ((candidate_power == start_power) & (candidate_bin > start_bin));

    reg        measured_valid;
    reg        measured_follows;
    reg [9:0]  measured_bin;
    reg [31:0] measured_power;
    reg        checked_valid;
    reg        checked_follows;
    reg [9:0]  checked_bin;
    reg [31:0] checked_power;
    wire [7:0] rejected;

    always @(posedge clk) begin
        if (reset) begin
            measured_valid <= 1'b0;
            checked_valid  <= 1'b0;
        end else begin
            measured_valid <= candidate_valid;
            checked_valid  <= measured_valid;
        end
    end

    always @(posedge clk) begin
        measured_follows <= follows;
        measured_bin     <= candidate_bin;
        measured_power   <= candidate_power;
        checked_follows  <= measured_follows;
        checked_bin      <= measured_bin;
        checked_power    <= measured_power;
    end

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : reference
            wire [9:0]  bin   = ending ? survivor_bin[entry] : listed_bin[entry];
            wire [31:0] power = ending ? survivor_power[entry] : listed_power[entry];

            // Distance class, one per row of the shift table
            wire [9:0] forward  = candidate_bin - bin;
            wire [9:0] backward = bin - candidate_bin;
            wire [9:0] distance = forward[9] ? backward : forward;
            reg  [3:0] distance_class;
            reg  [3:0] class_held;

            always @(*) begin
                if (distance[9:2] == 8'd0) begin
                    distance_class = 4'd0;
                end else if (distance <= 10'd5) begin
                    distance_class = 4'd1;
                end else if (distance == 10'd6) begin
                    distance_class = 4'd2;
                end else if (distance <= 10'd11) begin
                    distance_class = 4'd3;
                end else if (distance[9:5] == 5'd0) begin
                    distance_class = 4'd4;
                end else if (distance[9:6] == 4'd0) begin
                    distance_class = 4'd5;
                end else if (distance[9:7] == 3'd0) begin
                    distance_class = 4'd6;
                end else if (distance[9:8] == 2'd0) begin
                    distance_class = 4'd7;
                end else begin
                    distance_class = 4'd8;
                end
            end

            always @(posedge clk) begin
                class_held <= distance_class;
            end

            // Sidelobe bound
            reg [31:0] bound;
            reg        below;

            always @(*) begin
                case (class_held)
                    4'd0:    bound = power >> 4;
                    4'd1:    bound = power >> 5;
                    4'd2:    bound = power >> 6;
                    4'd3:    bound = power >> 7;
                    4'd4:    bound = power >> 8;
                    4'd5:    bound = power >> 11;
                    4'd6:    bound = power >> 12;
                    4'd7:    bound = power >> 14;
                    default: bound = power >> 16;
                endcase
            end

            always @(posedge clk) begin
                below <= (measured_power < bound);
            end

            assign rejected[entry] = below;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Survivors and peak list
    // ------------------------------------------------------------------

    reg  [7:0] appended;
    wire [7:0] listed_mask;
    wire [2:0] append_index = step[2:0] - 3'd3;
    wire       judged       = checked_valid & checked_follows & ~|(rejected & (ending ? appended : listed_mask));
    wire       survive      = judged & ~ending;
    wire       append       = judged & ending & (peak_count != 4'd8);

    // Bin 0 is tested after bin 1023, so among equal powers it goes ahead
    // of the entries that were placed before it.
    wire       wrapped      = (checked_bin == 10'd0);
    wire [7:0] behind;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : survivors
            assign behind[entry]      = ~survivor_used[entry] | ({survivor_power[entry], 1'b0} < {checked_power, wrapped});
            assign listed_mask[entry] = (peak_count > entry);

            if (entry == 0) begin : head
                always @(posedge clk) begin
                    if (survive & behind[entry]) begin
                        survivor_bin[entry]   <= checked_bin;
                        survivor_power[entry] <= checked_power;
                    end
                end
            end else begin : tail
                always @(posedge clk) begin
                    if (survive & behind[entry - 1]) begin
                        survivor_bin[entry]   <= survivor_bin[entry - 1];
                        survivor_power[entry] <= survivor_power[entry - 1];
                    end else if (survive & behind[entry]) begin
                        survivor_bin[entry]   <= checked_bin;
                        survivor_power[entry] <= checked_power;
                    end
                end
            end

            always @(posedge clk) begin
                if (append & (peak_count == entry)) begin
                    listed_bin[entry]   <= checked_bin;
                    listed_power[entry] <= checked_power;
                end
            end

            assign peak_bins[10*entry +: 10] = listed_bin[entry];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset | scan_start | pass_end) begin
            survivor_used <= 8'd0;
        end else if (survive) begin
            survivor_used <= {survivor_used[6:0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (reset | scan_start | pass_end) begin
            appended <= 8'd0;
        end else if (append) begin
            appended[append_index] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset | scan_start) begin
            peak_count <= 4'd0;
        end else if (append) begin
            peak_count <= peak_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (pass_end) begin
            start_bin   <= survivor_bin[7];
            start_power <= survivor_power[7];
        end
    end

    // ------------------------------------------------------------------
    // Hand-over
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            peak_done <= 1'b0;
        end else begin
            peak_done <= pass_end & ~more_passes;
        end
    end

    assign busy = searching | scan_start | peak_done;

endmodule
