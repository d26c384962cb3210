unbrx_slice: a 24th scan port for a nineteenth clk_core chain

Reason: the repairs of eco/0007 to eco/0012 bring the always-on logic to
about 14,500 clk_core flops, so its 18 chains would each hold 803 to 833
flops, over the limit of 800 in the specification (section 9), and make
check-placed fails with "chain 0 has 803 flops, over 800". scan_in and
scan_out gain bit 23. Chains 0 to 18 now shift on clk_core, the partition's
19 to 22 keep their ports, and chain 23 shifts on clk_host. Like the other
always-on chains, scan_out[23] is held low until the flow stitches it.

--- a/rtl/unbrx_slice.sv
+++ b/rtl/unbrx_slice.sv
@@ -26,8 +26,8 @@
 
   input  logic        test_mode,
   input  logic        scan_en,
-  input  logic [22:0] scan_in,
-  output logic [22:0] scan_out,
+  input  logic [23:0] scan_in,
+  output logic [23:0] scan_out,
   input  logic        mbist_run,
   output logic        mbist_done,
   output logic [14:0] mbist_fail
@@ -754,5 +754,6 @@
   // The always-on chains are stitched after placement; until then their outputs are held low.
   assign scan_out[18:0]  = '0;
   assign scan_out[22:19] = cx_scan_out;
+  assign scan_out[23]    = 1'b0;
 
 endmodule
