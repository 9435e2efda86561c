// ----------------------------------------------------------------------
// fakeram_256x64.v    Behavioural model of the 256x64 SRAM macro
// ----------------------------------------------------------------------

// The kit's own model ORs write data into the array, so this one is used
// in the project's simulations. Read data is the word before the write.
module fakeram_256x64 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
