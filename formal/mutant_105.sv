// ----------------------------------------------------------------------
// mutant_105.sv    Detector against mutant 105 on one profile
// ----------------------------------------------------------------------

module mutant_105 (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_start,
    input  wire [31:0]  config_detect,

    // Readout side of the profile port
    input  wire         readout_read,
    input  wire         readout_write,
    input  wire [7:0]   readout_address,
    input  wire [127:0] readout_data
);

    // ------------------------------------------------------------------
    // Detectors
    // ------------------------------------------------------------------

    wire         original_read,  mutant_read;
    wire [7:0]   original_address, mutant_address;
    wire         original_busy,  mutant_busy;
    wire         original_done,  mutant_done;
    wire [3:0]   original_count, mutant_count;
    wire [79:0]  original_bins,  mutant_bins;
    reg  [127:0] original_held,  mutant_held;

    tap_detector original (
        .clk           (clk),
        .reset         (reset),
        .scan_start    (scan_start),
        .config_detect (config_detect),
        .read_request  (original_read),
        .read_address  (original_address),
        .read_data     (original_held),
        .busy          (original_busy),
        .peak_done     (original_done),
        .peak_count    (original_count),
        .peak_bins     (original_bins)
    );

    tap_detector_mutant mutant (
        .clk           (clk),
        .reset         (reset),
        .scan_start    (scan_start),
        .config_detect (config_detect),
        .read_request  (mutant_read),
        .read_address  (mutant_address),
        .read_data     (mutant_held),
        .busy          (mutant_busy),
        .peak_done     (mutant_done),
        .peak_count    (mutant_count),
        .peak_bins     (mutant_bins)
    );

    // ------------------------------------------------------------------
    // Profile port
    // ------------------------------------------------------------------

    // The registers of power_profile around its SRAM, with one chip enable,
    // read data and held word for each detector. Both read one array, and
    // the readout side's address takes the port as in the RTL.
    reg  [127:0] profile [0:255];
    reg          original_enable,   mutant_enable;
    reg          original_returned, mutant_returned;
    reg  [127:0] original_out,      mutant_out;
    reg          profile_write;
    reg  [7:0]   profile_address;
    reg  [127:0] profile_data;

    wire readout_access = readout_read | readout_write;

    always @(posedge clk) begin
        if (reset) begin
            original_enable   <= 1'b0;
            mutant_enable     <= 1'b0;
            profile_write     <= 1'b0;
            profile_address   <= 8'd0;
            profile_data      <= 128'd0;
            original_returned <= 1'b0;
            mutant_returned   <= 1'b0;
            original_held     <= 128'd0;
            mutant_held       <= 128'd0;
        end else begin
            original_enable   <= readout_access | original_read;
            mutant_enable     <= readout_access | mutant_read;
            profile_write     <= readout_write;
            profile_address   <= readout_access ? readout_address : original_address;
            profile_data      <= readout_data;
            original_returned <= original_enable & ~profile_write;
            mutant_returned   <= mutant_enable & ~profile_write;
            if (original_returned) original_held <= original_out;
            if (mutant_returned)   mutant_held   <= mutant_out;
        end
    end

    // Read data is the word before the write, as in the SRAM model
    always @(posedge clk) begin
        if ((original_enable | mutant_enable) & profile_write) profile[profile_address] <= profile_data;
        if (original_enable) original_out <= profile[profile_address];
        if (mutant_enable)   mutant_out   <= profile[profile_address];
    end

    // ------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------

    // The search ends before the next occasion's first readout (the
    // specification, section 5.2), so the readout side leaves the port
    // alone and no scan starts while the detector searches.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (reset);
        end
        if (original.searching) begin
            assume (!scan_start);
            assume (!readout_access);
        end
    end

    // ------------------------------------------------------------------
    // Equivalence
    // ------------------------------------------------------------------

    // The read paths start alike, as the RTL has only one
    wire paths_alike = (original_enable == mutant_enable) & (original_returned == mutant_returned) &
                       (original_out == mutant_out) & (original_held == mutant_held);

    always @(*) begin
        if (!started) begin
            assume (paths_alike);
        end
        assert (original_busy == mutant_busy);
        assert (original_done == mutant_done);
        assert (original_count == mutant_count);
        assert (original_bins == mutant_bins);
        assert (original_address == mutant_address);
        assert (original_held == mutant_held);
        assert (original_out == mutant_out);
        assert (!original_enable | mutant_enable);
        assert (!original_returned | mutant_returned);
    end

    `include "state.svh"

endmodule
