// ----------------------------------------------------------------------
// symbol_sequencer.v    Symbol start handling and coefficient issue
// ----------------------------------------------------------------------

module symbol_sequencer #(
    parameter LANES      = 4,
    parameter FIFO_DEPTH = 8
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             coef_start,
    input  wire [7:0]       coef_symbol,

    input  wire [7:0]       config_lanes,
    input  wire [7:0]       config_links_coef,

    input  wire             bank_ready,
    output reg              bank_swap,

    output reg              symbol_take,
    output reg  [7:0]       symbol_number,
    output reg  [LANES-1:0] symbol_lanes,
    output reg              symbol_busy,

    output reg              issue_valid,
    output reg  [2:0]       issue_link,
    output reg              issue_next_subcarrier,
    output reg              issue_first,
    output reg              issue_last,

    input  wire             fifo_pop,
    output reg              start_dropped_event
);

    // ------------------------------------------------------------------
    // Pipeline figures
    // ------------------------------------------------------------------

    localparam LAST_SUBCARRIER = 12'd3275;
    localparam CREDITS         = FIFO_DEPTH + 2;
    localparam LANE_LATENCY    = 5;
    localparam SUM_LATENCY     = 2;

    // The first issue waits for the lanes' phase pipeline, which starts in
    // the cycle after the take, when the swapped bank is visible. The
    // last coefficient has entered the output FIFO once it has passed the
    // lane and the two stages of the lane sum.
    localparam [3:0] WAIT_CYCLES  = 4'd1;
    localparam [3:0] DRAIN_CYCLES = LANE_LATENCY + SUM_LATENCY;

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_WAIT  = 2'd1;
    localparam [1:0] STATE_ISSUE = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    // Lowest enabled link
    function [2:0] lowest_link;
        input [7:0] mask;
        integer position;
        begin
            lowest_link = 3'd0;
            for (position = 7; position >= 0; position = position - 1) begin
                if (mask[position]) begin
                    lowest_link = position[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    reg       start_seen;
    reg [7:0] start_symbol;

    always @(posedge clk) begin
        if (reset) begin
            start_seen   <= 1'b0;
            start_symbol <= 8'd0;
        end else begin
            start_seen   <= coef_start;
            start_symbol <= coef_symbol;
        end
    end

    // ------------------------------------------------------------------
    // Pending start
    // ------------------------------------------------------------------

    reg  [1:0] state;
    reg  [3:0] count;
    reg        pending;
    reg  [7:0] pending_symbol;

    wire       take_now;
    wire [7:0] take_symbol;
    wire       start_kept;

    assign take_now    = (state == STATE_IDLE) & (pending | start_seen);
    assign take_symbol = pending ? pending_symbol : start_symbol;

    // A start that arrives in the cycle in which the pending one is taken
    // becomes the new pending start instead of being dropped.
    assign start_kept  = start_seen & (pending ? take_now : ~take_now);

    always @(posedge clk) begin
        if (reset) begin
            pending             <= 1'b0;
            pending_symbol      <= 8'd0;
            start_dropped_event <= 1'b0;
        end else begin
            pending             <= start_kept | (pending & ~take_now);
            start_dropped_event <= start_seen & pending & ~take_now;
            if (start_kept) begin
                pending_symbol <= start_symbol;
            end
        end
    end

    // ------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------

    reg [7:0] links;
    reg [2:0] first_link;

    always @(posedge clk) begin
        if (reset) begin
            symbol_take   <= 1'b0;
            bank_swap     <= 1'b0;
            symbol_number <= 8'd0;
            symbol_lanes  <= {LANES{1'b0}};
            links         <= 8'd0;
            first_link    <= 3'd0;
        end else begin
            symbol_take <= take_now;
            bank_swap   <= take_now & bank_ready;
            if (take_now) begin
                symbol_number <= take_symbol;
                symbol_lanes  <= config_lanes[LANES-1:0];
                links         <= config_links_coef;
                first_link    <= lowest_link(config_links_coef);
            end
        end
    end

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    reg  [4:0] credits;
    wire       credit_free;
    wire       issue_now;

    assign credit_free = (credits != 5'd0) | fifo_pop;
    assign issue_now   = (state == STATE_ISSUE) & credit_free;

    always @(posedge clk) begin
        if (reset) begin
            credits <= CREDITS;
        end else if (issue_now & ~fifo_pop) begin
            credits <= credits - 5'd1;
        end else if (fifo_pop & ~issue_now) begin
            credits <= credits + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Subcarrier and link counters
    // ------------------------------------------------------------------

    reg  [11:0] subcarrier;
    reg  [2:0]  link;
    wire [7:0]  higher_links;
    wire        link_is_last;
    wire        symbol_is_done;

    assign higher_links   = links & (8'hFE << link);
    assign link_is_last   = (higher_links == 8'd0);
    assign symbol_is_done = link_is_last & (subcarrier == LAST_SUBCARRIER);

    always @(posedge clk) begin
        if (reset) begin
            subcarrier <= 12'd0;
            link       <= 3'd0;
        end else if (take_now) begin
            subcarrier <= 12'd0;
            link       <= lowest_link(config_links_coef);
        end else if (issue_now) begin
            if (link_is_last) begin
                subcarrier <= subcarrier + 12'd1;
                link       <= first_link;
            end else begin
                link       <= lowest_link(higher_links);
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue registers
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            issue_valid           <= 1'b0;
            issue_link            <= 3'd0;
            issue_next_subcarrier <= 1'b0;
            issue_first           <= 1'b0;
            issue_last            <= 1'b0;
        end else begin
            issue_valid           <= issue_now;
            issue_link            <= link;
            issue_next_subcarrier <= issue_now & (link == first_link) & (subcarrier != 12'd0);
            issue_first           <= issue_now & (link == first_link) & (subcarrier == 12'd0);
            issue_last            <= issue_now & symbol_is_done;
        end
    end

    // ------------------------------------------------------------------
    // Symbol state
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            count       <= 4'd0;
            symbol_busy <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take_now) begin
                        state       <= STATE_WAIT;
                        count       <= WAIT_CYCLES;
                        symbol_busy <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (count != 4'd0) begin
                        count <= count - 4'd1;
                    end else if (links != 8'd0) begin
                        state <= STATE_ISSUE;
                    end else begin
                        state       <= STATE_IDLE;
                        symbol_busy <= 1'b0;
                    end
                end
                STATE_ISSUE: begin
                    if (issue_now & symbol_is_done) begin
                        state <= STATE_DRAIN;
                        count <= DRAIN_CYCLES;
                    end
                end
                default: begin
                    if (count != 4'd0) begin
                        count <= count - 4'd1;
                    end else begin
                        state       <= STATE_IDLE;
                        symbol_busy <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
