// ----------------------------------------------------------------------
// fft_control.v    Transform buffers, in-place schedule and readout
// ----------------------------------------------------------------------

module fft_control (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Loader side
    input  wire         load_busy,
    input  wire         load_request,
    input  wire [2:0]   load_link,
    input  wire         load_first_link,
    input  wire         load_last_link,
    input  wire         load_access,
    input  wire         load_write,
    input  wire [7:0]   load_address,
    input  wire [127:0] load_data,
    output reg          load_grant,
    output wire [127:0] load_read_data,

    // Readout stream
    output reg          readout_valid,
    output reg  [7:0]   readout_word,
    output wire [127:0] readout_data,
    output reg  [2:0]   readout_link,
    output reg          readout_first_link,
    output reg          readout_last_link,
    output wire         readout_active,
    output reg          saturation_event
);

    localparam IDLE      = 2'd0;
    localparam TRANSFORM = 2'd1;
    localparam READOUT   = 2'd2;

    localparam LAST_STAGE_CYCLE   = 10'd523;
    localparam LAST_READOUT_CYCLE = 10'd515;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    reg  [1:0] state;
    reg        gate_enable;
    wire       gated_clk;

    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= load_busy | (state != IDLE) | load_grant | readout_valid | saturation_event;
        end
    end

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Engine sequencing
    // ------------------------------------------------------------------

    reg        load_select;
    reg        grant_first;
    reg [3:0]  stage;
    reg [9:0]  cycle;
    reg        link_saturated;
    wire       butterfly_clamped;

    wire transforming = (state == TRANSFORM);
    wire reading_out  = (state == READOUT);
    wire stage_end    = transforming & (cycle == LAST_STAGE_CYCLE);
    wire readout_end  = reading_out & (cycle == LAST_READOUT_CYCLE);
    wire engine_take  = (state == IDLE) & load_request;

    always @(posedge gated_clk) begin
        if (reset) begin
            state              <= IDLE;
            load_select        <= 1'b0;
            stage              <= 4'd0;
            cycle              <= 10'd0;
            load_grant         <= 1'b0;
            grant_first        <= 1'b0;
            link_saturated     <= 1'b0;
            saturation_event   <= 1'b0;
            readout_link       <= 3'd0;
            readout_first_link <= 1'b0;
            readout_last_link  <= 1'b0;
        end else begin
            // The grant is held two cycles so that it can wake the loader,
            // whose clock is stopped while it waits for a buffer.
            grant_first      <= engine_take;
            load_grant       <= engine_take | grant_first;
            saturation_event <= 1'b0;

            if (butterfly_clamped) begin
                link_saturated <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (load_request) begin
                        state              <= TRANSFORM;
                        load_select        <= ~load_select;
                        stage              <= 4'd0;
                        cycle              <= 10'd0;
                        readout_link       <= load_link;
                        readout_first_link <= load_first_link;
                        readout_last_link  <= load_last_link;
                    end
                end
                TRANSFORM: begin
                    if (stage_end) begin
                        cycle <= 10'd0;
                        if (stage == 4'd9) begin
                            state            <= READOUT;
                            saturation_event <= link_saturated;
                            link_saturated   <= 1'b0;
                        end else begin
                            stage <= stage + 4'd1;
                        end
                    end else begin
                        cycle <= cycle + 10'd1;
                    end
                end
                default: begin
                    if (readout_end) begin
                        state <= IDLE;
                        cycle <= 10'd0;
                    end else begin
                        cycle <= cycle + 10'd1;
                    end
                end
            endcase
        end
    end

    assign readout_active = reading_out;

    // ------------------------------------------------------------------
    // Schedule positions
    // ------------------------------------------------------------------

    // Each group of four butterflies spans four cycles: first word read at
    // slot 0, second at slot 2, results written at slots 1 and 3 three
    // groups later. Positions below are the stage cycle less each step's
    // latency behind the first read. A position below zero wraps to one
    // with bit 9 set, so bit 9 bounds each window at both ends.
    wire [9:0] hold_position    = cycle - 10'd3;
    wire [9:0] operand_position = cycle - 10'd5;
    wire [9:0] first_position   = cycle - 10'd13;
    wire [9:0] data_position    = cycle - 10'd14;
    wire [9:0] second_position  = cycle - 10'd15;

    wire read_first_now   = transforming & ~cycle[9] & (cycle[1:0] == 2'd0);
    wire read_second_now  = transforming & ~cycle[9] & (cycle[1:0] == 2'd2);
    wire hold_now         = transforming & ~hold_position[9] & (hold_position[1:0] == 2'd0);
    wire operand_now      = transforming & ~operand_position[9];
    wire write_first_now  = transforming & ~first_position[9] & (first_position[1:0] == 2'd0);
    wire data_second_now  = transforming & ~data_position[9] & (data_position[1:0] == 2'd0);
    wire write_second_now = transforming & ~second_position[9] & (second_position[1:0] == 2'd0);

    wire       readout_read_now = reading_out & ~cycle[9] & ~cycle[0];
    wire [9:0] readout_position = cycle - 10'd3;
    wire       readout_data_now = reading_out & ~readout_position[9] & ~readout_position[0];

    // ------------------------------------------------------------------
    // Word addresses of a group
    // ------------------------------------------------------------------

    // Stages 0 to 2 pair words 2g and 2g + 1. From stage 3 on, a zero is
    // placed at bit s - 2 of the group number to give the first word, and
    // the second word is h/4 above it.
    function [7:0] first_word;
        input [3:0] stage_number;
        input [6:0] group;
        reg   [7:0] span;
        reg   [7:0] low_mask;
        begin
            if (stage_number < 4'd3) begin
                span = 8'd1;
            end else begin
                span = 8'd1 << (stage_number - 4'd2);
            end
            low_mask   = span - 8'd1;
            first_word = (({1'b0, group} & ~low_mask) << 1) | ({1'b0, group} & low_mask);
        end
    endfunction

    function [7:0] word_span;
        input [3:0] stage_number;
        begin
            if (stage_number < 4'd3) begin
                word_span = 8'd1;
            end else begin
                word_span = 8'd1 << (stage_number - 4'd2);
            end
        end
    endfunction

    wire [7:0] read_group_first   = first_word(stage, cycle[8:2]);
    wire [7:0] write_group_first  = first_word(stage, first_position[8:2]);
    wire [7:0] write_group_second = first_word(stage, second_position[8:2]) | word_span(stage);
    wire [7:0] read_address       = read_second_now ? (read_group_first | word_span(stage)) : read_group_first;

    // ------------------------------------------------------------------
    // Transform buffers
    // ------------------------------------------------------------------

    reg  [127:0] result_first;
    reg  [127:0] result_second;

    reg          engine_chip_enable;
    reg          engine_write_enable;
    reg  [7:0]   engine_address;

    always @(*) begin
        engine_chip_enable  = 1'b0;
        engine_write_enable = 1'b0;
        engine_address      = read_address;
        if (read_first_now | read_second_now) begin
            engine_chip_enable = 1'b1;
        end else if (write_first_now) begin
            engine_chip_enable  = 1'b1;
            engine_write_enable = 1'b1;
            engine_address      = write_group_first;
        end else if (write_second_now) begin
            engine_chip_enable  = 1'b1;
            engine_write_enable = 1'b1;
            engine_address      = write_group_second;
        end else if (readout_read_now) begin
            engine_chip_enable = 1'b1;
            engine_address     = cycle[8:1];
        end
    end

    reg          buffer0_chip_enable;
    reg          buffer0_write_enable;
    reg  [7:0]   buffer0_address;
    reg  [127:0] buffer0_write_data;
    reg  [127:0] buffer0_read;
    wire [127:0] buffer0_read_data;

    reg          buffer1_chip_enable;
    reg          buffer1_write_enable;
    reg  [7:0]   buffer1_address;
    reg  [127:0] buffer1_write_data;
    reg  [127:0] buffer1_read;
    wire [127:0] buffer1_read_data;

    // The loader's buffer takes the loader's accesses, the other the engine's.
    // The engine's write data is loaded one cycle ahead for the second word
    // and held through the read between, which ignores it.
    always @(posedge gated_clk) begin
        if (reset) begin
            buffer0_chip_enable  <= 1'b0;
            buffer0_write_enable <= 1'b0;
            buffer0_address      <= 8'd0;
            buffer0_write_data   <= 128'd0;
            buffer1_chip_enable  <= 1'b0;
            buffer1_write_enable <= 1'b0;
            buffer1_address      <= 8'd0;
            buffer1_write_data   <= 128'd0;
        end else if (load_select) begin
            buffer1_chip_enable  <= load_access;
            buffer1_write_enable <= load_write;
            buffer1_address      <= load_address;
            buffer1_write_data   <= load_data;
            buffer0_chip_enable  <= engine_chip_enable;
            buffer0_write_enable <= engine_write_enable;
            buffer0_address      <= engine_address;
            if (write_first_now) begin
                buffer0_write_data <= result_first;
            end else if (data_second_now) begin
                buffer0_write_data <= result_second;
            end
        end else begin
            buffer0_chip_enable  <= load_access;
            buffer0_write_enable <= load_write;
            buffer0_address      <= load_address;
            buffer0_write_data   <= load_data;
            buffer1_chip_enable  <= engine_chip_enable;
            buffer1_write_enable <= engine_write_enable;
            buffer1_address      <= engine_address;
            if (write_first_now) begin
                buffer1_write_data <= result_first;
            end else if (data_second_now) begin
                buffer1_write_data <= result_second;
            end
        end
    end

    sram_256x128 buffer0 (
        .clk          (gated_clk),
        .scan_en      (scan_en),
        .chip_enable  (buffer0_chip_enable),
        .write_enable (buffer0_write_enable),
        .address      (buffer0_address),
        .write_data   (buffer0_write_data),
        .read_data    (buffer0_read_data)
    );

    sram_256x128 buffer1 (
        .clk          (gated_clk),
        .scan_en      (scan_en),
        .chip_enable  (buffer1_chip_enable),
        .write_enable (buffer1_write_enable),
        .address      (buffer1_address),
        .write_data   (buffer1_write_data),
        .read_data    (buffer1_read_data)
    );

    always @(posedge gated_clk) begin
        if (reset) begin
            buffer0_read <= 128'd0;
            buffer1_read <= 128'd0;
        end else begin
            buffer0_read <= buffer0_read_data;
            buffer1_read <= buffer1_read_data;
        end
    end

    assign load_read_data = load_select ? buffer1_read : buffer0_read;

    wire [127:0] engine_read = load_select ? buffer0_read : buffer1_read;

    // ------------------------------------------------------------------
    // Word holding
    // ------------------------------------------------------------------

    // The first word is held from its read until the second arrives, then
    // both are copied so the next group's first word can be taken.
    reg [127:0] hold_first;
    reg [127:0] hold_a;
    reg [127:0] hold_b;

    always @(posedge gated_clk) begin
        if (reset) begin
            hold_first <= 128'd0;
            hold_a     <= 128'd0;
            hold_b     <= 128'd0;
        end else begin
            if (hold_now | readout_data_now) begin
                hold_first <= engine_read;
            end
            if (operand_now & (operand_position[1:0] == 2'd0)) begin
                hold_a <= hold_first;
                hold_b <= engine_read;
            end
        end
    end

    assign readout_data = hold_first;

    // ------------------------------------------------------------------
    // Butterfly operands and twiddle
    // ------------------------------------------------------------------

    wire [1:0]   butterfly_index = operand_position[1:0];
    wire [127:0] operand_first   = (butterfly_index == 2'd0) ? hold_first : hold_a;
    wire [127:0] operand_second  = (butterfly_index == 2'd0) ? engine_read : hold_b;

    reg  [31:0] upper_point;
    reg  [31:0] lower_point;

    always @(*) begin
        if (stage == 4'd0) begin
            case (butterfly_index)
                2'd0: begin
                    upper_point = operand_first[31:0];
                    lower_point = operand_first[63:32];
                end
                2'd1: begin
                    upper_point = operand_first[95:64];
                    lower_point = operand_first[127:96];
                end
                2'd2: begin
                    upper_point = hold_b[31:0];
                    lower_point = hold_b[63:32];
                end
                default: begin
                    upper_point = hold_b[95:64];
                    lower_point = hold_b[127:96];
                end
            endcase
        end else if (stage == 4'd1) begin
            case (butterfly_index)
                2'd0: begin
                    upper_point = operand_first[31:0];
                    lower_point = operand_first[95:64];
                end
                2'd1: begin
                    upper_point = operand_first[63:32];
                    lower_point = operand_first[127:96];
                end
                2'd2: begin
                    upper_point = hold_b[31:0];
                    lower_point = hold_b[95:64];
                end
                default: begin
                    upper_point = hold_b[63:32];
                    lower_point = hold_b[127:96];
                end
            endcase
        end else begin
            case (butterfly_index)
                2'd0: begin
                    upper_point = operand_first[31:0];
                    lower_point = operand_second[31:0];
                end
                2'd1: begin
                    upper_point = operand_first[63:32];
                    lower_point = operand_second[63:32];
                end
                2'd2: begin
                    upper_point = operand_first[95:64];
                    lower_point = operand_second[95:64];
                end
                default: begin
                    upper_point = operand_first[127:96];
                    lower_point = operand_second[127:96];
                end
            endcase
        end
    end

    // Twiddle index k = ((4g + j) << (9 - s)) mod 512, registered one cycle
    // ahead of the operands so that the table lookup starts from a flop
    wire [9:0]  twiddle_position = cycle - 10'd4;
    wire [17:0] twiddle_wide     = {9'd0, twiddle_position[8:0]} << (4'd9 - stage);
    reg  [9:0]  twiddle_phase;

    always @(posedge gated_clk) begin
        if (reset) begin
            twiddle_phase <= 10'd0;
        end else begin
            twiddle_phase <= {1'b0, twiddle_wide[8:0]};
        end
    end

    wire signed [13:0] twiddle_cosine;
    wire signed [13:0] twiddle_sine;

    twiddle_rom twiddle (
        .clk    (gated_clk),
        .reset  (reset),
        .phase  (twiddle_phase),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    wire signed [15:0] upper_real_out;
    wire signed [15:0] upper_imag_out;
    wire signed [15:0] lower_real_out;
    wire signed [15:0] lower_imag_out;

    fft_butterfly butterfly (
        .clk           (gated_clk),
        .reset         (reset),
        .operand_valid (operand_now),
        .upper_real_in (upper_point[31:16]),
        .upper_imag_in (upper_point[15:0]),
        .lower_real_in (lower_point[31:16]),
        .lower_imag_in (lower_point[15:0]),
        .cosine        (twiddle_cosine),
        .sine          (twiddle_sine),
        .upper_real    (upper_real_out),
        .upper_imag    (upper_imag_out),
        .lower_real    (lower_real_out),
        .lower_imag    (lower_imag_out),
        .clamped       (butterfly_clamped)
    );

    // ------------------------------------------------------------------
    // Result collection
    // ------------------------------------------------------------------

    wire [63:0] result_now = {upper_real_out, upper_imag_out, lower_real_out, lower_imag_out};

    reg  [63:0] result0;
    reg  [63:0] result1;
    reg  [63:0] result2;
    reg  [63:0] result3;

    always @(posedge gated_clk) begin
        if (reset) begin
            result0 <= 64'd0;
            result1 <= 64'd0;
            result2 <= 64'd0;
            result3 <= 64'd0;
        end else begin
            result0 <= result_now;
            result1 <= result0;
            result2 <= result1;
            result3 <= result2;
        end
    end

    // Butterfly j of the group is o[j]: upper half is a', lower half b'
    wire [63:0] first_o0  = result2;
    wire [63:0] first_o1  = result1;
    wire [63:0] first_o2  = result0;
    wire [63:0] first_o3  = result_now;
    wire [63:0] second_o0 = result3;
    wire [63:0] second_o1 = result2;
    wire [63:0] second_o2 = result1;
    wire [63:0] second_o3 = result0;

    always @(*) begin
        if (stage == 4'd0) begin
            result_first  = {first_o1[31:0], first_o1[63:32], first_o0[31:0], first_o0[63:32]};
            result_second = {second_o3[31:0], second_o3[63:32], second_o2[31:0], second_o2[63:32]};
        end else if (stage == 4'd1) begin
            result_first  = {first_o1[31:0], first_o0[31:0], first_o1[63:32], first_o0[63:32]};
            result_second = {second_o3[31:0], second_o2[31:0], second_o3[63:32], second_o2[63:32]};
        end else begin
            result_first  = {first_o3[63:32], first_o2[63:32], first_o1[63:32], first_o0[63:32]};
            result_second = {second_o3[31:0], second_o2[31:0], second_o1[31:0], second_o0[31:0]};
        end
    end

    // ------------------------------------------------------------------
    // Readout stream
    // ------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (reset) begin
            readout_valid <= 1'b0;
            readout_word  <= 8'd0;
        end else begin
            readout_valid <= readout_data_now;
            if (readout_data_now) begin
                readout_word <= readout_position[8:1];
            end
        end
    end

endmodule
