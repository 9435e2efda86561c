// ----------------------------------------------------------------------
// muscovite.v    Channel re-synthesis engine, top level
// ----------------------------------------------------------------------

module muscovite #(
    parameter LANES = 4
) (
    input  wire        dmrs_valid,
    output wire        dmrs_ready,
    input  wire        dmrs_first,
    input  wire [7:0]  dmrs_symbol,
    input  wire [15:0] dmrs_i,
    input  wire [15:0] dmrs_q,

    input  wire        coef_start,
    input  wire [7:0]  coef_symbol,
    output wire        coef_valid,
    input  wire        coef_ready,
    output wire        coef_first,
    output wire        coef_last,
    output wire [15:0] coef_i,
    output wire [15:0] coef_q,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk_core,
    input  wire        clk_reg,
    input  wire        rst_core_n,
    input  wire        rst_reg_n,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0] scan_out
);

    // ------------------------------------------------------------------
    // Unit connections
    // ------------------------------------------------------------------

    wire                  reset;
    wire                  register_reset;

    wire                  occasion_start;
    wire [7:0]            occasion_symbol;
    wire [7:0]            occasion_links;
    wire                  occasion_abandon;
    wire                  start_held;
    wire                  load_busy;
    wire                  load_request;
    wire [2:0]            load_link;
    wire                  load_first_link;
    wire                  load_last_link;
    wire                  load_access;
    wire                  load_write;
    wire [7:0]            load_address;
    wire [127:0]          load_data;
    wire                  load_grant;
    wire [127:0]          load_read_data;
    wire                  readout_active;
    wire                  readout_valid;
    wire [7:0]            readout_word;
    wire [127:0]          readout_data;
    wire [2:0]            readout_link;
    wire                  readout_first_link;
    wire                  readout_last_link;
    wire                  saturation_event;

    wire                  peak_done;
    wire [3:0]            peak_count;
    wire [79:0]           peak_bins;

    wire                  tracker_clock;
    wire                  bank_claim;
    wire                  bank_complete;
    wire                  bank_write;
    wire [2:0]            bank_lane;
    wire [7:0]            bank_links;
    wire [111:0]          bank_gains;
    wire                  bank_valid;
    wire [2:0]            bank_slot;
    wire                  bank_cluster;
    wire [15:0]           bank_delay;
    wire [15:0]           bank_doppler;
    wire [7:0]            bank_reference;
    wire                  bank_ready;
    wire                  bank_swap;
    wire [LANES-1:0]      lane_valid;
    // The lanes use the cluster's Doppler, so the cluster itself has no load here
    // verilator lint_off UNUSEDSIGNAL
    wire [LANES-1:0]      lane_cluster;
    // verilator lint_on UNUSEDSIGNAL
    wire [16*LANES-1:0]   lane_delay;
    wire [16*LANES-1:0]   lane_doppler;
    wire [8*LANES-1:0]    lane_reference;
    wire [224*LANES-1:0]  lane_gains;

    wire                  symbol_take;
    wire [7:0]            symbol_number;
    wire [LANES-1:0]      symbol_lanes;
    wire                  symbol_busy;
    wire                  issue_valid;
    wire [2:0]            issue_link;
    wire                  issue_next_subcarrier;
    wire                  issue_first;
    wire                  issue_last;
    wire                  fifo_pop;

    wire [7:0]            config_links_transform;
    wire [7:0]            config_links_coef;
    wire [7:0]            config_lanes;
    wire [2:0]            config_gain_shift;
    wire [7:0]            config_delay_step;
    wire [7:0]            config_doppler_step;
    wire [31:0]           config_detect;
    wire [31:0]           config_drop;
    wire [7:0]            config_gap_limit;
    wire [1:0]            doppler_write;
    wire [15:0]           doppler_data;
    wire                  start_dropped_event;
    wire [7:0]            readback_address;
    wire [31:0]           tracker_readback;
    wire [31:0]           state_readback;

    wire [29*LANES-1:0]   lane_product_i;
    wire [29*LANES-1:0]   lane_product_q;
    wire                  sum_valid;
    wire                  sum_first;
    wire                  sum_last;
    wire [15:0]           sum_i;
    wire [15:0]           sum_q;

    wire                  register_request;
    wire                  register_request_write;
    wire [7:0]            register_request_address;
    wire [31:0]           register_request_data;
    wire                  register_acknowledge;
    wire [31:0]           register_acknowledge_data;

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    reset_sync #(
        .STRETCH (4)
    ) core_reset_sync (
        .clk         (clk_core),
        .reset_pin_n (rst_core_n),
        .reset       (reset)
    );

    // Each unit takes its own registered copy of the core reset, placed
    // with the unit, so that no path from the synchronizer crosses the die
    // in one cycle. Keep stops synthesis from merging the equal registers.
    reg               reset_loader;
    reg               reset_transform;
    reg               reset_profile;
    reg               reset_tracker;
    reg               reset_tap_state;
    reg               reset_sequencer;
    reg               reset_sum;
    reg               reset_output;
    reg               reset_bank;
    reg [LANES-1:0]   reset_lane;

    (* keep *) always @(posedge clk_core) reset_loader    <= reset;
    (* keep *) always @(posedge clk_core) reset_transform <= reset;
    (* keep *) always @(posedge clk_core) reset_profile   <= reset;
    (* keep *) always @(posedge clk_core) reset_tracker   <= reset;
    (* keep *) always @(posedge clk_core) reset_tap_state <= reset;
    (* keep *) always @(posedge clk_core) reset_sequencer <= reset;
    (* keep *) always @(posedge clk_core) reset_sum       <= reset;
    (* keep *) always @(posedge clk_core) reset_output    <= reset;
    (* keep *) always @(posedge clk_core) reset_bank      <= reset;

    reset_sync #(
        .STRETCH (0)
    ) register_reset_sync (
        .clk         (clk_reg),
        .reset_pin_n (rst_reg_n),
        .reset       (register_reset)
    );

    // ------------------------------------------------------------------
    // Transform
    // ------------------------------------------------------------------

    dmrs_loader dmrs_loader (
        .clk                    (clk_core),
        .reset                  (reset_loader),
        .scan_en                (scan_en),
        .dmrs_valid             (dmrs_valid),
        .dmrs_ready             (dmrs_ready),
        .dmrs_first             (dmrs_first),
        .dmrs_symbol            (dmrs_symbol),
        .dmrs_i                 (dmrs_i),
        .dmrs_q                 (dmrs_q),
        .config_links_transform (config_links_transform),
        .start_held             (start_held),
        .occasion_start         (occasion_start),
        .occasion_symbol        (occasion_symbol),
        .occasion_links         (occasion_links),
        .occasion_abandon       (occasion_abandon),
        .load_busy              (load_busy),
        .load_request           (load_request),
        .load_link              (load_link),
        .load_first_link        (load_first_link),
        .load_last_link         (load_last_link),
        .load_access            (load_access),
        .load_write             (load_write),
        .load_address           (load_address),
        .load_data              (load_data),
        .load_grant             (load_grant),
        .load_read_data         (load_read_data)
    );

    fft_control fft_control (
        .clk                (clk_core),
        .reset              (reset_transform),
        .scan_en            (scan_en),
        .load_busy          (load_busy),
        .load_request       (load_request),
        .load_link          (load_link),
        .load_first_link    (load_first_link),
        .load_last_link     (load_last_link),
        .load_access        (load_access),
        .load_write         (load_write),
        .load_address       (load_address),
        .load_data          (load_data),
        .load_grant         (load_grant),
        .load_read_data     (load_read_data),
        .readout_valid      (readout_valid),
        .readout_word       (readout_word),
        .readout_data       (readout_data),
        .readout_link       (readout_link),
        .readout_first_link (readout_first_link),
        .readout_last_link  (readout_last_link),
        .readout_active     (readout_active),
        .saturation_event   (saturation_event)
    );

    // ------------------------------------------------------------------
    // Power profile and detector
    // ------------------------------------------------------------------

    power_profile power_profile (
        .clk                (clk_core),
        .reset              (reset_profile),
        .scan_en            (scan_en),
        .readout_valid      (readout_valid),
        .readout_word       (readout_word),
        .readout_data       (readout_data),
        .readout_first_link (readout_first_link),
        .readout_last_link  (readout_last_link),
        .readout_active     (readout_active),
        .config_detect      (config_detect),
        .peak_done          (peak_done),
        .peak_count         (peak_count),
        .peak_bins          (peak_bins)
    );

    // ------------------------------------------------------------------
    // Tracker and tap state
    // ------------------------------------------------------------------

    tap_tracker #(
        .LANES (LANES)
    ) tap_tracker (
        .clk                 (clk_core),
        .reset               (reset_tracker),
        .scan_en             (scan_en),
        .occasion_start      (occasion_start),
        .occasion_symbol     (occasion_symbol),
        .occasion_links      (occasion_links),
        .occasion_abandon    (occasion_abandon),
        .start_held          (start_held),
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
        .tracker_readback    (tracker_readback),
        .tracker_clock       (tracker_clock),
        .bank_claim          (bank_claim),
        .bank_complete       (bank_complete),
        .bank_write          (bank_write),
        .bank_lane           (bank_lane),
        .bank_links          (bank_links),
        .bank_gains          (bank_gains),
        .bank_valid          (bank_valid),
        .bank_slot           (bank_slot),
        .bank_cluster        (bank_cluster),
        .bank_delay          (bank_delay),
        .bank_doppler        (bank_doppler),
        .bank_reference      (bank_reference)
    );

    tap_state #(
        .LANES (LANES)
    ) tap_state (
        .clk              (clk_core),
        .reset            (reset_tap_state),
        .tracker_clock    (tracker_clock),
        .bank_claim       (bank_claim),
        .bank_complete    (bank_complete),
        .bank_write       (bank_write),
        .bank_lane        (bank_lane),
        .bank_links       (bank_links),
        .bank_gains       (bank_gains),
        .bank_valid       (bank_valid),
        .bank_slot        (bank_slot),
        .bank_cluster     (bank_cluster),
        .bank_delay       (bank_delay),
        .bank_doppler     (bank_doppler),
        .bank_reference   (bank_reference),
        .bank_swap        (bank_swap),
        .bank_ready       (bank_ready),
        .lane_valid       (lane_valid),
        .lane_cluster     (lane_cluster),
        .lane_delay       (lane_delay),
        .lane_doppler     (lane_doppler),
        .lane_reference   (lane_reference),
        .lane_gains       (lane_gains),
        .readback_address (readback_address),
        .state_readback   (state_readback)
    );

    // ------------------------------------------------------------------
    // Symbol issue, lanes and output
    // ------------------------------------------------------------------

    symbol_sequencer #(
        .LANES (LANES)
    ) symbol_sequencer (
        .clk                   (clk_core),
        .reset                 (reset_sequencer),
        .coef_start            (coef_start),
        .coef_symbol           (coef_symbol),
        .config_lanes          (config_lanes),
        .config_links_coef     (config_links_coef),
        .bank_ready            (bank_ready),
        .bank_swap             (bank_swap),
        .symbol_take           (symbol_take),
        .symbol_number         (symbol_number),
        .symbol_lanes          (symbol_lanes),
        .symbol_busy           (symbol_busy),
        .issue_valid           (issue_valid),
        .issue_link            (issue_link),
        .issue_next_subcarrier (issue_next_subcarrier),
        .issue_first           (issue_first),
        .issue_last            (issue_last),
        .fifo_pop              (fifo_pop),
        .start_dropped_event   (start_dropped_event)
    );

    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : lane
            (* keep *) always @(posedge clk_core) reset_lane[index] <= reset;

            tap_lane #(
                .LANES (LANES),
                .INDEX (index)
            ) tap_lane (
                .clk                   (clk_core),
                .reset                 (reset_lane[index]),
                .scan_en               (scan_en),
                .symbol_take           (symbol_take),
                .symbol_number         (symbol_number),
                .symbol_lanes          (symbol_lanes),
                .symbol_busy           (symbol_busy),
                .issue_valid           (issue_valid),
                .issue_link            (issue_link),
                .issue_next_subcarrier (issue_next_subcarrier),
                .lane_valid            (lane_valid),
                .lane_delay            (lane_delay),
                .lane_doppler          (lane_doppler),
                .lane_reference        (lane_reference),
                .lane_gains            (lane_gains),
                .product_i             (lane_product_i[29*index +: 29]),
                .product_q             (lane_product_q[29*index +: 29])
            );
        end
    endgenerate

    lane_sum #(
        .LANES (LANES)
    ) lane_sum (
        .clk            (clk_core),
        .reset          (reset_sum),
        .scan_en        (scan_en),
        .symbol_busy    (symbol_busy),
        .issue_valid    (issue_valid),
        .issue_first    (issue_first),
        .issue_last     (issue_last),
        .lane_product_i (lane_product_i),
        .lane_product_q (lane_product_q),
        .sum_valid      (sum_valid),
        .sum_first      (sum_first),
        .sum_last       (sum_last),
        .sum_i          (sum_i),
        .sum_q          (sum_q)
    );

    coef_output coef_output (
        .clk         (clk_core),
        .reset       (reset_output),
        .scan_en     (scan_en),
        .symbol_busy (symbol_busy),
        .sum_valid   (sum_valid),
        .sum_first   (sum_first),
        .sum_last    (sum_last),
        .sum_i       (sum_i),
        .sum_q       (sum_q),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_first  (coef_first),
        .coef_last   (coef_last),
        .coef_i      (coef_i),
        .coef_q      (coef_q),
        .fifo_pop    (fifo_pop)
    );

    // ------------------------------------------------------------------
    // Register port and register bank
    // ------------------------------------------------------------------

    reg_port reg_port (
        .clk              (clk_reg),
        .reset            (register_reset),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .request          (register_request),
        .request_write    (register_request_write),
        .request_address  (register_request_address),
        .request_data     (register_request_data),
        .acknowledge      (register_acknowledge),
        .acknowledge_data (register_acknowledge_data)
    );

    reg_bank #(
        .LANES (LANES)
    ) reg_bank (
        .clk                    (clk_core),
        .reset                  (reset_bank),
        .request                (register_request),
        .request_write          (register_request_write),
        .request_address        (register_request_address),
        .request_data           (register_request_data),
        .acknowledge            (register_acknowledge),
        .acknowledge_data       (register_acknowledge_data),
        .config_links_transform (config_links_transform),
        .config_links_coef      (config_links_coef),
        .config_lanes           (config_lanes),
        .config_gain_shift      (config_gain_shift),
        .config_delay_step      (config_delay_step),
        .config_doppler_step    (config_doppler_step),
        .config_detect          (config_detect),
        .config_drop            (config_drop),
        .config_gap_limit       (config_gap_limit),
        .doppler_write          (doppler_write),
        .doppler_data           (doppler_data),
        .saturation_event       (saturation_event),
        .start_dropped_event    (start_dropped_event),
        .occasion_abandon       (occasion_abandon),
        .readback_address       (readback_address),
        .tracker_readback       (tracker_readback),
        .state_readback         (state_readback)
    );

endmodule
