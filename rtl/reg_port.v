// ----------------------------------------------------------------------
// reg_port.v    Register-domain side of the register handshake
// ----------------------------------------------------------------------

module reg_port (
    input  wire        clk,
    input  wire        reset,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         request,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] acknowledge_data
);

    wire acknowledge_seen;
    wire accept;
    wire complete;

    // Acknowledge synchronizer
    // It resets to busy, so after a register reset no request is taken until
    // the core side has finished any access in flight and lowered its acknowledge.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign accept   = reg_req & ~request & ~acknowledge_seen;
    assign complete = request & acknowledge_seen;

    // Request to the core
    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (complete) begin
            request <= 1'b0;
        end
    end

    // Holding registers, stable while the request is high
    always @(posedge clk) begin
        if (reset) begin
            request_write   <= 1'b0;
            request_address <= 8'd0;
            request_data    <= 32'd0;
        end else if (accept) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
        end
    end

    // Acknowledge and read data to the host
    always @(posedge clk) begin
        if (reset) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= complete;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            reg_rdata <= 32'd0;
        end else if (complete) begin
            reg_rdata <= acknowledge_data;
        end
    end

endmodule
