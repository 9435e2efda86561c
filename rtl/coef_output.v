// ----------------------------------------------------------------------
// coef_output.v    Coefficient FIFO, skid and port registers
// ----------------------------------------------------------------------

module coef_output #(
    parameter FIFO_DEPTH = 8
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        symbol_busy,

    input  wire        sum_valid,
    input  wire        sum_first,
    input  wire        sum_last,
    input  wire [15:0] sum_i,
    input  wire [15:0] sum_q,

    output reg         coef_valid,
    input  wire        coef_ready,
    output reg         coef_first,
    output reg         coef_last,
    output reg  [15:0] coef_i,
    output reg  [15:0] coef_q,

    output reg         fifo_pop
);

    localparam ENTRY = 34;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg         gate_enable;
    reg         skid_valid;
    reg  [4:0]  fifo_count;
    wire        fifo_empty;
    wire        output_clock;

    assign fifo_empty = (fifo_count == 5'd0);

    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= symbol_busy | coef_valid | skid_valid | ~fifo_empty;
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    // ------------------------------------------------------------------
    // Flow decisions
    // ------------------------------------------------------------------

    // Only the output load, the skid load and the FIFO pop depend on
    // coef_ready, which arrives late in the cycle. The FIFO push is decided
    // from registered state alone, so an entry may sit in the FIFO while
    // the skid register is empty. Credits keep the FIFO from overflowing.
    wire [ENTRY-1:0] incoming;
    wire [ENTRY-1:0] fifo_head;
    reg  [ENTRY-1:0] skid_entry;
    wire             output_load;
    wire             skid_load;
    wire             fifo_push;
    wire             fifo_take;

    assign incoming    = {sum_first, sum_last, sum_i, sum_q};
    assign output_load = ~coef_valid | coef_ready;
    assign skid_load   = coef_ready ? skid_valid : (coef_valid & ~skid_valid);
    assign fifo_push   = sum_valid & coef_valid & (skid_valid | ~fifo_empty);
    assign fifo_take   = ~fifo_empty & (~skid_valid | coef_ready);

    // ------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------

    reg [ENTRY*FIFO_DEPTH-1:0] fifo_entries;
    reg [4:0]                  write_pointer;
    reg [4:0]                  read_pointer;
    integer                    position;

    assign fifo_head = fifo_entries[ENTRY*read_pointer +: ENTRY];

    always @(posedge output_clock) begin
        for (position = 0; position < FIFO_DEPTH; position = position + 1) begin
            if (reset) begin
                fifo_entries[ENTRY*position +: ENTRY] <= {ENTRY{1'b0}};
            end else if (fifo_push & (write_pointer == position[4:0])) begin
                fifo_entries[ENTRY*position +: ENTRY] <= incoming;
            end
        end
    end

    always @(posedge output_clock) begin
        if (reset) begin
            write_pointer <= 5'd0;
        end else if (fifo_push) begin
            write_pointer <= (write_pointer == FIFO_DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
        end
    end

    always @(posedge output_clock) begin
        if (reset) begin
            read_pointer <= 5'd0;
        end else if (fifo_take) begin
            read_pointer <= (read_pointer == FIFO_DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
        end
    end

    always @(posedge output_clock) begin
        if (reset) begin
            fifo_count <= 5'd0;
        end else if (fifo_push & ~fifo_take) begin
            fifo_count <= fifo_count + 5'd1;
        end else if (fifo_take & ~fifo_push) begin
            fifo_count <= fifo_count - 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------------

    always @(posedge output_clock) begin
        if (reset) begin
            skid_valid <= 1'b0;
            skid_entry <= {ENTRY{1'b0}};
        end else if (skid_load) begin
            skid_valid <= ~fifo_empty | (sum_valid & ~skid_valid);
            skid_entry <= fifo_empty ? incoming : fifo_head;
        end
    end

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    wire [ENTRY-1:0] output_entry;

    assign output_entry = skid_valid ? skid_entry : (fifo_empty ? incoming : fifo_head);

    always @(posedge output_clock) begin
        if (reset) begin
            coef_valid <= 1'b0;
            coef_first <= 1'b0;
            coef_last  <= 1'b0;
            coef_i     <= 16'd0;
            coef_q     <= 16'd0;
        end else if (output_load) begin
            coef_valid <= skid_valid | ~fifo_empty | sum_valid;
            coef_first <= output_entry[33];
            coef_last  <= output_entry[32];
            coef_i     <= output_entry[31:16];
            coef_q     <= output_entry[15:0];
        end
    end

    // Credit return
    always @(posedge output_clock) begin
        if (reset) begin
            fifo_pop <= 1'b0;
        end else begin
            fifo_pop <= coef_valid & coef_ready;
        end
    end

endmodule
