--- a/rtl/fft_control.v
+++ b/rtl/fft_control.v
@@ -28,6 +28,7 @@
     output reg          readout_first_link,
     output reg          readout_last_link,
     output wire         readout_active,
+    output wire         transform_busy,
     output reg          saturation_event
 );
 
@@ -141,6 +142,7 @@
     end
 
     assign readout_active = reading_out;
+    assign transform_busy = (state != IDLE);
 
     // ------------------------------------------------------------------
     // Schedule positions
--- a/rtl/muscovite.v
+++ b/rtl/muscovite.v
@@ -62,6 +62,7 @@
     wire                  load_grant;
     wire [127:0]          load_read_data;
     wire                  readout_active;
+    wire                  transform_busy;
     wire                  readout_valid;
     wire [7:0]            readout_word;
     wire [127:0]          readout_data;
@@ -217,6 +218,7 @@
         .readout_first_link (readout_first_link),
         .readout_last_link  (readout_last_link),
         .readout_active     (readout_active),
+        .transform_busy     (transform_busy),
         .saturation_event   (saturation_event)
     );
 
@@ -260,6 +262,7 @@
         .readout_link        (readout_link),
         .readout_first_link  (readout_first_link),
         .readout_last_link   (readout_last_link),
+        .transform_busy      (transform_busy),
         .peak_done           (peak_done),
         .peak_count          (peak_count),
         .peak_bins           (peak_bins),
--- a/rtl/tap_tracker.v
+++ b/rtl/tap_tracker.v
@@ -19,6 +19,7 @@
     input  wire [2:0]   readout_link,
     input  wire         readout_first_link,
     input  wire         readout_last_link,
+    input  wire         transform_busy,
 
     input  wire         peak_done,
     input  wire [3:0]   peak_count,
@@ -269,11 +270,29 @@
     // Readout capture
     // ------------------------------------------------------------------
 
-    wire readout_accepted = readout_event & occasion_open & current_links[readout_link_held];
+    // An abandoned occasion's link that is still in the transform is
+    // accepted whatever the next occasion's mask, since its per-link writes
+    // must clear the bank's ready state (Muscovite-CE block specification,
+    // section 6.5.2). The flag is set only with a link in the transform and
+    // ends with that link's readout.
+    reg  abandoned_readout;
+
+    wire readout_end      = readout_event & (readout_word_held == 8'd255);
+    wire readout_accepted = readout_event & ((occasion_open & current_links[readout_link_held]) | abandoned_readout);
     wire occasion_clear   = readout_accepted & readout_first_held & (readout_word_held == 8'd0);
     wire link_complete    = readout_accepted & (readout_word_held == 8'd255);
     wire sum_clear        = reset | occasion_clear;
 
+    always @(posedge tracker_clock) begin
+        if (reset) begin
+            abandoned_readout <= 1'b0;
+        end else if (readout_end) begin
+            abandoned_readout <= 1'b0;
+        end else if (abandon_event) begin
+            abandoned_readout <= transform_busy;
+        end
+    end
+
     // ------------------------------------------------------------------
     // Arithmetic
     // ------------------------------------------------------------------
