unbrx_slice: 26 scan ports, 21 always-on clk_core chains

Reason: the repairs of eco/0015 to eco/0018 bring the always-on logic to
about 15,880 clk_core flops after synthesis, so 19 chains would hold
about 836 flops each, over the limit of 800 in the specification (section
9). scan_in and scan_out widen to 26 bits, and the chains are numbered by
domain: 0 to 20 always-on on clk_core, 21 to 24 the partition's, and 25
always-on on clk_host. Like the other always-on chains, scan_out[20:0]
and scan_out[25] are held low until the flow stitches them.

--- a/rtl/unbrx_slice.sv
+++ b/rtl/unbrx_slice.sv
@@ -26,8 +26,8 @@
 
   input  logic        test_mode,
   input  logic        scan_en,
-  input  logic [23:0] scan_in,
-  output logic [23:0] scan_out,
+  input  logic [25:0] scan_in,
+  output logic [25:0] scan_out,
   input  logic        mbist_run,
   output logic        mbist_done,
   output logic [14:0] mbist_fail
@@ -599,7 +599,7 @@
     .rst_n          (cx_rst_n),
     .test_mode      (test_mode),
     .scan_en        (scan_en),
-    .scan_in        (scan_in[22:19]),
+    .scan_in        (scan_in[24:21]),
     .scan_out       (raw_scan_out),
     .job_start      (job_start),
     .job_col        (job_col),
@@ -752,8 +752,8 @@
 
   // ------------------------------------------------------------------ scan outputs
   // The always-on chains are stitched after placement; until then their outputs are held low.
-  assign scan_out[18:0]  = '0;
-  assign scan_out[22:19] = cx_scan_out;
-  assign scan_out[23]    = 1'b0;
+  assign scan_out[20:0]  = '0;
+  assign scan_out[24:21] = cx_scan_out;
+  assign scan_out[25]    = 1'b0;
 
 endmodule
