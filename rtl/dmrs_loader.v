// ----------------------------------------------------------------------
// dmrs_loader.v    DMRS input, pair average and bit-reversed placement
// ----------------------------------------------------------------------

module dmrs_loader (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // DMRS port
    input  wire         dmrs_valid,
    output wire         dmrs_ready,
    input  wire         dmrs_first,
    input  wire [7:0]   dmrs_symbol,
    input  wire [15:0]  dmrs_i,
    input  wire [15:0]  dmrs_q,

    input  wire [7:0]   config_links_transform,

    // The tracker holds an occasion start, or is taking one
    input  wire         start_held,

    // Occasion events
    output reg          occasion_start,
    output reg  [7:0]   occasion_symbol,
    output reg  [7:0]   occasion_links,
    output reg          occasion_abandon,

    // Transform buffer access
    output wire         load_busy,
    output reg          load_request,
    output reg  [2:0]   load_link,
    output reg          load_first_link,
    output reg          load_last_link,
    output reg          load_access,
    output reg          load_write,
    output reg  [7:0]   load_address,
    output reg  [127:0] load_data,
    input  wire         load_grant,
    input  wire [127:0] load_read_data
);

    localparam LAST_ESTIMATE = 11'd1637;

    // ------------------------------------------------------------------
    // Port side, free-running
    // ------------------------------------------------------------------

    reg               ready;
    reg               space;
    reg               active;
    reg        [10:0] index;
    reg               index_last;
    reg        [7:0]  pending;
    reg               first_link;

    reg               input_take;
    reg               input_start;
    reg               input_abandon;
    reg signed [15:0] input_i;
    reg signed [15:0] input_q;
    reg        [7:0]  input_symbol;
    reg        [7:0]  input_links;
    reg        [10:0] input_index;
    reg        [2:0]  input_link;
    reg               input_link_first;
    reg               input_link_last;
    reg               input_link_end;

    function [2:0] lowest_link;
        input [7:0] mask;
        begin
            casez (mask)
                8'b???????1: lowest_link = 3'd0;
                8'b??????10: lowest_link = 3'd1;
                8'b?????100: lowest_link = 3'd2;
                8'b????1000: lowest_link = 3'd3;
                8'b???10000: lowest_link = 3'd4;
                8'b??100000: lowest_link = 3'd5;
                8'b?1000000: lowest_link = 3'd6;
                default:     lowest_link = 3'd7;
            endcase
        end
    endfunction

    wire       transfer        = dmrs_valid & ready;
    wire [7:0] mask            = config_links_transform;
    wire       mask_single     = (mask & (mask - 8'd1)) == 8'd0;
    wire       pending_single  = (pending & (pending - 8'd1)) == 8'd0;
    wire [7:0] pending_cleared = pending & (pending - 8'd1);
    wire       link_end        = transfer & ~dmrs_first & active & index_last;
    wire       space_next      = (space & ~link_end) | load_grant;

    // The tracker holds one occasion start. Once the links of an occasion
    // are all in, dmrs_ready stays low while its start is on its way to the
    // tracker or held there, so that the next dmrs_first cannot replace the
    // start of a complete occasion. Within an occasion it stays high: a
    // dmrs_first that cuts the occasion short replaces only the start of
    // the occasion that it abandons.
    wire       first_taken     = transfer & dmrs_first;
    wire       active_next     = first_taken ? (mask != 8'd0) :
                                 link_end    ? (pending_cleared != 8'd0) : active;
    wire       start_waiting   = first_taken | input_start | occasion_start | start_held;
    wire       ready_next      = space_next & ~(start_waiting & ~active_next);

    always @(posedge clk) begin
        if (reset) begin
            ready            <= 1'b0;
            space            <= 1'b1;
            active           <= 1'b0;
            index            <= 11'd0;
            index_last       <= 1'b0;
            pending          <= 8'd0;
            first_link       <= 1'b0;
            input_take       <= 1'b0;
            input_start      <= 1'b0;
            input_abandon    <= 1'b0;
            input_i          <= 16'sd0;
            input_q          <= 16'sd0;
            input_symbol     <= 8'd0;
            input_links      <= 8'd0;
            input_index      <= 11'd0;
            input_link       <= 3'd0;
            input_link_first <= 1'b0;
            input_link_last  <= 1'b0;
            input_link_end   <= 1'b0;
        end else begin
            ready <= ready_next;
            space <= space_next;

            // Input registers
            input_i          <= dmrs_i;
            input_q          <= dmrs_q;
            input_symbol     <= dmrs_symbol;
            input_links      <= mask;
            input_start      <= transfer & dmrs_first;
            input_abandon    <= transfer & dmrs_first & active;
            input_take       <= transfer & (dmrs_first ? (mask != 8'd0) : active);
            input_index      <= dmrs_first ? 11'd0 : index;
            input_link       <= dmrs_first ? lowest_link(mask) : lowest_link(pending);
            input_link_first <= dmrs_first | first_link;
            input_link_last  <= dmrs_first ? mask_single : pending_single;
            input_link_end   <= ~dmrs_first & index_last;

            // Link and estimate position
            if (transfer & dmrs_first) begin
                active     <= mask != 8'd0;
                pending    <= mask;
                index      <= 11'd1;
                index_last <= 1'b0;
                first_link <= 1'b1;
            end else if (transfer & active) begin
                if (index_last) begin
                    active     <= pending_cleared != 8'd0;
                    pending    <= pending_cleared;
                    index      <= 11'd0;
                    index_last <= 1'b0;
                    first_link <= 1'b0;
                end else begin
                    index      <= index + 11'd1;
                    index_last <= (index == LAST_ESTIMATE - 11'd1);
                end
            end
        end
    end

    assign dmrs_ready = ready;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  point_valid;
    reg  merge1_valid;
    reg  merge2_valid;
    reg  merge3_valid;
    reg  gate_enable;
    wire gated_clk;

    wire placing = input_take | point_valid | merge1_valid | merge2_valid | merge3_valid;

    assign load_busy = placing | load_request;

    // A full buffer waits with the clock stopped, and the grant wakes it
    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= transfer | input_start | placing | occasion_start | load_grant;
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Occasion events
    // ------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (reset) begin
            occasion_start   <= 1'b0;
            occasion_abandon <= 1'b0;
            occasion_symbol  <= 8'd0;
            occasion_links   <= 8'd0;
        end else begin
            occasion_start   <= input_start;
            occasion_abandon <= input_abandon;
            if (input_start) begin
                occasion_symbol <= input_symbol;
                occasion_links  <= input_links;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pair average
    // ------------------------------------------------------------------

    reg signed [15:0] even_i;
    reg signed [15:0] even_q;
    reg        [31:0] point;
    reg        [9:0]  point_number;
    reg               point_end;
    reg        [2:0]  point_link;
    reg               point_link_first;
    reg               point_link_last;
    reg               phase;

    // The input registers follow the bus in every cycle, so the pair sum
    // sees them only with an estimate taken, to keep the adders quiet
    wire signed [15:0] taken_i    = input_take ? input_i : 16'sd0;
    wire signed [15:0] taken_q    = input_take ? input_q : 16'sd0;
    wire signed [16:0] pair_sum_i = even_i + taken_i + 17'sd1;
    wire signed [16:0] pair_sum_q = even_q + taken_q + 17'sd1;
    wire signed [15:0] average_i  = pair_sum_i[16:1];
    wire signed [15:0] average_q  = pair_sum_q[16:1];

    wire point_issue = point_valid & ~phase;

    always @(posedge gated_clk) begin
        if (reset) begin
            even_i           <= 16'sd0;
            even_q           <= 16'sd0;
            point            <= 32'd0;
            point_valid      <= 1'b0;
            point_number     <= 10'd0;
            point_end        <= 1'b0;
            point_link       <= 3'd0;
            point_link_first <= 1'b0;
            point_link_last  <= 1'b0;
            phase            <= 1'b0;
        end else begin
            phase <= ~phase;
            if (input_take & ~input_index[0]) begin
                even_i <= input_i;
                even_q <= input_q;
            end
            if (input_take & input_index[0]) begin
                point_valid      <= 1'b1;
                point            <= {average_i, average_q};
                point_number     <= input_index[10:1];
                point_end        <= input_link_end;
                point_link       <= input_link;
                point_link_first <= input_link_first;
                point_link_last  <= input_link_last;
            end else if (point_issue | input_abandon) begin
                point_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------

    // Point n goes to word bitrev8(n[7:0]), lane bitrev2(n[9:8]), so that
    // x[bitrev10(n)] = p[n]. Points below 256 write a whole word with lane 0,
    // the rest read the word at slot 0 and write it back merged three cycles
    // later into lane 1, 2 or 3.
    // A dmrs_first that cuts a link short cancels the link's point and merges
    // still in flight in the cycle after it (input_abandon), when the new
    // link has written nothing yet. A merge's write-back of a word read
    // before the cut would otherwise land after the new link's whole-word
    // write of point 0, 1, 2 or 3 and restore the cut link's point. The
    // writes in that cycle land before the new link's first. A complete
    // link has none in flight then, since dmrs_ready is low from its last
    // estimate until its buffer is handed over.
    wire [7:0] point_word = {point_number[0], point_number[1], point_number[2], point_number[3],
                             point_number[4], point_number[5], point_number[6], point_number[7]};
    wire [1:0] point_lane = {point_number[8], point_number[9]};
    wire       point_rmw  = point_number[9:8] != 2'd0;

    reg [7:0]  merge1_word;
    reg [7:0]  merge2_word;
    reg [7:0]  merge3_word;
    reg [1:0]  merge1_lane;
    reg [1:0]  merge2_lane;
    reg [1:0]  merge3_lane;
    reg [31:0] merge1_point;
    reg [31:0] merge2_point;
    reg [31:0] merge3_point;
    reg        merge1_end;
    reg        merge2_end;
    reg        merge3_end;
    reg [4:0]  merge1_tag;
    reg [4:0]  merge2_tag;
    reg [4:0]  merge3_tag;

    always @(posedge gated_clk) begin
        if (reset) begin
            merge1_valid <= 1'b0;
            merge2_valid <= 1'b0;
            merge3_valid <= 1'b0;
            merge1_word  <= 8'd0;
            merge2_word  <= 8'd0;
            merge3_word  <= 8'd0;
            merge1_lane  <= 2'd0;
            merge2_lane  <= 2'd0;
            merge3_lane  <= 2'd0;
            merge1_point <= 32'd0;
            merge2_point <= 32'd0;
            merge3_point <= 32'd0;
            merge1_end   <= 1'b0;
            merge2_end   <= 1'b0;
            merge3_end   <= 1'b0;
            merge1_tag   <= 5'd0;
            merge2_tag   <= 5'd0;
            merge3_tag   <= 5'd0;
        end else begin
            merge1_valid <= point_issue & point_rmw & ~input_abandon;
            merge2_valid <= merge1_valid & ~input_abandon;
            merge3_valid <= merge2_valid & ~input_abandon;
            merge1_word  <= point_word;
            merge2_word  <= merge1_word;
            merge3_word  <= merge2_word;
            merge1_lane  <= point_lane;
            merge2_lane  <= merge1_lane;
            merge3_lane  <= merge2_lane;
            merge1_point <= point;
            merge2_point <= merge1_point;
            merge3_point <= merge2_point;
            merge1_end   <= point_end;
            merge2_end   <= merge1_end;
            merge3_end   <= merge2_end;
            merge1_tag   <= {point_link, point_link_first, point_link_last};
            merge2_tag   <= merge1_tag;
            merge3_tag   <= merge2_tag;
        end
    end

    // Buffer requests, registered by the transform control
    always @(*) begin
        load_access  = 1'b0;
        load_write   = 1'b0;
        load_address = point_word;
        load_data    = {96'd0, point};
        if (merge3_valid) begin
            load_access  = 1'b1;
            load_write   = 1'b1;
            load_address = merge3_word;
            load_data    = load_read_data;
            case (merge3_lane)
                2'd1:    load_data[63:32]  = merge3_point;
                2'd2:    load_data[95:64]  = merge3_point;
                default: load_data[127:96] = merge3_point;
            endcase
        end else if (point_issue) begin
            load_access = 1'b1;
            load_write  = ~point_rmw;
        end
    end

    // ------------------------------------------------------------------
    // Full buffer hand-over
    // ------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (reset) begin
            load_request    <= 1'b0;
            load_link       <= 3'd0;
            load_first_link <= 1'b0;
            load_last_link  <= 1'b0;
        end else if (merge3_valid & merge3_end) begin
            load_request    <= 1'b1;
            load_link       <= merge3_tag[4:2];
            load_first_link <= merge3_tag[1];
            load_last_link  <= merge3_tag[0];
        end else if (load_grant) begin
            load_request <= 1'b0;
        end
    end

endmodule
