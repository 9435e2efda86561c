// ----------------------------------------------------------------------
// reg_bank.v    Core-side register map, status and readback
// ----------------------------------------------------------------------

module reg_bank #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        request,
    input  wire        request_write,
    input  wire [7:0]  request_address,
    input  wire [31:0] request_data,
    output reg         acknowledge,
    output reg  [31:0] acknowledge_data,

    output wire [7:0]  config_links_transform,
    output wire [7:0]  config_links_coef,
    output wire [7:0]  config_lanes,
    output reg  [2:0]  config_gain_shift,
    output reg  [7:0]  config_delay_step,
    output reg  [7:0]  config_doppler_step,
    output reg  [31:0] config_detect,
    output reg  [31:0] config_drop,
    output reg  [7:0]  config_gap_limit,
    output reg  [1:0]  doppler_write,
    output reg  [15:0] doppler_data,

    input  wire        saturation_event,
    input  wire        start_dropped_event,
    input  wire        occasion_abandon,

    output wire [7:0]  readback_address,
    input  wire [31:0] tracker_readback,
    input  wire [31:0] state_readback
);

    // ------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------

    wire        request_seen;
    wire        access_start;
    reg         access_pending;
    reg         access_write;
    reg  [7:0]  access_address;
    reg  [31:0] access_data;

    // The four phases stay in order across a core reset: the request
    // synchronizer, the acknowledge and its data take no core reset, so an
    // acknowledge raised before the reset stays high, with its data, until
    // the register port has lowered its request. The register reset clears
    // them through that request, which it lowers. The core reset clears
    // access_pending and blocks an access in its cycles, so an access that
    // is not performed before it is performed once after it.
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign access_start = request_seen & ~access_pending & ~acknowledge;

    always @(posedge clk) begin
        if (reset) begin
            access_pending <= 1'b0;
        end else begin
            access_pending <= access_start;
        end
    end

    // Capture of the held request
    // The register port keeps address, data and direction stable while its
    // request is high, so they are taken here without synchronizers.
    always @(posedge clk) begin
        if (reset) begin
            access_write   <= 1'b0;
            access_address <= 8'd0;
            access_data    <= 32'd0;
        end else if (access_start) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    assign readback_address = access_address;

    // Acknowledge, held until the request falls
    always @(posedge clk) begin
        acknowledge <= (access_pending & ~reset) | (acknowledge & request_seen);
    end

    // ------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------

    localparam [7:0] LANE_MASK = 8'hFF >> (8 - LANES);

    wire        write_strobe;
    wire        write_link_enable;
    wire        write_lane_enable;
    wire        write_loop;
    wire        write_detect;
    wire        write_drop;
    wire        write_gap_limit;
    wire        write_doppler0;
    wire        write_doppler1;
    wire        write_status;
    reg  [15:0] link_enable;
    reg  [7:0]  lane_enable;
    reg  [2:0]  status;
    reg  [1:0]  doppler_hold;

    assign write_strobe      = access_pending & access_write;
    assign write_link_enable = write_strobe & (access_address == 8'h01);
    assign write_lane_enable = write_strobe & (access_address == 8'h02);
    assign write_loop        = write_strobe & (access_address == 8'h03);
    assign write_detect      = write_strobe & (access_address == 8'h04);
    assign write_drop        = write_strobe & (access_address == 8'h05);
    assign write_gap_limit   = write_strobe & (access_address == 8'h06);
    assign write_doppler0    = write_strobe & (access_address == 8'h07);
    assign write_doppler1    = write_strobe & (access_address == 8'h08);
    assign write_status      = write_strobe & (access_address == 8'h09);

    // Configuration registers
    always @(posedge clk) begin
        if (reset) begin
            link_enable <= 16'hFFFF;
        end else if (write_link_enable) begin
            link_enable <= access_data[15:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_enable <= 8'hFF;
        end else if (write_lane_enable) begin
            lane_enable <= access_data[7:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            config_gain_shift   <= 3'd2;
            config_delay_step   <= 8'd4;
            config_doppler_step <= 8'd8;
        end else if (write_loop) begin
            config_gain_shift   <= access_data[2:0];
            config_delay_step   <= access_data[15:8];
            config_doppler_step <= access_data[23:16];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            config_detect <= 32'h00010000;
        end else if (write_detect) begin
            config_detect <= access_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            config_drop <= 32'h00000400;
        end else if (write_drop) begin
            config_drop <= access_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            config_gap_limit <= 8'h1C;
        end else if (write_gap_limit) begin
            config_gap_limit <= access_data[7:0];
        end
    end

    assign config_links_transform = link_enable[7:0];
    assign config_links_coef      = link_enable[15:8];
    assign config_lanes           = lane_enable & LANE_MASK;

    // Cluster Doppler load
    // The load is held for three cycles so that the tracker takes it even
    // while its clock gate is still opening.
    always @(posedge clk) begin
        if (reset) begin
            doppler_write <= 2'b00;
            doppler_hold  <= 2'd0;
        end else if (write_doppler0 | write_doppler1) begin
            doppler_write <= {write_doppler1, write_doppler0};
            doppler_hold  <= 2'd2;
        end else if (doppler_hold != 2'd0) begin
            doppler_hold  <= doppler_hold - 2'd1;
        end else begin
            doppler_write <= 2'b00;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            doppler_data <= 16'd0;
        end else if (write_doppler0 | write_doppler1) begin
            doppler_data <= access_data[15:0];
        end
    end

    // Status flags
    // An event in the cycle of a clearing write keeps its flag set.
    always @(posedge clk) begin
        if (reset) begin
            status <= 3'b000;
        end else begin
            status[0] <= (status[0] & ~(write_status & access_data[0])) | saturation_event;
            status[1] <= (status[1] & ~(write_status & access_data[1])) | start_dropped_event;
            status[2] <= (status[2] & ~(write_status & access_data[2])) | occasion_abandon;
        end
    end

    // ------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------

    reg  [31:0] local_value;
    wire        tracker_address;
    wire        state_address;
    wire [31:0] read_value;

    always @(*) begin
        case (access_address)
            8'h00:   local_value = 32'h4D430001;
            8'h01:   local_value = {16'd0, link_enable};
            8'h02:   local_value = {24'd0, config_lanes};
            8'h03:   local_value = {8'd0, config_doppler_step, config_delay_step, 5'd0, config_gain_shift};
            8'h04:   local_value = config_detect;
            8'h05:   local_value = config_drop;
            8'h06:   local_value = {24'd0, config_gap_limit};
            8'h09:   local_value = {29'd0, status};
            default: local_value = 32'd0;
        endcase
    end

    // DOPPLER0, DOPPLER1, SLOTS and SLOT_DELAY come from the tracker, LANE_* from the tap state
    assign tracker_address = (access_address == 8'h07) |
                             (access_address == 8'h08) |
                             (access_address == 8'h0A) |
                             (access_address[7:3] == 5'b00010);
    assign state_address   = access_address[7];

    assign read_value = local_value |
                        ({32{tracker_address}} & tracker_readback) |
                        ({32{state_address}} & state_readback);

    // A write returns zero, and the value is held until the next access.
    always @(posedge clk) begin
        if (access_pending & ~reset) begin
            acknowledge_data <= access_write ? 32'd0 : read_value;
        end
    end

endmodule
