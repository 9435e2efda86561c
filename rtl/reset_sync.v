// ----------------------------------------------------------------------
// reset_sync.v    Reset pin synchronizer and stretch
// ----------------------------------------------------------------------

module reset_sync #(
    parameter STRETCH = 4
) (
    input  wire clk,
    input  wire reset_pin_n,
    output wire reset
);

    reg       stage1;
    reg       stage2;
    reg [3:0] count;
    reg       reset_out;

    // The pin is sampled without a reset of its own, since no ASAP7 scan
    // flop has an asynchronous one. Assertion therefore needs a running clock.
    always @(posedge clk) begin
        stage1 <= reset_pin_n;
        stage2 <= stage1;
    end

    always @(posedge clk) begin
        if (!stage2) begin
            count     <= 4'd0;
            reset_out <= 1'b1;
        end else if (count != STRETCH) begin
            count     <= count + 4'd1;
            reset_out <= 1'b1;
        end else begin
            reset_out <= 1'b0;
        end
    end

    assign reset = reset_out;

endmodule
