// ----------------------------------------------------------------------
// tap_state.v    Two banks of lane parameters for the tap lanes
// ----------------------------------------------------------------------

module tap_state #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    tracker_clock,

    input  wire                    bank_claim,
    input  wire                    bank_complete,
    input  wire                    bank_write,
    input  wire [2:0]              bank_lane,
    input  wire [7:0]              bank_links,
    input  wire [111:0]            bank_gains,
    input  wire                    bank_valid,
    input  wire [2:0]              bank_slot,
    input  wire                    bank_cluster,
    input  wire [15:0]             bank_delay,
    input  wire [15:0]             bank_doppler,
    input  wire [7:0]              bank_reference,

    input  wire                    bank_swap,
    output reg                     bank_ready,

    output wire [LANES-1:0]        lane_valid,
    output wire [LANES-1:0]        lane_cluster,
    output wire [16*LANES-1:0]     lane_delay,
    output wire [16*LANES-1:0]     lane_doppler,
    output wire [8*LANES-1:0]      lane_reference,
    output wire [224*LANES-1:0]    lane_gains,

    input  wire [7:0]              readback_address,
    output reg  [31:0]             state_readback
);

    // ------------------------------------------------------------------
    // Bank select and ready
    // ------------------------------------------------------------------

    // Both run on the free-running clock, so a swap is taken while the
    // tracker's clock is stopped. A swap is taken whenever the inactive bank
    // is ready, also in the cycle of a claim, and the claim then holds the
    // bank that the swap left inactive.
    reg  bank_select;
    wire swap_taken = bank_swap & bank_ready;

    always @(posedge clk) begin
        if (reset) begin
            bank_select <= 1'b0;
        end else if (swap_taken) begin
            bank_select <= ~bank_select;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            bank_ready <= 1'b0;
        end else if (bank_complete) begin
            bank_ready <= 1'b1;
        end else if (bank_claim | swap_taken) begin
            bank_ready <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Bank registers
    // ------------------------------------------------------------------

    // The tracker claims the inactive bank a cycle or more before it
    // writes, so the bank select is settled whenever a write arrives. A
    // write without the valid bit clears the lane, and a write of a tap
    // takes four links at a time from the history words.
    // The reset is folded into each load, because synthesis gates the clock
    // of a register only when its enable also covers the reset.
    wire                   clear = reset | ~bank_valid;
    wire [2*LANES-1:0]     valid_all;
    wire [2*LANES-1:0]     cluster_all;
    wire [6*LANES-1:0]     slot_all;
    wire [32*LANES-1:0]    delay_all;
    wire [32*LANES-1:0]    doppler_all;
    wire [16*LANES-1:0]    reference_all;
    wire [448*LANES-1:0]   gains_all;

    genvar bank;
    genvar lane;
    genvar link;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire target = (bank_select != bank);

            for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
                wire       lane_hit   = target & (bank_lane == lane);
                wire       param_load = reset | (bank_write & lane_hit);
                reg        valid;
                reg        cluster;
                reg [2:0]  slot;
                reg [15:0] delay;
                reg [15:0] doppler;
                reg [7:0]  reference;

                always @(posedge tracker_clock) begin
                    if (param_load) begin
                        valid     <= ~clear;
                        cluster   <= bank_cluster & ~clear;
                        slot      <= clear ? 3'd0 : bank_slot;
                        delay     <= clear ? 16'd0 : bank_delay;
                        doppler   <= clear ? 16'd0 : bank_doppler;
                        reference <= clear ? 8'd0 : bank_reference;
                    end
                end

                assign valid_all[LANES*bank+lane]               = valid;
                assign cluster_all[LANES*bank+lane]             = cluster;
                assign slot_all[3*(LANES*bank+lane) +: 3]       = slot;
                assign delay_all[16*(LANES*bank+lane) +: 16]    = delay;
                assign doppler_all[16*(LANES*bank+lane) +: 16]  = doppler;
                assign reference_all[8*(LANES*bank+lane) +: 8]  = reference;

                // Link l is part {l[2], l[0]} of the gain bus
                for (link = 0; link < 8; link = link + 1) begin : links
                    wire       gain_load = reset | (bank_write & lane_hit & bank_links[link]);
                    reg [27:0] gain;

                    always @(posedge tracker_clock) begin
                        if (gain_load) begin
                            gain <= clear ? 28'd0 : bank_gains[28*(2*(link/4)+(link%2)) +: 28];
                        end
                    end

                    assign gains_all[28*(8*(LANES*bank+lane)+link) +: 28] = gain;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Active bank
    // ------------------------------------------------------------------

    wire [3*LANES-1:0] lane_slot;

    assign lane_valid     = bank_select ? valid_all[LANES +: LANES]             : valid_all[0 +: LANES];
    assign lane_cluster   = bank_select ? cluster_all[LANES +: LANES]           : cluster_all[0 +: LANES];
    assign lane_slot      = bank_select ? slot_all[3*LANES +: 3*LANES]          : slot_all[0 +: 3*LANES];
    assign lane_delay     = bank_select ? delay_all[16*LANES +: 16*LANES]       : delay_all[0 +: 16*LANES];
    assign lane_doppler   = bank_select ? doppler_all[16*LANES +: 16*LANES]     : doppler_all[0 +: 16*LANES];
    assign lane_reference = bank_select ? reference_all[8*LANES +: 8*LANES]     : reference_all[0 +: 8*LANES];
    assign lane_gains     = bank_select ? gains_all[224*LANES +: 224*LANES]     : gains_all[0 +: 224*LANES];

    // ------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------

    wire [2:0]         read_lane = readback_address[6:4];
    wire [3:0]         read_item = readback_address[3:0];
    wire [32*LANES-1:0] lane_read;
    integer            gather;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : reads
            reg     [31:0] value;
            integer        entry;

            always @(*) begin
                value = 32'd0;
                if (readback_address[7] && (read_lane == lane)) begin
                    if (read_item == 4'd0) begin
                        value = {lane_valid[lane], lane_cluster[lane], 3'd0, lane_slot[3*lane +: 3],
                                 lane_reference[8*lane +: 8], lane_delay[16*lane +: 16]};
                    end else if (read_item == 4'd1) begin
                        value = {16'd0, lane_doppler[16*lane +: 16]};
                    end else if (read_item[3]) begin
                        for (entry = 0; entry < 8; entry = entry + 1) begin
                            if (read_item[2:0] == entry[2:0]) begin
                                value = {4'd0, lane_gains[28*(8*lane+entry) +: 28]};
                            end
                        end
                    end
                end
            end

            assign lane_read[32*lane +: 32] = value;
        end
    endgenerate

    always @(*) begin
        state_readback = 32'd0;
        for (gather = 0; gather < LANES; gather = gather + 1) begin
            state_readback = state_readback | lane_read[32*gather +: 32];
        end
    end

endmodule
