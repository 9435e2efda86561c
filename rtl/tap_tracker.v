// ----------------------------------------------------------------------
// tap_tracker.v    Tap capture, loop filters, slot states and history
// ----------------------------------------------------------------------

module tap_tracker #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         occasion_start,
    input  wire [7:0]   occasion_symbol,
    input  wire [7:0]   occasion_links,
    input  wire         occasion_abandon,
    output wire         start_held,
    input  wire         readout_valid,
    input  wire [7:0]   readout_word,
    input  wire [127:0] readout_data,
    input  wire [2:0]   readout_link,
    input  wire         readout_first_link,
    input  wire         readout_last_link,

    input  wire         peak_done,
    input  wire [3:0]   peak_count,
    input  wire [79:0]  peak_bins,

    input  wire [2:0]   config_gain_shift,
    input  wire [7:0]   config_delay_step,
    input  wire [7:0]   config_doppler_step,
    input  wire [31:0]  config_drop,
    input  wire [7:0]   config_gap_limit,
    input  wire [1:0]   doppler_write,
    input  wire [15:0]  doppler_data,

    input  wire [7:0]   readback_address,
    output reg  [31:0]  tracker_readback,

    output wire         tracker_clock,
    output reg          bank_claim,
    output reg          bank_complete,
    output reg          bank_write,
    output reg  [2:0]   bank_lane,
    output reg  [7:0]   bank_links,
    output wire [111:0] bank_gains,
    output reg          bank_valid,
    output reg  [2:0]   bank_slot,
    output reg          bank_cluster,
    output reg  [15:0]  bank_delay,
    output reg  [15:0]  bank_doppler,
    output reg  [7:0]   bank_reference
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] NEW     = 2'd1;
    localparam [1:0] ACQUIRE = 2'd2;
    localparam [1:0] TRACK   = 2'd3;

    // Controller states
    localparam [4:0] STATE_IDLE          = 5'd0;
    localparam [4:0] STATE_ADMIT_LOAD    = 5'd1;
    localparam [4:0] STATE_ADMIT_COMPARE = 5'd2;
    localparam [4:0] STATE_ADMIT_WRITE   = 5'd3;
    localparam [4:0] STATE_CLEAR         = 5'd4;
    localparam [4:0] STATE_LINK_SLOT     = 5'd5;
    localparam [4:0] STATE_LINK_READ     = 5'd6;
    localparam [4:0] STATE_OPERATE       = 5'd7;
    localparam [4:0] STATE_DIFFERENCE    = 5'd8;
    localparam [4:0] STATE_GAIN          = 5'd9;
    localparam [4:0] STATE_LINK_WRITE    = 5'd10;
    localparam [4:0] STATE_END_DOPPLER   = 5'd11;
    localparam [4:0] STATE_END_SLOT      = 5'd12;
    localparam [4:0] STATE_END_DROP      = 5'd13;
    localparam [4:0] STATE_END_CHOOSE    = 5'd14;
    localparam [4:0] STATE_END_APPLY     = 5'd15;
    localparam [4:0] STATE_RANK_SLOT     = 5'd16;
    localparam [4:0] STATE_RANK_COMPARE  = 5'd17;
    localparam [4:0] STATE_RANK_PLACE    = 5'd18;
    localparam [4:0] STATE_MERGE_PICK    = 5'd19;
    localparam [4:0] STATE_MERGE_LOAD    = 5'd20;
    localparam [4:0] STATE_MERGE_MARK    = 5'd21;
    localparam [4:0] STATE_BANK_CLAIM    = 5'd22;
    localparam [4:0] STATE_BANK_PICK     = 5'd23;
    localparam [4:0] STATE_BANK_READ     = 5'd24;
    localparam [4:0] STATE_BANK_READ_TOP = 5'd25;
    localparam [4:0] STATE_BANK_LOW      = 5'd26;
    localparam [4:0] STATE_BANK_HIGH     = 5'd27;
    localparam [4:0] STATE_BANK_FILL     = 5'd28;
    localparam [4:0] STATE_END_DONE      = 5'd29;

    // Operation cycles: two serial products, then results
    localparam [4:0] PHASE_SECOND   = 5'd9;
    localparam [4:0] PHASE_RESULT   = 5'd20;
    localparam [4:0] PHASE_SUM      = 5'd21;
    localparam [4:0] PHASE_WRITE    = 5'd22;
    localparam [4:0] PHASE_ROTATION = 5'd22;

    // Arithmetic operations, each two products and a result
    localparam [4:0] OP_PHASE0          = 5'd0;
    localparam [4:0] OP_PHASE1          = 5'd1;
    localparam [4:0] OP_GAIN_REAL       = 5'd2;
    localparam [4:0] OP_GAIN_IMAG       = 5'd3;
    localparam [4:0] OP_LEVEL           = 5'd4;
    localparam [4:0] OP_LATE            = 5'd5;
    localparam [4:0] OP_EARLY           = 5'd6;
    localparam [4:0] OP_PREDICT_REAL    = 5'd7;
    localparam [4:0] OP_PREDICT_IMAG    = 5'd8;
    localparam [4:0] OP_DOPPLER         = 5'd9;
    localparam [4:0] OP_STEP_REAL       = 5'd10;
    localparam [4:0] OP_STEP_IMAG       = 5'd11;
    localparam [4:0] OP_SCORE_LOW0      = 5'd12;
    localparam [4:0] OP_SCORE_LOW1      = 5'd13;
    localparam [4:0] OP_SCORE_HIGH0     = 5'd14;
    localparam [4:0] OP_SCORE_HIGH1     = 5'd15;
    localparam [4:0] OP_REFERENCE_LOW   = 5'd16;
    localparam [4:0] OP_REFERENCE_HIGH  = 5'd17;
    localparam [4:0] OP_WEIGHT          = 5'd18;

    function [13:0] saturate14;
        input [19:0] value;
        begin
            if (value[19] && !(&value[18:13])) begin
                saturate14 = 14'h2000;
            end else if (!value[19] && (|value[18:13])) begin
                saturate14 = 14'h1FFF;
            end else begin
                saturate14 = value[13:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Free-running input registers and clock gate
    // ------------------------------------------------------------------

    // Events and the readout word are taken on the free-running clock, so
    // the gated logic sees each of them one cycle later with its clock on.
    reg         start_event;
    reg         abandon_event;
    reg         peak_event;
    reg         readout_event;
    reg [7:0]   readout_word_held;
    reg [127:0] readout_data_held;
    reg [2:0]   readout_link_held;
    reg         readout_first_held;
    reg         readout_last_held;
    reg         gate_enable;
    wire        busy;

    always @(posedge clk) begin
        if (reset) begin
            start_event   <= 1'b0;
            abandon_event <= 1'b0;
            peak_event    <= 1'b0;
            readout_event <= 1'b0;
        end else begin
            start_event   <= occasion_start;
            abandon_event <= occasion_start & occasion_abandon;
            peak_event    <= peak_done;
            readout_event <= readout_valid;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            readout_word_held  <= 8'd0;
            readout_link_held  <= 3'd0;
            readout_first_held <= 1'b0;
            readout_last_held  <= 1'b0;
        end else if (readout_valid) begin
            readout_word_held  <= readout_word;
            readout_link_held  <= readout_link;
            readout_first_held <= readout_first_link;
            readout_last_held  <= readout_last_link;
        end
    end

    // Wide registers fold the reset into their load, because synthesis
    // gates the clock of a register only when its enable covers the reset.
    always @(posedge clk) begin
        if (reset | readout_valid) begin
            readout_data_held <= reset ? 128'd0 : readout_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= occasion_start | readout_valid | peak_done | (|doppler_write) |
                           start_event | readout_event | peak_event | busy;
        end
    end

    clock_gate tracker_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (tracker_clock)
    );

    // ------------------------------------------------------------------
    // Controller registers
    // ------------------------------------------------------------------

    reg [4:0]  state;
    reg [2:0]  slot;
    reg [4:0]  operation;
    reg [4:0]  operation_phase;
    reg        finishing;
    reg        stepping;
    reg [2:0]  peak_index;
    reg [3:0]  clear_count;
    reg [2:0]  subject;
    reg [2:0]  order_index;
    reg [3:0]  lane_count;

    // Occasion
    reg        start_pending;
    reg [7:0]  pending_symbol;
    reg [7:0]  pending_links;
    reg [2:0]  pending_gain_shift;
    reg [7:0]  pending_delay_step;
    reg [7:0]  pending_doppler_step;
    reg [7:0]  pending_gap_limit;
    reg        occasion_open;
    reg [7:0]  current_symbol;
    reg [7:0]  current_links;
    reg [2:0]  gain_shift;
    reg [7:0]  delay_step;
    reg [7:0]  doppler_step;
    reg [7:0]  gap;
    reg        restart;
    reg [7:0]  previous_symbol;
    reg        previous_valid;
    reg [3:0]  history_row;
    reg        peaks_expected;
    reg        peaks_available;
    reg        clear_request;
    reg        link_request;
    reg [2:0]  link_number;
    reg        link_final;

    // Slot registers, gathered from the slot blocks below
    wire [15:0]  slot_state_all;
    wire [7:0]   slot_cluster_all;
    wire [127:0] slot_delay_all;
    wire [79:0]  slot_bin_all;
    wire [255:0] capture_centre_all;
    wire [255:0] capture_early_all;
    wire [255:0] capture_late_all;
    wire [255:0] slot_level_all;
    wire [247:0] slot_weight_all;
    wire [263:0] slot_real_all;
    wire [255:0] slot_imag_all;

    reg  [15:0]  doppler_zero;
    reg  [15:0]  doppler_one;
    reg  [15:0]  end_doppler_zero;
    reg  [15:0]  end_doppler_one;
    reg  [34:0]  doppler_error_zero;
    reg  [34:0]  doppler_error_one;

    // ------------------------------------------------------------------
    // Current slot
    // ------------------------------------------------------------------

    wire [1:0]  slot_mode      = slot_state_all[2*slot +: 2];
    wire        slot_group     = slot_cluster_all[slot];
    wire [15:0] slot_delay     = slot_delay_all[16*slot +: 16];
    wire [31:0] slot_centre    = capture_centre_all[32*slot +: 32];
    wire [31:0] slot_early     = capture_early_all[32*slot +: 32];
    wire [31:0] slot_late      = capture_late_all[32*slot +: 32];
    wire [31:0] slot_level     = slot_level_all[32*slot +: 32];
    wire [30:0] slot_weight    = slot_weight_all[31*slot +: 31];
    wire [32:0] slot_real      = slot_real_all[33*slot +: 33];
    wire [31:0] slot_imag      = slot_imag_all[32*slot +: 32];
    wire        slot_active    = (slot_mode != IDLE);
    wire        slot_tracking  = (slot_mode == TRACK);
    wire        slot_acquiring = (slot_mode == ACQUIRE);
    wire        slot_last      = (slot == 3'd7);
    wire        needs_previous = (slot_tracking | slot_acquiring) & ~restart;

    wire [15:0] cluster_doppler       = slot_group ? end_doppler_one : end_doppler_zero;
    wire [34:0] cluster_doppler_error = slot_group ? doppler_error_one : doppler_error_zero;

    // ------------------------------------------------------------------
    // Readout capture
    // ------------------------------------------------------------------

    wire readout_accepted = readout_event & occasion_open & current_links[readout_link_held];
    wire occasion_clear   = readout_accepted & readout_first_held & (readout_word_held == 8'd0);
    wire link_complete    = readout_accepted & (readout_word_held == 8'd255);
    wire sum_clear        = reset | occasion_clear;

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------

    reg  signed [16:0] operand_a;
    reg  signed [15:0] operand_b;
    reg                operand_negate;
    wire signed [33:0] accumulator;

    reg  [13:0] window_i;
    reg  [13:0] window_q;
    reg  [13:0] reference;
    reg  [13:0] reference_value;
    reg  [13:0] previous_i;
    reg  [13:0] previous_q;
    reg  [13:0] measured_i;
    reg  [13:0] measured_q;
    reg  [13:0] predicted_i;
    reg  [13:0] predicted_q;
    reg  [14:0] difference_i;
    reg  [14:0] difference_q;
    reg  [13:0] written_i;
    reg  [13:0] written_q;
    reg  [9:0]  twiddle_phase;
    reg  [13:0] rotation_zero_cos;
    reg  [13:0] rotation_zero_sin;
    reg  [13:0] rotation_one_cos;
    reg  [13:0] rotation_one_sin;
    reg  [33:0] increment;
    reg  [34:0] accumulate_base;
    reg         accumulate_subtract;
    reg         cluster_choice;
    wire [13:0] twiddle_cos;
    wire [13:0] twiddle_sin;

    wire        operating      = (state == STATE_OPERATE);
    wire        second_pair    = (operation_phase == PHASE_SECOND);
    wire        issue          = operating & ((operation_phase == 5'd0) | second_pair);
    wire        load           = operating & ((operation_phase == 5'd1) | (operation_phase == 5'd10));
    wire        result_cycle   = operating & (operation_phase == PHASE_RESULT);
    wire        sum_cycle      = operating & (operation_phase == PHASE_SUM);
    wire        write_cycle    = operating & (operation_phase == PHASE_WRITE);
    wire        rotation_cycle = operating & (operation_phase == PHASE_ROTATION);
    wire        continues      = (operation == OP_SCORE_LOW1) | (operation == OP_SCORE_HIGH0) |
                                 (operation == OP_SCORE_HIGH1) | (operation == OP_REFERENCE_HIGH);
    wire        issue_clear    = issue & ~second_pair & ~continues;

    wire [13:0] rotation_cos   = slot_group ? rotation_one_cos : rotation_zero_cos;
    wire [13:0] rotation_sin   = slot_group ? rotation_one_sin : rotation_zero_sin;

    // Operand selection
    always @(*) begin
        operand_a      = 17'sd0;
        operand_b      = 16'sd0;
        operand_negate = 1'b0;
        case (operation)
            OP_PHASE0: begin
                if (!second_pair) begin
                    operand_a = {end_doppler_zero[15], end_doppler_zero};
                    operand_b = {8'd0, gap};
                end
            end
            OP_PHASE1: begin
                if (!second_pair) begin
                    operand_a = {end_doppler_one[15], end_doppler_one};
                    operand_b = {8'd0, gap};
                end
            end
            OP_GAIN_REAL: begin
                operand_a      = second_pair ? {slot_centre[15], slot_centre[15:0]} : {slot_centre[31], slot_centre[31:16]};
                operand_b      = second_pair ? {{2{window_q[13]}}, window_q} : {{2{window_i[13]}}, window_i};
                operand_negate = second_pair;
            end
            OP_GAIN_IMAG: begin
                operand_a = second_pair ? {slot_centre[15], slot_centre[15:0]} : {slot_centre[31], slot_centre[31:16]};
                operand_b = second_pair ? {{2{window_i[13]}}, window_i} : {{2{window_q[13]}}, window_q};
            end
            OP_LEVEL: begin
                operand_a = second_pair ? {slot_centre[15], slot_centre[15:0]} : {slot_centre[31], slot_centre[31:16]};
                operand_b = second_pair ? slot_centre[15:0] : slot_centre[31:16];
            end
            OP_LATE: begin
                operand_a = second_pair ? {slot_late[15], slot_late[15:0]} : {slot_late[31], slot_late[31:16]};
                operand_b = second_pair ? slot_late[15:0] : slot_late[31:16];
            end
            OP_EARLY: begin
                operand_a = second_pair ? {slot_early[15], slot_early[15:0]} : {slot_early[31], slot_early[31:16]};
                operand_b = second_pair ? slot_early[15:0] : slot_early[31:16];
            end
            OP_PREDICT_REAL: begin
                operand_a      = second_pair ? {{3{previous_q[13]}}, previous_q} : {{3{previous_i[13]}}, previous_i};
                operand_b      = second_pair ? {{2{rotation_sin[13]}}, rotation_sin} : {{2{rotation_cos[13]}}, rotation_cos};
                operand_negate = second_pair;
            end
            OP_PREDICT_IMAG: begin
                operand_a = second_pair ? {{3{previous_q[13]}}, previous_q} : {{3{previous_i[13]}}, previous_i};
                operand_b = second_pair ? {{2{rotation_cos[13]}}, rotation_cos} : {{2{rotation_sin[13]}}, rotation_sin};
            end
            OP_DOPPLER: begin
                operand_a      = second_pair ? {{3{measured_i[13]}}, measured_i} : {{3{measured_q[13]}}, measured_q};
                operand_b      = second_pair ? {{2{predicted_q[13]}}, predicted_q} : {{2{predicted_i[13]}}, predicted_i};
                operand_negate = second_pair;
            end
            OP_STEP_REAL: begin
                operand_a = second_pair ? {{3{measured_q[13]}}, measured_q} : {{3{measured_i[13]}}, measured_i};
                operand_b = second_pair ? {{2{previous_q[13]}}, previous_q} : {{2{previous_i[13]}}, previous_i};
            end
            OP_STEP_IMAG: begin
                operand_a      = second_pair ? {{3{measured_i[13]}}, measured_i} : {{3{measured_q[13]}}, measured_q};
                operand_b      = second_pair ? {{2{previous_q[13]}}, previous_q} : {{2{previous_i[13]}}, previous_i};
                operand_negate = second_pair;
            end
            OP_SCORE_LOW0: begin
                operand_a = second_pair ? {1'b0, slot_imag[15:0]} : {1'b0, slot_real[15:0]};
                operand_b = second_pair ? {{2{rotation_zero_sin[13]}}, rotation_zero_sin} : {{2{rotation_zero_cos[13]}}, rotation_zero_cos};
            end
            OP_SCORE_LOW1: begin
                operand_a      = second_pair ? {1'b0, slot_imag[15:0]} : {1'b0, slot_real[15:0]};
                operand_b      = second_pair ? {{2{rotation_one_sin[13]}}, rotation_one_sin} : {{2{rotation_one_cos[13]}}, rotation_one_cos};
                operand_negate = 1'b1;
            end
            OP_SCORE_HIGH0: begin
                operand_a = second_pair ? {slot_imag[31], slot_imag[31:16]} : {slot_real[31], slot_real[31:16]};
                operand_b = second_pair ? {{2{rotation_zero_sin[13]}}, rotation_zero_sin} : {{2{rotation_zero_cos[13]}}, rotation_zero_cos};
            end
            OP_REFERENCE_LOW: begin
                if (!second_pair) begin
                    operand_a = {1'b0, slot_level[15:0]};
                    operand_b = {{2{reference_value[13]}}, reference_value};
                end
            end
            OP_REFERENCE_HIGH: begin
                if (!second_pair) begin
                    operand_a = {1'b0, slot_level[31:16]};
                    operand_b = {{2{reference_value[13]}}, reference_value};
                end
            end
            OP_WEIGHT: begin
                operand_a = second_pair ? {{3{written_q[13]}}, written_q} : {{3{written_i[13]}}, written_i};
                operand_b = second_pair ? {{2{written_q[13]}}, written_q} : {{2{written_i[13]}}, written_i};
            end
            // OP_SCORE_HIGH1
            default: begin
                operand_a      = second_pair ? {slot_imag[31], slot_imag[31:16]} : {slot_real[31], slot_real[31:16]};
                operand_b      = second_pair ? {{2{rotation_one_sin[13]}}, rotation_one_sin} : {{2{rotation_one_cos[13]}}, rotation_one_cos};
                operand_negate = 1'b1;
            end
        endcase
    end

    // Operands are registered before the multiply starts, so that the
    // operand selection and the multiplier's load have a cycle each.
    reg  signed [16:0] factor_a;
    reg  signed [15:0] factor_b;
    reg                factor_negate;
    reg                factor_clear;
    reg                factor_scale;

    always @(posedge tracker_clock) begin
        if (reset) begin
            factor_a      <= 17'sd0;
            factor_b      <= 16'sd0;
            factor_negate <= 1'b0;
            factor_clear  <= 1'b0;
            factor_scale  <= 1'b0;
        end else if (issue) begin
            factor_a      <= operand_a;
            factor_b      <= operand_b;
            factor_negate <= operand_negate;
            factor_clear  <= issue_clear;
            factor_scale  <= (operation == OP_REFERENCE_HIGH);
        end
    end

    tracker_arithmetic arithmetic (
        .clk           (tracker_clock),
        .reset         (reset),
        .load          (load),
        .load_clear    (factor_clear),
        .load_negate   (factor_negate),
        .load_scale    (factor_scale),
        .operand_a     (factor_a),
        .operand_b     (factor_b),
        .shift_twelve  (result_cycle & (operation == OP_REFERENCE_LOW)),
        .shift_sixteen (result_cycle & (operation == OP_SCORE_LOW1)),
        .accumulator   (accumulator)
    );

    twiddle_rom rotation_table (
        .clk    (tracker_clock),
        .reset  (reset),
        .phase  (twiddle_phase),
        .cosine (twiddle_cos),
        .sine   (twiddle_sin)
    );

    // Fractional delay of the current slot, taken a cycle before its tables
    reg [5:0]  slot_fraction;
    reg [13:0] correction_i;
    reg [13:0] correction_q;

    always @(posedge tracker_clock) begin
        if (reset) begin
            slot_fraction <= 6'd0;
        end else if ((state == STATE_LINK_SLOT) | (state == STATE_END_SLOT)) begin
            slot_fraction <= slot_delay[5:0];
        end
    end

    // Window correction
    always @(*) begin
        case (slot_fraction)
            `include "window_correction.vh"
        endcase
    end

    // Delay discriminator reference
    always @(*) begin
        case (slot_fraction)
            `include "delay_reference.vh"
        endcase
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            reference_value <= 14'd0;
        end else if (state == STATE_END_DROP) begin
            reference_value <= reference;
        end
    end

    // Results that leave the accumulator
    wire [13:0] gain_result    = saturate14(accumulator[33:14]);
    wire [13:0] predict_result = saturate14(accumulator[31:12]);
    wire        level_kind     = (operation == OP_LEVEL) | (operation == OP_LATE) | (operation == OP_EARLY);

    always @(posedge tracker_clock) begin
        if (reset) begin
            measured_i <= 14'd0;
            measured_q <= 14'd0;
        end else if (result_cycle & (operation == OP_GAIN_REAL)) begin
            measured_i <= gain_result;
        end else if (result_cycle & (operation == OP_GAIN_IMAG)) begin
            measured_q <= gain_result;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            predicted_i <= 14'd0;
            predicted_q <= 14'd0;
        end else if (result_cycle & (operation == OP_PREDICT_REAL)) begin
            predicted_i <= predict_result;
        end else if (result_cycle & (operation == OP_PREDICT_IMAG)) begin
            predicted_q <= predict_result;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            twiddle_phase <= 10'd0;
        end else if (result_cycle & ((operation == OP_PHASE0) | (operation == OP_PHASE1))) begin
            twiddle_phase <= accumulator[15:6];
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            rotation_zero_cos <= 14'd0;
            rotation_zero_sin <= 14'd0;
        end else if (rotation_cycle & (operation == OP_PHASE0)) begin
            rotation_zero_cos <= twiddle_cos;
            rotation_zero_sin <= twiddle_sin;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            rotation_one_cos <= 14'd0;
            rotation_one_sin <= 14'd0;
        end else if (rotation_cycle & (operation == OP_PHASE1)) begin
            rotation_one_cos <= twiddle_cos;
            rotation_one_sin <= twiddle_sin;
        end
    end

    // Negative score difference selects cluster 1, a tie keeps cluster 0
    always @(posedge tracker_clock) begin
        if (reset) begin
            cluster_choice <= 1'b0;
        end else if (result_cycle & (operation == OP_SCORE_HIGH1)) begin
            cluster_choice <= accumulator[33];
        end
    end

    // Discriminator sums, in two steps: operands registered, then added
    always @(posedge tracker_clock) begin
        if (reset) begin
            increment           <= 34'd0;
            accumulate_base     <= 35'd0;
            accumulate_subtract <= 1'b0;
        end else if (result_cycle) begin
            increment           <= level_kind ? {3'd0, accumulator[33:3]} : accumulator;
            accumulate_subtract <= (operation == OP_EARLY);
            if (operation == OP_LEVEL) begin
                accumulate_base <= {3'd0, slot_level};
            end else if (operation == OP_STEP_IMAG) begin
                accumulate_base <= {{3{slot_imag[31]}}, slot_imag};
            end else if (operation == OP_DOPPLER) begin
                accumulate_base <= cluster_doppler_error;
            end else if (operation == OP_WEIGHT) begin
                accumulate_base <= {4'd0, slot_weight};
            end else begin
                accumulate_base <= {{2{slot_real[32]}}, slot_real};
            end
        end
    end

    // The 35-bit sum is formed as an 18-bit low half and, a cycle later, a
    // 17-bit high half with the carry held between.
    reg  [17:0] sum_low;
    reg         sum_carry;

    wire [34:0] increment_wide   = {increment[33], increment};
    wire [34:0] increment_term   = accumulate_subtract ? ~increment_wide : increment_wide;
    wire [19:0] low_add          = {1'b0, accumulate_base[17:0], 1'b1} + {1'b0, increment_term[17:0], accumulate_subtract};
    wire [17:0] high_add         = {accumulate_base[34:18], 1'b1} + {increment_term[34:18], sum_carry};
    wire [34:0] accumulate_sum   = {high_add[17:1], sum_low};
    wire        level_write      = write_cycle & (operation == OP_LEVEL);
    wire        weight_write     = write_cycle & (operation == OP_WEIGHT);
    wire        real_write       = write_cycle & ((((operation == OP_LATE) | (operation == OP_EARLY)) & slot_tracking) |
                                                  ((operation == OP_STEP_REAL) & slot_acquiring & ~restart));
    wire        imag_write       = write_cycle & (operation == OP_STEP_IMAG) & slot_acquiring & ~restart;
    wire        doppler_sum      = write_cycle & (operation == OP_DOPPLER) & slot_tracking & ~restart;

    always @(posedge tracker_clock) begin
        if (reset) begin
            sum_low   <= 18'd0;
            sum_carry <= 1'b0;
        end else if (sum_cycle) begin
            sum_low   <= low_add[18:1];
            sum_carry <= low_add[19];
        end
    end

    // Sign of the referred delay discriminator, kept for the slot update.
    // It is taken as a compare of E with the reference term, both from
    // registers, rather than from the sum.
    reg  move_later;
    reg  move_earlier;
    wire reference_sum = sum_cycle & (operation == OP_REFERENCE_HIGH);

    always @(posedge tracker_clock) begin
        if (reset) begin
            move_later   <= 1'b0;
            move_earlier <= 1'b0;
        end else if (state == STATE_END_SLOT) begin
            move_later   <= 1'b0;
            move_earlier <= 1'b0;
        end else if (reference_sum) begin
            move_later   <= ($signed(accumulate_base) > $signed(increment_wide));
            move_earlier <= ($signed(accumulate_base) < $signed(increment_wide));
        end
    end

    // Written gain
    wire [14:0] gain_step_i = {measured_i[13], measured_i} - {predicted_i[13], predicted_i};
    wire [14:0] gain_step_q = {measured_q[13], measured_q} - {predicted_q[13], predicted_q};
    wire [19:0] blended_i   = {{6{predicted_i[13]}}, predicted_i} + {{5{difference_i[14]}}, difference_i};
    wire [19:0] blended_q   = {{6{predicted_q[13]}}, predicted_q} + {{5{difference_q[14]}}, difference_q};

    reg blend;

    always @(posedge tracker_clock) begin
        if (reset) begin
            difference_i <= 15'd0;
            difference_q <= 15'd0;
            blend        <= 1'b0;
        end else if (state == STATE_DIFFERENCE) begin
            difference_i <= $signed(gain_step_i) >>> gain_shift;
            difference_q <= $signed(gain_step_q) >>> gain_shift;
            blend        <= slot_tracking & ~restart;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            written_i <= 14'd0;
            written_q <= 14'd0;
        end else if (state == STATE_GAIN) begin
            if (blend) begin
                written_i <= saturate14(blended_i);
                written_q <= saturate14(blended_q);
            end else begin
                written_i <= measured_i;
                written_q <= measured_q;
            end
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            window_i <= 14'd0;
            window_q <= 14'd0;
        end else if (state == STATE_LINK_READ) begin
            window_i <= correction_i;
            window_q <= correction_q;
        end
    end

    // ------------------------------------------------------------------
    // History memories
    // ------------------------------------------------------------------

    reg         history_enable_zero;
    reg         history_enable_one;
    reg         history_write;
    reg  [7:0]  history_address;
    reg  [63:0] history_data;
    reg         history_loaded_zero;
    reg         history_loaded_one;
    reg  [63:0] history_read_zero;
    reg  [63:0] history_read_one;
    wire [63:0] history_out_zero;
    wire [63:0] history_out_one;

    wire [3:0]  previous_row = history_row - 4'd1;

    // Lanes taken by the bank writes
    wire        lanes_full   = (lane_count == LANES);
    wire        lane_taken   = slot_tracking & ~lanes_full;
    wire        bank_read    = ((state == STATE_BANK_READ) & lane_taken) | (state == STATE_BANK_READ_TOP);

    wire [63:0] history_word = link_number[2] ? history_read_one : history_read_zero;
    wire [63:0] merged_word  = link_number[0] ? {8'd0, written_i, written_q, history_word[27:0]} :
                                                {8'd0, history_word[55:28], written_i, written_q};

    sram_256x64 history_zero (
        .clk          (tracker_clock),
        .scan_en      (scan_en),
        .chip_enable  (history_enable_zero),
        .write_enable (history_write),
        .address      (history_address),
        .write_data   (history_data),
        .read_data    (history_out_zero)
    );

    sram_256x64 history_one (
        .clk          (tracker_clock),
        .scan_en      (scan_en),
        .chip_enable  (history_enable_one),
        .write_enable (history_write),
        .address      (history_address),
        .write_data   (history_data),
        .read_data    (history_out_one)
    );

    always @(posedge tracker_clock) begin
        if (reset) begin
            history_enable_zero <= 1'b0;
            history_enable_one  <= 1'b0;
            history_write       <= 1'b0;
            history_address     <= 8'd0;
            history_data        <= 64'd0;
        end else if (state == STATE_CLEAR) begin
            history_enable_zero <= 1'b1;
            history_enable_one  <= 1'b1;
            history_write       <= 1'b1;
            history_address     <= {history_row, clear_count};
            history_data        <= 64'd0;
        end else if ((state == STATE_LINK_SLOT) & slot_active) begin
            history_enable_zero <= needs_previous & ~link_number[2];
            history_enable_one  <= needs_previous & link_number[2];
            history_write       <= 1'b0;
            history_address     <= {previous_row, slot, link_number[1]};
        end else if (state == STATE_LINK_READ) begin
            history_enable_zero <= ~link_number[2];
            history_enable_one  <= link_number[2];
            history_write       <= 1'b0;
            history_address     <= {history_row, slot, link_number[1]};
        end else if (state == STATE_LINK_WRITE) begin
            history_enable_zero <= ~link_number[2];
            history_enable_one  <= link_number[2];
            history_write       <= 1'b1;
            history_address     <= {history_row, slot, link_number[1]};
            history_data        <= merged_word;
        end else if (bank_read) begin
            history_enable_zero <= 1'b1;
            history_enable_one  <= 1'b1;
            history_write       <= 1'b0;
            history_address     <= {history_row, slot, (state == STATE_BANK_READ_TOP)};
        end else begin
            history_enable_zero <= 1'b0;
            history_enable_one  <= 1'b0;
            history_write       <= 1'b0;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            history_loaded_zero <= 1'b0;
            history_loaded_one  <= 1'b0;
        end else begin
            history_loaded_zero <= history_enable_zero & ~history_write;
            history_loaded_one  <= history_enable_one & ~history_write;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset | history_loaded_zero) begin
            history_read_zero <= reset ? 64'd0 : history_out_zero;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset | history_loaded_one) begin
            history_read_one <= reset ? 64'd0 : history_out_one;
        end
    end

    // A lane's gains go to the bank straight from the read registers, four
    // links a word pair: links 0, 1, 4 and 5 first, then 2, 3, 6 and 7.
    assign bank_gains = {history_read_one[55:0], history_read_zero[55:0]};

    // The previous row's word is in the read register for this one cycle
    // only, before the current row's word replaces it.
    always @(posedge tracker_clock) begin
        if (reset) begin
            previous_i <= 14'd0;
            previous_q <= 14'd0;
        end else if (operating & (operation == OP_GAIN_REAL) & (operation_phase == 5'd1)) begin
            previous_i <= link_number[0] ? history_word[55:42] : history_word[27:14];
            previous_q <= link_number[0] ? history_word[41:28] : history_word[13:0];
        end
    end

    // ------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------

    reg  [9:0] candidate;
    reg  [9:0] candidate_below;
    reg  [9:0] candidate_above;
    reg  [7:0] occupied_by;
    reg  [7:0] idle_slots;
    reg        idle_found;
    reg  [2:0] idle_slot;
    wire [9:0] listed_bin  = peak_bins[10*peak_index +: 10];
    wire       peaks_left  = ({1'b0, peak_index} + 4'd1) < peak_count;
    reg        admit_pending;
    reg  [2:0] admit_slot;
    wire       admit_write = (state == STATE_ADMIT_WRITE) & admit_pending;
    wire       merge_load  = (state == STATE_MERGE_LOAD);
    wire [9:0] centre_bin  = merge_load ? slot_bin_all[10*slot +: 10] : listed_bin;
    integer    search;

    always @(*) begin
        for (search = 0; search < 8; search = search + 1) begin
            idle_slots[search]  = (slot_state_all[2*search +: 2] == IDLE);
            occupied_by[search] = ~idle_slots[search] &
                                  ((slot_bin_all[10*search +: 10] == candidate) |
                                   (slot_bin_all[10*search +: 10] == candidate_below) |
                                   (slot_bin_all[10*search +: 10] == candidate_above));
        end
        idle_found = |idle_slots;
        idle_slot  = 3'd0;
        for (search = 7; search >= 0; search = search - 1) begin
            if (idle_slots[search]) begin
                idle_slot = search[2:0];
            end
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            admit_pending <= 1'b0;
            admit_slot    <= 3'd0;
        end else if (state == STATE_ADMIT_COMPARE) begin
            admit_pending <= ~(|occupied_by) & idle_found;
            admit_slot    <= idle_slot;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            candidate       <= 10'd0;
            candidate_below <= 10'd0;
            candidate_above <= 10'd0;
        end else if ((state == STATE_ADMIT_LOAD) | merge_load) begin
            candidate       <= centre_bin;
            candidate_below <= centre_bin - 10'd1;
            candidate_above <= centre_bin + 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Occasion end
    // ------------------------------------------------------------------

    // The end runs over the slots three times: drop and delay step, then
    // cluster choice and state steps once the merge is known, then the
    // bank writes in order of falling weight.
    reg        drop_flag;
    reg        slot_was_active;
    reg [31:0] end_level;
    reg [15:0] end_delay;
    reg [1:0]  next_mode;
    reg        next_group;
    reg [15:0] next_delay;

    wire       apply_write = (state == STATE_END_APPLY);
    wire       delay_write = apply_write & ~stepping;

    // The slot's level and delay are copied to registers first, so that the
    // threshold compare and the delay step do not follow the slot select.
    // The ranking holds the weight of its slot in the same register.
    always @(posedge tracker_clock) begin
        if (reset) begin
            end_level       <= 32'd0;
            end_delay       <= 16'd0;
            slot_was_active <= 1'b0;
        end else if (state == STATE_END_SLOT) begin
            end_level       <= slot_level;
            end_delay       <= slot_delay;
            slot_was_active <= slot_active;
        end else if (state == STATE_RANK_SLOT) begin
            end_level       <= {1'b0, slot_weight};
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            drop_flag <= 1'b0;
        end else if (state == STATE_END_DROP) begin
            drop_flag <= slot_was_active & (end_level < config_drop);
        end
    end

    // Ranking by weight, the lower slot first among equal weights. The
    // ranked slot waits in subject while slot runs over the others, and
    // takes the place in order given by the count of stronger slots. Each
    // compare is registered before it is counted, so the last one is added
    // to the count as the place is written.
    reg        stronger_seen;
    reg  [2:0] rank_count;
    reg  [2:0] order [0:7];
    wire       stronger   = (slot_weight > end_level[30:0]) | ((slot_weight == end_level[30:0]) & (slot < subject));
    wire [2:0] rank_place = rank_count + {2'd0, stronger_seen};
    integer    place;

    always @(posedge tracker_clock) begin
        if (reset) begin
            stronger_seen <= 1'b0;
        end else begin
            stronger_seen <= (state == STATE_RANK_COMPARE) & stronger;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset | (state == STATE_RANK_SLOT)) begin
            rank_count <= 3'd0;
        end else if (stronger_seen) begin
            rank_count <= rank_place;
        end
    end

    always @(posedge tracker_clock) begin
        for (place = 0; place < 8; place = place + 1) begin
            if (reset) begin
                order[place] <= 3'd0;
            end else if ((state == STATE_RANK_PLACE) & (rank_place == place[2:0])) begin
                order[place] <= subject;
            end
        end
    end

    // Merge: a slot taken in order that is still active marks every other
    // active slot within one bin of it. occupied_by holds the states left
    // by the drop, since no slot state changes until the marks are done.
    reg  [7:0] merged;
    reg        acting;
    wire       slot_merged = merged[slot];

    always @(posedge tracker_clock) begin
        if (reset) begin
            acting <= 1'b0;
        end else if (merge_load) begin
            acting <= slot_active & ~slot_merged;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset | (state == STATE_END_DOPPLER)) begin
            merged <= 8'd0;
        end else if ((state == STATE_MERGE_MARK) & acting) begin
            merged <= merged | (occupied_by & ~(8'd1 << slot));
        end
    end

    always @(*) begin
        next_mode  = slot_mode;
        next_group = slot_group;
        next_delay = end_delay;
        if (stepping) begin
            if (slot_merged) begin
                next_mode = IDLE;
            end else if (slot_acquiring & ~restart) begin
                next_mode  = TRACK;
                next_group = cluster_choice;
            end else if (slot_mode == NEW) begin
                next_mode = ACQUIRE;
            end
        end else if (drop_flag) begin
            next_mode = IDLE;
        end else if (slot_tracking) begin
            if (move_later) begin
                next_delay = end_delay + {8'd0, delay_step};
            end else if (move_earlier) begin
                next_delay = end_delay - {8'd0, delay_step};
            end
        end
    end

    // ------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : slots
            reg  [1:0]  mode;
            reg         group;
            reg  [15:0] delay;
            reg  [31:0] centre;
            reg  [31:0] early;
            reg  [31:0] late;
            reg  [31:0] level;
            reg  [30:0] weight;
            reg  [32:0] real_sum;
            reg  [31:0] imag_sum;

            wire        selected    = (slot == index);
            wire [9:0]  bin         = delay[15:6] + {9'd0, delay[5]};
            wire [9:0]  bin_below   = bin - 10'd1;
            wire [9:0]  bin_above   = bin + 10'd1;
            wire        centre_hit  = readout_accepted & (readout_word_held == bin[9:2]);
            wire        early_hit   = readout_accepted & (readout_word_held == bin_below[9:2]);
            wire        late_hit    = readout_accepted & (readout_word_held == bin_above[9:2]);

            always @(posedge tracker_clock) begin
                if (reset) begin
                    mode  <= IDLE;
                    group <= 1'b0;
                end else if (admit_write & (admit_slot == index)) begin
                    mode  <= NEW;
                    group <= 1'b0;
                end else if (apply_write & selected) begin
                    mode  <= next_mode;
                    group <= next_group;
                end
            end

            always @(posedge tracker_clock) begin
                if (reset) begin
                    delay <= 16'd0;
                end else if (admit_write & (admit_slot == index)) begin
                    delay <= {candidate, 6'd0};
                end else if (delay_write & selected) begin
                    delay <= next_delay;
                end
            end

            always @(posedge tracker_clock) begin
                if (reset | centre_hit) begin
                    centre <= reset ? 32'd0 : readout_data_held[32*bin[1:0] +: 32];
                end
            end

            always @(posedge tracker_clock) begin
                if (reset | early_hit) begin
                    early <= reset ? 32'd0 : readout_data_held[32*bin_below[1:0] +: 32];
                end
            end

            always @(posedge tracker_clock) begin
                if (reset | late_hit) begin
                    late <= reset ? 32'd0 : readout_data_held[32*bin_above[1:0] +: 32];
                end
            end

            always @(posedge tracker_clock) begin
                if (sum_clear | (level_write & selected)) begin
                    level <= sum_clear ? 32'd0 : accumulate_sum[31:0];
                end
            end

            // At most 2^30, so 31 bits hold the 32-bit sum
            always @(posedge tracker_clock) begin
                if (sum_clear | (weight_write & selected)) begin
                    weight <= sum_clear ? 31'd0 : accumulate_sum[30:0];
                end
            end

            always @(posedge tracker_clock) begin
                if (sum_clear | (real_write & selected)) begin
                    real_sum <= sum_clear ? 33'd0 : accumulate_sum[32:0];
                end
            end

            always @(posedge tracker_clock) begin
                if (sum_clear | (imag_write & selected)) begin
                    imag_sum <= sum_clear ? 32'd0 : accumulate_sum[31:0];
                end
            end

            assign slot_state_all[2*index +: 2]       = mode;
            assign slot_cluster_all[index]            = group;
            assign slot_delay_all[16*index +: 16]     = delay;
            assign slot_bin_all[10*index +: 10]       = bin;
            assign capture_centre_all[32*index +: 32] = centre;
            assign capture_early_all[32*index +: 32]  = early;
            assign capture_late_all[32*index +: 32]   = late;
            assign slot_level_all[32*index +: 32]     = level;
            assign slot_weight_all[31*index +: 31]    = weight;
            assign slot_real_all[33*index +: 33]      = real_sum;
            assign slot_imag_all[32*index +: 32]      = imag_sum;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Occasion bookkeeping
    // ------------------------------------------------------------------

    wire [7:0] next_gap    = pending_symbol - previous_symbol;
    wire       start_ready = start_pending & ~occasion_open & ~peaks_expected & ~start_event;
    wire       idle        = (state == STATE_IDLE);
    wire       admit_start = idle & ~clear_request & ~link_request & start_ready;

    // The loader keeps dmrs_ready low from the end of an occasion's links
    // while its start is on its way here or held (start_held), so a start
    // that arrives before the previous one was taken comes from a dmrs_first
    // that cut the previous occasion short. It replaces the start of that
    // abandoned occasion, and its abandon then refers to that held start.
    always @(posedge tracker_clock) begin
        if (reset) begin
            start_pending        <= 1'b0;
            pending_symbol       <= 8'd0;
            pending_links        <= 8'd0;
            pending_gain_shift   <= 3'd0;
            pending_delay_step   <= 8'd0;
            pending_doppler_step <= 8'd0;
            pending_gap_limit    <= 8'd0;
        end else if (start_event) begin
            start_pending        <= 1'b1;
            pending_symbol       <= occasion_symbol;
            pending_links        <= occasion_links;
            pending_gain_shift   <= config_gain_shift;
            pending_delay_step   <= config_delay_step;
            pending_doppler_step <= config_doppler_step;
            pending_gap_limit    <= config_gap_limit;
        end else if (admit_start) begin
            start_pending        <= 1'b0;
        end
    end

    assign start_held = start_event | start_pending;

    always @(posedge tracker_clock) begin
        if (reset) begin
            occasion_open <= 1'b0;
        end else if (abandon_event & ~start_pending) begin
            occasion_open <= 1'b0;
        end else if (admit_start) begin
            occasion_open <= |pending_links;
        end else if (state == STATE_END_DONE) begin
            occasion_open <= 1'b0;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            current_symbol <= 8'd0;
            current_links  <= 8'd0;
            gain_shift     <= 3'd0;
            delay_step     <= 8'd0;
            doppler_step   <= 8'd0;
            gap            <= 8'd0;
            restart        <= 1'b1;
        end else if (admit_start) begin
            current_symbol <= pending_symbol;
            current_links  <= pending_links;
            gain_shift     <= pending_gain_shift;
            delay_step     <= pending_delay_step;
            doppler_step   <= pending_doppler_step;
            gap            <= previous_valid ? next_gap : 8'd0;
            restart        <= ~previous_valid | (next_gap == 8'd0) | (next_gap > pending_gap_limit);
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            previous_symbol <= 8'd0;
            previous_valid  <= 1'b0;
            history_row     <= 4'd0;
        end else if (state == STATE_END_DONE) begin
            previous_symbol <= current_symbol;
            previous_valid  <= 1'b1;
            history_row     <= history_row + 4'd1;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            peaks_expected <= 1'b0;
        end else if (link_complete & readout_last_held) begin
            peaks_expected <= 1'b1;
        end else if (peak_event) begin
            peaks_expected <= 1'b0;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            peaks_available <= 1'b0;
        end else if (peak_event) begin
            peaks_available <= 1'b1;
        end else if (admit_start) begin
            peaks_available <= 1'b0;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            clear_request <= 1'b0;
        end else if (occasion_clear) begin
            clear_request <= 1'b1;
        end else if (idle) begin
            clear_request <= 1'b0;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            link_request <= 1'b0;
            link_number  <= 3'd0;
            link_final   <= 1'b0;
        end else if (link_complete) begin
            link_request <= 1'b1;
            link_number  <= readout_link_held;
            link_final   <= readout_last_held;
        end else if (idle & ~clear_request) begin
            link_request <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Cluster Dopplers
    // ------------------------------------------------------------------

    // A register load wins over the occasion end in the same cycle. The
    // end itself works on its own copy, so that a load during the end acts
    // as if it came after it, and the bank gets the stepped values.
    // The register bank holds a load for three cycles to open the gate, and
    // only the first cycle that the tracker sees loads, so that a load held
    // into the Doppler step does not undo it.
    reg  [1:0]  doppler_seen;
    wire [1:0]  doppler_load    = doppler_write & ~doppler_seen;
    wire        doppler_update  = (state == STATE_END_DOPPLER) & ~restart;
    wire        error_zero_up   = ~doppler_error_zero[34] & (|doppler_error_zero[33:0]);
    wire        error_one_up    = ~doppler_error_one[34] & (|doppler_error_one[33:0]);
    reg  [15:0] stepped_zero;
    reg  [15:0] stepped_one;

    always @(*) begin
        stepped_zero = doppler_zero;
        stepped_one  = doppler_one;
        if (doppler_update & error_zero_up) begin
            stepped_zero = doppler_zero + {8'd0, doppler_step};
        end else if (doppler_update & doppler_error_zero[34]) begin
            stepped_zero = doppler_zero - {8'd0, doppler_step};
        end
        if (doppler_update & error_one_up) begin
            stepped_one = doppler_one + {8'd0, doppler_step};
        end else if (doppler_update & doppler_error_one[34]) begin
            stepped_one = doppler_one - {8'd0, doppler_step};
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            doppler_seen <= 2'b00;
        end else begin
            doppler_seen <= doppler_write;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            doppler_zero <= 16'd0;
        end else if (doppler_load[0]) begin
            doppler_zero <= doppler_data;
        end else if (doppler_update) begin
            doppler_zero <= stepped_zero;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            doppler_one <= 16'd0;
        end else if (doppler_load[1]) begin
            doppler_one <= doppler_data;
        end else if (doppler_update) begin
            doppler_one <= stepped_one;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            end_doppler_zero <= 16'd0;
            end_doppler_one  <= 16'd0;
        end else if (admit_start | (state == STATE_END_DOPPLER)) begin
            end_doppler_zero <= stepped_zero;
            end_doppler_one  <= stepped_one;
        end
    end

    always @(posedge tracker_clock) begin
        if (sum_clear | (doppler_sum & ~slot_group)) begin
            doppler_error_zero <= sum_clear ? 35'd0 : accumulate_sum;
        end
    end

    always @(posedge tracker_clock) begin
        if (sum_clear | (doppler_sum & slot_group)) begin
            doppler_error_one <= sum_clear ? 35'd0 : accumulate_sum;
        end
    end

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------

    wire operation_done = rotation_cycle;
    wire sequence_done  = operation_done & ((operation == OP_PHASE1) | (operation == OP_STEP_IMAG) |
                                            (operation == OP_SCORE_HIGH1) | (operation == OP_REFERENCE_HIGH) |
                                            (operation == OP_WEIGHT));
    wire order_last     = (order_index == 3'd7);

    always @(posedge tracker_clock) begin
        if (reset) begin
            state           <= STATE_IDLE;
            slot            <= 3'd0;
            operation       <= OP_PHASE0;
            operation_phase <= 5'd0;
            finishing       <= 1'b0;
            stepping        <= 1'b0;
            peak_index      <= 3'd0;
            clear_count     <= 4'd0;
            subject         <= 3'd0;
            order_index     <= 3'd0;
            lane_count      <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    slot        <= 3'd0;
                    peak_index  <= 3'd0;
                    clear_count <= 4'd0;
                    if (clear_request) begin
                        state <= STATE_CLEAR;
                    end else if (link_request) begin
                        state <= STATE_LINK_SLOT;
                    end else if (admit_start) begin
                        finishing <= 1'b0;
                        if (peaks_available & (peak_count != 4'd0)) begin
                            state <= STATE_ADMIT_LOAD;
                        end else begin
                            operation <= OP_PHASE0;
                            state     <= STATE_OPERATE;
                        end
                    end
                end

                STATE_ADMIT_LOAD: begin
                    state <= STATE_ADMIT_COMPARE;
                end

                STATE_ADMIT_COMPARE: begin
                    state <= STATE_ADMIT_WRITE;
                end

                STATE_ADMIT_WRITE: begin
                    peak_index <= peak_index + 3'd1;
                    if (peaks_left & (peak_index != 3'd7)) begin
                        state <= STATE_ADMIT_LOAD;
                    end else begin
                        operation <= OP_PHASE0;
                        state     <= STATE_OPERATE;
                    end
                end

                STATE_CLEAR: begin
                    clear_count <= clear_count + 4'd1;
                    if (clear_count == 4'd15) begin
                        state <= STATE_IDLE;
                    end
                end

                // Per-link update
                STATE_LINK_SLOT: begin
                    if (slot_active) begin
                        state <= STATE_LINK_READ;
                    end else if (slot_last) begin
                        finishing <= link_final;
                        state     <= link_final ? STATE_END_DOPPLER : STATE_IDLE;
                    end else begin
                        slot <= slot + 3'd1;
                    end
                end

                STATE_LINK_READ: begin
                    operation <= OP_GAIN_REAL;
                    state     <= STATE_OPERATE;
                end

                STATE_OPERATE: begin
                    operation_phase <= operation_done ? 5'd0 : operation_phase + 5'd1;
                    if (sequence_done) begin
                        if (operation == OP_STEP_IMAG) begin
                            state <= STATE_DIFFERENCE;
                        end else if (operation == OP_WEIGHT) begin
                            state <= STATE_LINK_WRITE;
                        end else if ((operation == OP_SCORE_HIGH1) | (operation == OP_REFERENCE_HIGH)) begin
                            state <= STATE_END_APPLY;
                        end else if (finishing) begin
                            state <= STATE_END_SLOT;
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end else if (operation_done) begin
                        operation <= operation + 5'd1;
                    end
                end

                STATE_DIFFERENCE: begin
                    state <= STATE_GAIN;
                end

                STATE_GAIN: begin
                    operation <= OP_WEIGHT;
                    state     <= STATE_OPERATE;
                end

                STATE_LINK_WRITE: begin
                    if (slot_last) begin
                        finishing <= link_final;
                        state     <= link_final ? STATE_END_DOPPLER : STATE_IDLE;
                    end else begin
                        slot  <= slot + 3'd1;
                        state <= STATE_LINK_SLOT;
                    end
                end

                // Doppler step, then drop and delay step slot by slot
                STATE_END_DOPPLER: begin
                    slot      <= 3'd0;
                    stepping  <= 1'b0;
                    operation <= OP_PHASE0;
                    state     <= STATE_OPERATE;
                end

                STATE_END_SLOT: begin
                    state <= STATE_END_DROP;
                end

                STATE_END_DROP: begin
                    state <= STATE_END_CHOOSE;
                end

                STATE_END_CHOOSE: begin
                    if (~stepping & slot_tracking & ~drop_flag) begin
                        operation <= OP_REFERENCE_LOW;
                        state     <= STATE_OPERATE;
                    end else if (stepping & slot_acquiring & ~restart & ~slot_merged) begin
                        operation <= OP_SCORE_LOW0;
                        state     <= STATE_OPERATE;
                    end else begin
                        state <= STATE_END_APPLY;
                    end
                end

                STATE_END_APPLY: begin
                    if (slot_last) begin
                        slot  <= 3'd0;
                        state <= stepping ? STATE_BANK_CLAIM : STATE_RANK_SLOT;
                    end else begin
                        slot  <= slot + 3'd1;
                        state <= stepping ? STATE_END_CHOOSE : STATE_END_SLOT;
                    end
                end

                // Ranking by weight
                STATE_RANK_SLOT: begin
                    subject <= slot;
                    slot    <= 3'd0;
                    state   <= STATE_RANK_COMPARE;
                end

                STATE_RANK_COMPARE: begin
                    if (slot_last) begin
                        state <= STATE_RANK_PLACE;
                    end else begin
                        slot <= slot + 3'd1;
                    end
                end

                STATE_RANK_PLACE: begin
                    order_index <= 3'd0;
                    if (subject == 3'd7) begin
                        state <= STATE_MERGE_PICK;
                    end else begin
                        slot  <= subject + 3'd1;
                        state <= STATE_RANK_SLOT;
                    end
                end

                // Merge in order, then cluster choice and state steps
                STATE_MERGE_PICK: begin
                    slot  <= order[order_index];
                    state <= STATE_MERGE_LOAD;
                end

                STATE_MERGE_LOAD: begin
                    state <= STATE_MERGE_MARK;
                end

                STATE_MERGE_MARK: begin
                    order_index <= order_index + 3'd1;
                    if (order_last) begin
                        slot     <= 3'd0;
                        stepping <= 1'b1;
                        state    <= STATE_END_CHOOSE;
                    end else begin
                        state <= STATE_MERGE_PICK;
                    end
                end

                // Bank writes in order
                STATE_BANK_CLAIM: begin
                    order_index <= 3'd0;
                    lane_count  <= 4'd0;
                    state       <= STATE_BANK_PICK;
                end

                STATE_BANK_PICK: begin
                    slot  <= order[order_index];
                    state <= STATE_BANK_READ;
                end

                STATE_BANK_READ: begin
                    if (lane_taken) begin
                        state <= STATE_BANK_READ_TOP;
                    end else if (order_last) begin
                        state <= STATE_BANK_FILL;
                    end else begin
                        order_index <= order_index + 3'd1;
                        state       <= STATE_BANK_PICK;
                    end
                end

                STATE_BANK_READ_TOP: begin
                    state <= STATE_BANK_LOW;
                end

                STATE_BANK_LOW: begin
                    state <= STATE_BANK_HIGH;
                end

                STATE_BANK_HIGH: begin
                    lane_count  <= lane_count + 4'd1;
                    order_index <= order_index + 3'd1;
                    state       <= order_last ? STATE_BANK_FILL : STATE_BANK_PICK;
                end

                STATE_BANK_FILL: begin
                    if (lanes_full) begin
                        state <= STATE_END_DONE;
                    end else begin
                        lane_count <= lane_count + 4'd1;
                    end
                end

                default: begin
                    finishing <= 1'b0;
                    state     <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Tap state writes
    // ------------------------------------------------------------------

    // The claim comes at least a cycle ahead of the first write, so a swap
    // taken at the same time has settled before any write lands. A lane's
    // two writes come in the cycles in which the read registers hold its
    // history words, three cycles after each read.
    always @(posedge tracker_clock) begin
        if (reset) begin
            bank_claim    <= 1'b0;
            bank_complete <= 1'b0;
            bank_write    <= 1'b0;
        end else begin
            bank_claim    <= (state == STATE_BANK_CLAIM);
            bank_complete <= (state == STATE_END_DONE);
            bank_write    <= (state == STATE_BANK_LOW) | (state == STATE_BANK_HIGH) |
                             ((state == STATE_BANK_FILL) & ~lanes_full);
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            bank_links <= 8'd0;
        end else if (state == STATE_BANK_LOW) begin
            bank_links <= 8'h33;
        end else if (state == STATE_BANK_HIGH) begin
            bank_links <= 8'hCC;
        end else if (state == STATE_BANK_FILL) begin
            bank_links <= 8'hFF;
        end
    end

    always @(posedge tracker_clock) begin
        if (reset) begin
            bank_lane      <= 3'd0;
            bank_valid     <= 1'b0;
            bank_slot      <= 3'd0;
            bank_cluster   <= 1'b0;
            bank_delay     <= 16'd0;
            bank_doppler   <= 16'd0;
            bank_reference <= 8'd0;
        end else if ((state == STATE_BANK_READ) & lane_taken) begin
            bank_lane      <= lane_count[2:0];
            bank_valid     <= 1'b1;
            bank_slot      <= slot;
            bank_cluster   <= slot_group;
            bank_delay     <= slot_delay;
            bank_doppler   <= cluster_doppler;
            bank_reference <= current_symbol;
        end else if (state == STATE_BANK_FILL) begin
            bank_lane      <= lane_count[2:0];
            bank_valid     <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Clock gate hold
    // ------------------------------------------------------------------

    assign busy = ~idle | clear_request | link_request | start_ready |
                  bank_claim | bank_complete | bank_write |
                  history_enable_zero | history_enable_one | history_loaded_zero | history_loaded_one;

    // ------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------

    always @(*) begin
        tracker_readback = 32'd0;
        if (readback_address == 8'h07) begin
            tracker_readback = {16'd0, doppler_zero};
        end else if (readback_address == 8'h08) begin
            tracker_readback = {16'd0, doppler_one};
        end else if (readback_address == 8'h0A) begin
            tracker_readback = {8'd0, slot_cluster_all, slot_state_all};
        end else if (readback_address[7:3] == 5'b00010) begin
            tracker_readback = {16'd0, slot_delay_all[16*readback_address[2:0] +: 16]};
        end
    end

endmodule
