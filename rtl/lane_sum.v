// ----------------------------------------------------------------------
// lane_sum.v    Adder tree, rounding and saturation of lanes
// ----------------------------------------------------------------------

module lane_sum #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,

    input  wire                symbol_busy,

    input  wire                issue_valid,
    input  wire                issue_first,
    input  wire                issue_last,

    input  wire [29*LANES-1:0] lane_product_i,
    input  wire [29*LANES-1:0] lane_product_q,

    output reg                 sum_valid,
    output reg                 sum_first,
    output reg                 sum_last,
    output reg  [15:0]         sum_i,
    output reg  [15:0]         sum_q
);

    // ------------------------------------------------------------------
    // Tree figures
    // ------------------------------------------------------------------

    localparam GROUPS       = (LANES + 3) / 4;
    localparam LANE_LATENCY = 5;
    localparam MARKERS      = LANE_LATENCY + 1;

    // Round half up, scale and clamp
    function [15:0] round_saturate;
        input signed [31:0] total;
        reg   signed [32:0] rounded;
        reg   signed [22:0] scaled;
        begin
            rounded = total + 33'sd512;
            scaled  = rounded[32:10];
            if (scaled > 23'sd32767) begin
                round_saturate = 16'h7FFF;
            end else if (scaled < -23'sd32768) begin
                round_saturate = 16'h8000;
            end else begin
                round_saturate = scaled[15:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  gate_enable;
    wire sum_clock;

    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= symbol_busy;
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    // ------------------------------------------------------------------
    // Markers
    // ------------------------------------------------------------------

    // The markers follow each issue through the lanes and the tree, so that
    // they arrive at the rounding stage together with the sum.
    reg [MARKERS-1:0] marker_valid;
    reg [MARKERS-1:0] marker_first;
    reg [MARKERS-1:0] marker_last;

    always @(posedge sum_clock) begin
        if (reset) begin
            marker_valid <= {MARKERS{1'b0}};
            marker_first <= {MARKERS{1'b0}};
            marker_last  <= {MARKERS{1'b0}};
        end else begin
            marker_valid <= {marker_valid[MARKERS-2:0], issue_valid};
            marker_first <= {marker_first[MARKERS-2:0], issue_first};
            marker_last  <= {marker_last[MARKERS-2:0], issue_last};
        end
    end

    // ------------------------------------------------------------------
    // Group sums
    // ------------------------------------------------------------------

    // Four lanes are added in one stage, which synthesis builds as a
    // carry-save tree with a single carry-propagate adder.
    wire signed [30:0] product_i [0:4*GROUPS-1];
    wire signed [30:0] product_q [0:4*GROUPS-1];
    wire signed [30:0] group_i   [0:GROUPS-1];
    wire signed [30:0] group_q   [0:GROUPS-1];

    genvar lane;
    genvar group;
    generate
        for (lane = 0; lane < 4 * GROUPS; lane = lane + 1) begin : operand
            if (lane < LANES) begin : present
                assign product_i[lane] = {{2{lane_product_i[29*lane+28]}}, lane_product_i[29*lane +: 29]};
                assign product_q[lane] = {{2{lane_product_q[29*lane+28]}}, lane_product_q[29*lane +: 29]};
            end else begin : absent
                assign product_i[lane] = 31'sd0;
                assign product_q[lane] = 31'sd0;
            end
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : adder
            reg signed [30:0] partial_i;
            reg signed [30:0] partial_q;
            always @(posedge sum_clock) begin
                if (reset) begin
                    partial_i <= 31'sd0;
                    partial_q <= 31'sd0;
                end else begin
                    partial_i <= product_i[4*group] + product_i[4*group+1] + product_i[4*group+2] + product_i[4*group+3];
                    partial_q <= product_q[4*group] + product_q[4*group+1] + product_q[4*group+2] + product_q[4*group+3];
                end
            end
            assign group_i[group] = partial_i;
            assign group_q[group] = partial_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Total, rounding and saturation
    // ------------------------------------------------------------------

    wire signed [31:0] total_i;
    wire signed [31:0] total_q;

    generate
        if (GROUPS > 1) begin : two_groups
            assign total_i = {group_i[0][30], group_i[0]} + {group_i[1][30], group_i[1]};
            assign total_q = {group_q[0][30], group_q[0]} + {group_q[1][30], group_q[1]};
        end else begin : one_group
            assign total_i = {group_i[0][30], group_i[0]};
            assign total_q = {group_q[0][30], group_q[0]};
        end
    endgenerate

    always @(posedge sum_clock) begin
        if (reset) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last  <= 1'b0;
            sum_i     <= 16'd0;
            sum_q     <= 16'd0;
        end else begin
            sum_valid <= marker_valid[MARKERS-1];
            sum_first <= marker_first[MARKERS-1];
            sum_last  <= marker_last[MARKERS-1];
            sum_i     <= round_saturate(total_i);
            sum_q     <= round_saturate(total_q);
        end
    end

endmodule
