--- a/tb/abandon_check.sv
+++ b/tb/abandon_check.sv
@@ -0,0 +1,43 @@
+// ----------------------------------------------------------------------
+// abandon_check.sv    Bench checks on abandoned occasions
+// ----------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+// Bound into the top level. The tracker accepts an abandoned occasion's
+// link by one flag, which holds only if that occasion has at most one
+// link beyond the loader, and only while the transform holds it.
+module abandon_check (
+    input wire clk,
+    input wire reset,
+    input wire abandon,
+    input wire load_request,
+    input wire transform_busy,
+    input wire abandoned_readout
+);
+
+    task automatic fail(input string reason);
+        $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
+        $finish;
+    endtask
+
+    // Abandon with a complete link still in the loader
+    always @(posedge clk)
+        if (!reset && abandon && load_request)
+            fail("abandon with a complete link waiting in the loader");
+
+    // Flag without a link in the transform
+    always @(posedge clk)
+        if (!reset && abandoned_readout && !transform_busy)
+            fail("abandoned-link flag set with no link in the transform");
+
+endmodule
+
+bind muscovite abandon_check abandon_check (
+    .clk               (clk_core),
+    .reset             (reset),
+    .abandon           (dmrs_loader.input_abandon),
+    .load_request      (load_request),
+    .transform_busy    (fft_control.state != 2'd0),
+    .abandoned_readout (tap_tracker.abandoned_readout)
+);
