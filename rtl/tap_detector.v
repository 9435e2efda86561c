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
    output reg  [79:0]  peak_bins
);

    // Bin m enters the window in cycle m + 3 of the scan, since a word read
    // in cycle 4w is held by the profile from cycle 4w + 3 to 4w + 6. A
    // zero enters after bin 1023, and the last insertion is done in 1031.
    localparam LAST_SHIFT = 11'd1027;
    localparam LAST_STEP  = 11'd1031;

    // ------------------------------------------------------------------
    // Scan sequencing
    // ------------------------------------------------------------------

    reg        scanning;
    reg [10:0] step;

    wire [10:0] bin_position = step - 11'd3;
    wire        shift_now    = scanning & (step >= 11'd3) & (step <= LAST_SHIFT);
    wire        bin_present  = ~bin_position[10];

    assign read_request = scanning & ~step[10] & (step[1:0] == 2'd0);
    assign read_address = step[9:2];

    always @(posedge clk) begin
        if (reset) begin
            scanning <= 1'b0;
            step     <= 11'd0;
        end else if (scan_start) begin
            scanning <= 1'b1;
            step     <= 11'd0;
        end else if (scanning) begin
            if (step == LAST_STEP) begin
                scanning <= 1'b0;
            end
            step <= step + 11'd1;
        end
    end

    // ------------------------------------------------------------------
    // Peak test
    // ------------------------------------------------------------------

    reg [31:0] left;
    reg [31:0] centre;
    reg [31:0] right;
    reg        window_valid;
    reg [9:0]  window_bin;

    reg [31:0] incoming;

    always @(*) begin
        case (bin_position[1:0])
            2'd0:    incoming = read_data[31:0];
            2'd1:    incoming = read_data[63:32];
            2'd2:    incoming = read_data[95:64];
            default: incoming = read_data[127:96];
        endcase
        if (~bin_present) begin
            incoming = 32'd0;
        end
    end

    // The window starts with zeros, so R[-1] = 0, and bin m - 1 is tested
    // once bin m has entered.
    always @(posedge clk) begin
        if (reset) begin
            left         <= 32'd0;
            centre       <= 32'd0;
            right        <= 32'd0;
            window_valid <= 1'b0;
            window_bin   <= 10'd0;
        end else if (scan_start) begin
            left         <= 32'd0;
            centre       <= 32'd0;
            right        <= 32'd0;
            window_valid <= 1'b0;
            window_bin   <= 10'd0;
        end else begin
            window_valid <= shift_now & (step != 11'd3);
            window_bin   <= bin_position[9:0] - 10'd1;
            if (shift_now) begin
                left   <= centre;
                centre <= right;
                right  <= incoming;
            end
        end
    end

    wire is_peak = window_valid & (centre >= config_detect) & (centre > left) & (centre >= right);

    reg        candidate_valid;
    reg [31:0] candidate_power;
    reg [9:0]  candidate_bin;

    always @(posedge clk) begin
        if (reset) begin
            candidate_valid <= 1'b0;
            candidate_power <= 32'd0;
            candidate_bin   <= 10'd0;
        end else begin
            candidate_valid <= is_peak;
            candidate_power <= centre;
            candidate_bin   <= window_bin;
        end
    end

    // ------------------------------------------------------------------
    // Ordered list
    // ------------------------------------------------------------------

    // Two adjacent bins are never both peaks, so a candidate is at least two
    // cycles behind the previous one and compares against the updated list.
    reg [31:0] list_power [0:7];
    reg [9:0]  list_bin   [0:7];
    reg [7:0]  list_used;

    reg [7:0]  smaller;
    reg        insert_valid;
    reg [31:0] insert_power;
    reg [9:0]  insert_bin;

    always @(posedge clk) begin
        if (reset) begin
            insert_valid <= 1'b0;
            insert_power <= 32'd0;
            insert_bin   <= 10'd0;
        end else begin
            insert_valid <= candidate_valid;
            insert_power <= candidate_power;
            insert_bin   <= candidate_bin;
        end
    end

    wire insert_now = insert_valid & smaller[7];

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : list_entry

            // Entry compare
            always @(posedge clk) begin
                if (reset) begin
                    smaller[entry] <= 1'b0;
                end else begin
                    smaller[entry] <= ~list_used[entry] | (list_power[entry] < candidate_power);
                end
            end

            // Entry update: shift down behind the insertion point
            if (entry == 0) begin : head
                always @(posedge clk) begin
                    if (reset | scan_start) begin
                        list_power[entry] <= 32'd0;
                        list_bin[entry]   <= 10'd0;
                        list_used[entry]  <= 1'b0;
                    end else if (insert_now & smaller[entry]) begin
                        list_power[entry] <= insert_power;
                        list_bin[entry]   <= insert_bin;
                        list_used[entry]  <= 1'b1;
                    end
                end
            end else begin : tail
                always @(posedge clk) begin
                    if (reset | scan_start) begin
                        list_power[entry] <= 32'd0;
                        list_bin[entry]   <= 10'd0;
                        list_used[entry]  <= 1'b0;
                    end else if (insert_now & smaller[entry - 1]) begin
                        list_power[entry] <= list_power[entry - 1];
                        list_bin[entry]   <= list_bin[entry - 1];
                        list_used[entry]  <= list_used[entry - 1];
                    end else if (insert_now & smaller[entry]) begin
                        list_power[entry] <= insert_power;
                        list_bin[entry]   <= insert_bin;
                        list_used[entry]  <= 1'b1;
                    end
                end
            end

        end
    endgenerate

    // ------------------------------------------------------------------
    // Hand-over
    // ------------------------------------------------------------------

    wire [3:0] used_count = {3'd0, list_used[0]} + {3'd0, list_used[1]} + {3'd0, list_used[2]} + {3'd0, list_used[3]}
                          + {3'd0, list_used[4]} + {3'd0, list_used[5]} + {3'd0, list_used[6]} + {3'd0, list_used[7]};

    wire [79:0] list_bins = {list_bin[7], list_bin[6], list_bin[5], list_bin[4],
                             list_bin[3], list_bin[2], list_bin[1], list_bin[0]};

    wire scan_end = scanning & (step == LAST_STEP);

    // Unused entries keep the zero bin of the clear at the scan start
    always @(posedge clk) begin
        if (reset) begin
            peak_done  <= 1'b0;
            peak_count <= 4'd0;
            peak_bins  <= 80'd0;
        end else begin
            peak_done <= scan_end;
            if (scan_end) begin
                peak_count <= used_count;
                peak_bins  <= list_bins;
            end
        end
    end

    assign busy = scanning | scan_start | peak_done;

endmodule
