// ----------------------------------------------------------------------
// mutant_100.sv    DMRS loader against mutant 100
// ----------------------------------------------------------------------

module mutant_100 (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         dmrs_valid,
    input  wire         dmrs_first,
    input  wire [7:0]   dmrs_symbol,
    input  wire [15:0]  dmrs_i,
    input  wire [15:0]  dmrs_q,
    input  wire [7:0]   config_links_transform,
    input  wire         start_held,
    input  wire         load_grant,
    input  wire [127:0] load_read_data
);

    // ------------------------------------------------------------------
    // Loaders
    // ------------------------------------------------------------------

    wire         original_ready,      mutant_ready;
    wire         original_start,      mutant_start;
    wire [7:0]   original_symbol,     mutant_symbol;
    wire [7:0]   original_links,      mutant_links;
    wire         original_abandon,    mutant_abandon;
    wire         original_busy,       mutant_busy;
    wire         original_request,    mutant_request;
    wire [2:0]   original_link,       mutant_link;
    wire         original_first_link, mutant_first_link;
    wire         original_last_link,  mutant_last_link;
    wire         original_access,     mutant_access;
    wire         original_write,      mutant_write;
    wire [7:0]   original_address,    mutant_address;
    wire [127:0] original_data,       mutant_data;

    dmrs_loader original (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .dmrs_valid             (dmrs_valid),
        .dmrs_ready             (original_ready),
        .dmrs_first             (dmrs_first),
        .dmrs_symbol            (dmrs_symbol),
        .dmrs_i                 (dmrs_i),
        .dmrs_q                 (dmrs_q),
        .config_links_transform (config_links_transform),
        .start_held             (start_held),
        .occasion_start         (original_start),
        .occasion_symbol        (original_symbol),
        .occasion_links         (original_links),
        .occasion_abandon       (original_abandon),
        .load_busy              (original_busy),
        .load_request           (original_request),
        .load_link              (original_link),
        .load_first_link        (original_first_link),
        .load_last_link         (original_last_link),
        .load_access            (original_access),
        .load_write             (original_write),
        .load_address           (original_address),
        .load_data              (original_data),
        .load_grant             (load_grant),
        .load_read_data         (load_read_data)
    );

    dmrs_loader_mutant mutant (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .dmrs_valid             (dmrs_valid),
        .dmrs_ready             (mutant_ready),
        .dmrs_first             (dmrs_first),
        .dmrs_symbol            (dmrs_symbol),
        .dmrs_i                 (dmrs_i),
        .dmrs_q                 (dmrs_q),
        .config_links_transform (config_links_transform),
        .start_held             (start_held),
        .occasion_start         (mutant_start),
        .occasion_symbol        (mutant_symbol),
        .occasion_links         (mutant_links),
        .occasion_abandon       (mutant_abandon),
        .load_busy              (mutant_busy),
        .load_request           (mutant_request),
        .load_link              (mutant_link),
        .load_first_link        (mutant_first_link),
        .load_last_link         (mutant_last_link),
        .load_access            (mutant_access),
        .load_write             (mutant_write),
        .load_address           (mutant_address),
        .load_data              (mutant_data),
        .load_grant             (load_grant),
        .load_read_data         (load_read_data)
    );

    // ------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------

    // A reset in the first cycle, and the rule of the interface document,
    // section 1.1: the transform mask is not zero at the transfer that
    // carries dmrs_first. Nothing else is assumed of the inputs.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (reset);
        end
        if (dmrs_valid & original_ready & dmrs_first) begin
            assume (config_links_transform != 8'd0);
        end
    end

    // ------------------------------------------------------------------
    // Equivalence
    // ------------------------------------------------------------------

    always @(*) begin
        assert (original_ready == mutant_ready);
        assert (original_start == mutant_start);
        assert (original_symbol == mutant_symbol);
        assert (original_links == mutant_links);
        assert (original_abandon == mutant_abandon);
        assert (original_busy == mutant_busy);
        assert (original_request == mutant_request);
        assert (original_link == mutant_link);
        assert (original_first_link == mutant_first_link);
        assert (original_last_link == mutant_last_link);
        assert (original_access == mutant_access);
        assert (original_write == mutant_write);
        assert (original_address == mutant_address);
        assert (original_data == mutant_data);
    end

    `include "state.svh"

endmodule
