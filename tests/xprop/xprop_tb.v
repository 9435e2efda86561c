// ----------------------------------------------------------------------
// xprop_tb.v    Unknown-start check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

    // ------------------------------------------------------------------
    // Run length and check windows
    // ------------------------------------------------------------------

    localparam int RUN_CYCLES      = 6000;
    localparam int RESET_CYCLES    = 10;
    localparam int FIRST_CORE_CHECK = 6;
    localparam int FIRST_REG_CHECK  = 5;
    localparam int SYMBOL_LENGTH   = 3276;
    localparam int ACCESS_TIMEOUT  = 64;
    localparam int REPORT_LIMIT    = 10;

    localparam logic [31:0] VALUE_ID     = 32'h4D430001;
    localparam logic [31:0] ONE_LINK     = 32'h00000101;
    localparam logic [7:0]  ADDRESS_ID   = 8'h00;
    localparam logic [7:0]  ADDRESS_LINK = 8'h01;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    logic        clk_core;
    logic        clk_reg;
    logic        rst_core_n;
    logic        rst_reg_n;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;

    logic        dmrs_valid;
    wire         dmrs_ready;
    logic        dmrs_first;
    logic [7:0]  dmrs_symbol;
    logic [15:0] dmrs_i;
    logic [15:0] dmrs_q;

    logic        coef_start;
    logic [7:0]  coef_symbol;
    wire         coef_valid;
    logic        coef_ready;
    wire         coef_first;
    wire         coef_last;
    wire  [15:0] coef_i;
    wire  [15:0] coef_q;

    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    muscovite dut (
        .clk_core    (clk_core),
        .clk_reg     (clk_reg),
        .rst_core_n  (rst_core_n),
        .rst_reg_n   (rst_reg_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .dmrs_valid  (dmrs_valid),
        .dmrs_ready  (dmrs_ready),
        .dmrs_first  (dmrs_first),
        .dmrs_symbol (dmrs_symbol),
        .dmrs_i      (dmrs_i),
        .dmrs_q      (dmrs_q),
        .coef_start  (coef_start),
        .coef_symbol (coef_symbol),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_first  (coef_first),
        .coef_last   (coef_last),
        .coef_i      (coef_i),
        .coef_q      (coef_q),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    initial begin
        clk_core = 1'b0;
        forever #0.5 clk_core = ~clk_core;
    end

    // The register clock is offset so that no edge meets a core edge
    initial begin
        clk_reg = 1'b0;
        #0.3;
        forever #2.0 clk_reg = ~clk_reg;
    end

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    int core_edges;
    int reg_edges;

    initial begin
        core_edges = 0;
        reg_edges  = 0;
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
    end

    always @(posedge clk_core) begin
        core_edges <= core_edges + 1;
        if (core_edges == RESET_CYCLES - 1)
            rst_core_n <= 1'b1;
    end

    always @(posedge clk_reg) begin
        reg_edges <= reg_edges + 1;
        if (reg_edges == RESET_CYCLES - 1)
            rst_reg_n <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Unknown checks
    // ------------------------------------------------------------------

    // A sample at edge n sees the value left by edge n - 1. The units'
    // copies of the core reset are applied at edge 4 and the core's
    // outputs are low from edge 5 (interface, section 3.1), so the core's
    // check starts at the sixth edge (it started at the fifth before the
    // per-unit reset copies added an edge). The register port's check
    // keeps its start at the fifth edge.
    int unknown_samples;
    int checked_samples;

    task automatic judge(input string name, input logic [15:0] value, input int edge_count);
        checked_samples += 1;
        if (^value === 1'bx) begin
            unknown_samples += 1;
            if (unknown_samples <= REPORT_LIMIT)
                $display("XPROP %s is %b at edge %0d (%0.3f ns)", name, value, edge_count, $realtime);
        end
    endtask

    always @(posedge clk_core) begin
        if (core_edges + 1 >= FIRST_CORE_CHECK) begin
            judge("dmrs_ready", {15'd0, dmrs_ready}, core_edges + 1);
            judge("coef_valid", {15'd0, coef_valid}, core_edges + 1);
            judge("coef_first", {15'd0, coef_first}, core_edges + 1);
            judge("coef_last",  {15'd0, coef_last},  core_edges + 1);
            judge("scan_out",   scan_out,            core_edges + 1);
        end
    end

    always @(posedge clk_reg) begin
        if (reg_edges + 1 >= FIRST_REG_CHECK)
            judge("reg_ack", {15'd0, reg_ack}, reg_edges + 1);
    end

    // ------------------------------------------------------------------
    // Register traffic
    // ------------------------------------------------------------------

    int          traffic_errors;
    logic [31:0] read_value;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] value);
        int waited;
        @(posedge clk_reg);
        reg_req   <= 1'b1;
        reg_write <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited += 1;
        end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
        value = reg_rdata;
        reg_req <= 1'b0;
        if (waited >= ACCESS_TIMEOUT) begin
            traffic_errors += 1;
            $display("XPROP access to %02h not acknowledged", address);
        end
    endtask

    // ------------------------------------------------------------------
    // Stream traffic
    // ------------------------------------------------------------------

    int coefficients;
    int firsts;
    int lasts;

    // One cycle in seven holds the coefficient back
    always @(posedge clk_core) begin
        if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
            coefficients <= coefficients + 1;
            if (coef_first === 1'b1)
                firsts <= firsts + 1;
            if (coef_last === 1'b1)
                lasts <= lasts + 1;
        end
        coef_ready <= (core_edges % 7) != 3;
    end

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        scan_en         = 1'b0;
        scan_in         = 16'h0;
        dmrs_valid      = 1'b0;
        dmrs_first      = 1'b0;
        dmrs_symbol     = 8'h0;
        dmrs_i          = 16'h0;
        dmrs_q          = 16'h0;
        coef_start      = 1'b0;
        coef_symbol     = 8'h0;
        coef_ready      = 1'b1;
        reg_req         = 1'b0;
        reg_write       = 1'b0;
        reg_addr        = 8'h0;
        reg_wdata       = 32'h0;
        unknown_samples = 0;
        checked_samples = 0;
        traffic_errors  = 0;
        coefficients    = 0;
        firsts          = 0;
        lasts           = 0;

        wait (rst_core_n && rst_reg_n);
        repeat (12) @(posedge clk_reg);

        // Identifier and a one-link coefficient mask
        access(1'b0, ADDRESS_ID, 32'h0, read_value);
        if (read_value !== VALUE_ID) begin
            traffic_errors += 1;
            $display("XPROP ID read %h", read_value);
        end
        access(1'b1, ADDRESS_LINK, ONE_LINK, read_value);
        access(1'b0, ADDRESS_LINK, 32'h0, read_value);
        if (read_value !== ONE_LINK) begin
            traffic_errors += 1;
            $display("XPROP LINK_EN read %h", read_value);
        end

        // Estimates without dmrs_first are accepted and ignored
        @(posedge clk_core);
        dmrs_valid <= 1'b1;
        dmrs_i     <= 16'h1234;
        dmrs_q     <= 16'hEDCB;
        repeat (20) @(posedge clk_core);
        dmrs_valid <= 1'b0;

        // One symbol of one link
        @(posedge clk_core);
        coef_start  <= 1'b1;
        coef_symbol <= 8'd5;
        @(posedge clk_core);
        coef_start  <= 1'b0;

        while (core_edges < RUN_CYCLES)
            @(posedge clk_core);

        if (coefficients != SYMBOL_LENGTH || firsts != 1 || lasts != 1) begin
            traffic_errors += 1;
            $display("XPROP symbol gave %0d coefficients, %0d first, %0d last", coefficients, firsts, lasts);
        end

        $display("FIGURE xprop_checked_samples %0d", checked_samples);
        $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
        if (unknown_samples == 0 && traffic_errors == 0 && checked_samples > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
