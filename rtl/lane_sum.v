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

    localparam LEVELS       = (LANES > 4) ? 3 : (LANES > 2) ? 2 : (LANES > 1) ? 1 : 0;
    localparam LEAVES       = 1 << LEVELS;
    localparam WIDTH        = 29 + LEVELS;
    localparam LANE_LATENCY = 4;
    localparam MARKERS      = LANE_LATENCY + LEVELS;

    // Round half up, scale and clamp
    function [15:0] round_saturate;
        input signed [WIDTH-1:0] total;
        reg   signed [WIDTH:0]   rounded;
        reg   signed [WIDTH-10:0] scaled;
        begin
            rounded = total + 512;
            scaled  = rounded[WIDTH:10];
            if (scaled > 32767) begin
                round_saturate = 16'h7FFF;
            end else if (scaled < -32768) begin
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
    // Adder tree
    // ------------------------------------------------------------------

    // Node 1 is the root, nodes LEAVES and above are the lane products.
    wire signed [WIDTH-1:0] node_i [1:2*LEAVES-1];
    wire signed [WIDTH-1:0] node_q [1:2*LEAVES-1];

    genvar node;
    generate
        for (node = LEAVES; node < 2 * LEAVES; node = node + 1) begin : leaf
            if (node - LEAVES < LANES) begin : lane
                wire [28:0] lane_i = lane_product_i[29*(node-LEAVES) +: 29];
                wire [28:0] lane_q = lane_product_q[29*(node-LEAVES) +: 29];
                assign node_i[node] = {{LEVELS{lane_i[28]}}, lane_i};
                assign node_q[node] = {{LEVELS{lane_q[28]}}, lane_q};
            end else begin : pad
                assign node_i[node] = {WIDTH{1'b0}};
                assign node_q[node] = {WIDTH{1'b0}};
            end
        end

        for (node = 1; node < LEAVES; node = node + 1) begin : adder
            reg signed [WIDTH-1:0] total_i;
            reg signed [WIDTH-1:0] total_q;
            always @(posedge sum_clock) begin
                if (reset) begin
                    total_i <= {WIDTH{1'b0}};
                    total_q <= {WIDTH{1'b0}};
                end else begin
                    total_i <= node_i[2*node] + node_i[2*node+1];
                    total_q <= node_q[2*node] + node_q[2*node+1];
                end
            end
            assign node_i[node] = total_i;
            assign node_q[node] = total_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------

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
            sum_i     <= round_saturate(node_i[1]);
            sum_q     <= round_saturate(node_q[1]);
        end
    end

endmodule
