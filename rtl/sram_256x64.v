// ----------------------------------------------------------------------
// sram_256x64.v    Single-port 256x64 SRAM wrapper
// ----------------------------------------------------------------------

module sram_256x64 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [63:0]  write_data,
    output wire [63:0]  read_data
);

    // Chip enable held off during shift so that scan patterns never touch the array
    wire enable = chip_enable & ~scan_en;

    fakeram_256x64 memory (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
