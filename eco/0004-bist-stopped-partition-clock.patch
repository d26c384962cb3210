mbist: report the cancel buffers as failed after a stopped partition clock

Reason: the bench pass +test=mbist +seed=1 with +gate_whole fails with
"memory BIST, expecting 6000, partition clock gated from cycle 12:
mbist_fail 0000, expected 6000". With pwr_req raised 12 cycles into a run
and held past its end, pwr_ack rises, the partition clock stops and the
comparators of both cancel buffers stay clear, so the run reports macros 13
and 14 as passed although they were never tested. The interface datasheet
(section 10) requires that a macro that a run did not test is reported as
failed. The change extends the rule of the domain reset to the partition
clock: the always-on BIST controller also sets bits 13 and 14 when pwr_ack,
which stops that clock, was high at the start of the run or at any time
during it.

--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        mbist_run,
   input  logic        cx_rst_n,
+  input  logic        cx_clock_stopped,
   output logic        mbist_done,
   output logic [14:0] mbist_fail,
 
@@ -119,14 +120,15 @@
   end
 
   // ------------------------------------------------------------------ fail flags
-  // The domain reset holds the cancel buffers' comparators clear, so a run
-  // during which it was asserted reports both buffers as failed.
+  // The domain reset holds the cancel buffers' comparators clear, and a
+  // stopped partition clock leaves them idle, so a run during which either
+  // held reports both buffers as failed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       cx_untested <= 1'b0;
     else if (start)
-      cx_untested <= !cx_rst_n;
-    else if (running && !cx_rst_n)
+      cx_untested <= !cx_rst_n || cx_clock_stopped;
+    else if (running && (!cx_rst_n || cx_clock_stopped))
       cx_untested <= 1'b1;
   end
 
--- a/rtl/unbrx_slice.sv
+++ b/rtl/unbrx_slice.sv
@@ -714,6 +714,7 @@
     .rst_n         (core_rst_n),
     .mbist_run     (mbist_run),
     .cx_rst_n      (cx_rst_n),
+    .cx_clock_stopped (pwr_ack),
     .mbist_done    (mbist_done),
     .mbist_fail    (mbist_fail),
     .bist_clear    (bist_clear),
