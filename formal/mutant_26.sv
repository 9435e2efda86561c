// ----------------------------------------------------------------------
// mutant_26.sv    Tracker against mutant 26
// ----------------------------------------------------------------------

module mutant_26 (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         occasion_start,
    input  wire [7:0]   occasion_symbol,
    input  wire [7:0]   occasion_links,
    input  wire         occasion_abandon,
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
    input  wire [7:0]   readback_address
);

    // ------------------------------------------------------------------
    // Trackers
    // ------------------------------------------------------------------

    wire [31:0]  original_readback, mutant_readback;
    wire         original_clock,    mutant_clock;
    wire         original_claim,    mutant_claim;
    wire         original_complete, mutant_complete;
    wire         original_write,    mutant_write;
    wire [2:0]   original_lane,     mutant_lane;
    wire [7:0]   original_links,    mutant_links;
    wire [111:0] original_gains,    mutant_gains;
    wire         original_valid,    mutant_valid;
    wire [2:0]   original_slot,     mutant_slot;
    wire         original_cluster,  mutant_cluster;
    wire [15:0]  original_delay,    mutant_delay;
    wire [15:0]  original_doppler,  mutant_doppler;
    wire [7:0]   original_reference, mutant_reference;

    tap_tracker original (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .occasion_start      (occasion_start),
        .occasion_symbol     (occasion_symbol),
        .occasion_links      (occasion_links),
        .occasion_abandon    (occasion_abandon),
        .readout_valid       (readout_valid),
        .readout_word        (readout_word),
        .readout_data        (readout_data),
        .readout_link        (readout_link),
        .readout_first_link  (readout_first_link),
        .readout_last_link   (readout_last_link),
        .peak_done           (peak_done),
        .peak_count          (peak_count),
        .peak_bins           (peak_bins),
        .config_gain_shift   (config_gain_shift),
        .config_delay_step   (config_delay_step),
        .config_doppler_step (config_doppler_step),
        .config_drop         (config_drop),
        .config_gap_limit    (config_gap_limit),
        .doppler_write       (doppler_write),
        .doppler_data        (doppler_data),
        .readback_address    (readback_address),
        .tracker_readback    (original_readback),
        .tracker_clock       (original_clock),
        .bank_claim          (original_claim),
        .bank_complete       (original_complete),
        .bank_write          (original_write),
        .bank_lane           (original_lane),
        .bank_links          (original_links),
        .bank_gains          (original_gains),
        .bank_valid          (original_valid),
        .bank_slot           (original_slot),
        .bank_cluster        (original_cluster),
        .bank_delay          (original_delay),
        .bank_doppler        (original_doppler),
        .bank_reference      (original_reference)
    );

    tap_tracker_mutant mutant (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .occasion_start      (occasion_start),
        .occasion_symbol     (occasion_symbol),
        .occasion_links      (occasion_links),
        .occasion_abandon    (occasion_abandon),
        .readout_valid       (readout_valid),
        .readout_word        (readout_word),
        .readout_data        (readout_data),
        .readout_link        (readout_link),
        .readout_first_link  (readout_first_link),
        .readout_last_link   (readout_last_link),
        .peak_done           (peak_done),
        .peak_count          (peak_count),
        .peak_bins           (peak_bins),
        .config_gain_shift   (config_gain_shift),
        .config_delay_step   (config_delay_step),
        .config_doppler_step (config_doppler_step),
        .config_drop         (config_drop),
        .config_gap_limit    (config_gap_limit),
        .doppler_write       (doppler_write),
        .doppler_data        (doppler_data),
        .readback_address    (readback_address),
        .tracker_readback    (mutant_readback),
        .tracker_clock       (mutant_clock),
        .bank_claim          (mutant_claim),
        .bank_complete       (mutant_complete),
        .bank_write          (mutant_write),
        .bank_lane           (mutant_lane),
        .bank_links          (mutant_links),
        .bank_gains          (mutant_gains),
        .bank_valid          (mutant_valid),
        .bank_slot           (mutant_slot),
        .bank_cluster        (mutant_cluster),
        .bank_delay          (mutant_delay),
        .bank_doppler        (mutant_doppler),
        .bank_reference      (mutant_reference)
    );

    // ------------------------------------------------------------------
    // Measured gain since the last reset
    // ------------------------------------------------------------------

    // Operation codes and controller states of tap_tracker
    localparam [4:0] OP_GAIN_REAL     = 5'd2;
    localparam [4:0] OP_STEP_IMAG     = 5'd11;
    localparam [4:0] STATE_OPERATE    = 5'd7;
    localparam [4:0] STATE_DIFFERENCE = 5'd8;
    localparam [4:0] STATE_GAIN       = 5'd9;

    wire [4:0] state     = original.state;
    wire [4:0] operation = original.operation;
    wire [4:0] phase     = original.operation_phase;
    wire       measured  = original.result_cycle & (operation == OP_GAIN_REAL);

    // A reset sets the two copies of measured_i apart until its next load
    reg started = 1'b0;
    reg matched = 1'b1;

    always @(posedge clk) begin
        started <= 1'b1;
        matched <= ~reset & (matched | measured);
    end

    // ------------------------------------------------------------------
    // Equivalence
    // ------------------------------------------------------------------

    always @(*) begin
        if (!started) begin
            assume (original.measured_i == mutant.measured_i);
        end
        assert (original_readback == mutant_readback);
        assert (original_clock == mutant_clock);
        assert (original_claim == mutant_claim);
        assert (original_complete == mutant_complete);
        assert (original_write == mutant_write);
        assert (original_lane == mutant_lane);
        assert (original_links == mutant_links);
        assert (original_gains == mutant_gains);
        assert (original_valid == mutant_valid);
        assert (original_slot == mutant_slot);
        assert (original_cluster == mutant_cluster);
        assert (original_delay == mutant_delay);
        assert (original_doppler == mutant_doppler);
        assert (original_reference == mutant_reference);
        assert (!matched | (original.measured_i == mutant.measured_i));
    end

    // Reached only through a reset, so each holds while the copies differ.
    // The gain is loaded at the result of OP_GAIN_REAL and read by the
    // operations from OP_DOPPLER to OP_STEP_IMAG and the two states after.
    always @(*) begin
        assert (matched | (operation < OP_GAIN_REAL + 5'd1) | (operation > OP_STEP_IMAG));
        assert (matched | (state != STATE_OPERATE) | (operation != OP_GAIN_REAL) | (phase <= 5'd20));
        assert (matched | (state == STATE_OPERATE) | (phase == 5'd0));
        assert (matched | ((state != STATE_DIFFERENCE) & (state != STATE_GAIN)) | (operation == OP_STEP_IMAG));
    end

    `include "state.svh"

endmodule
