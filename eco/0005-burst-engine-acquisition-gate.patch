burst_engine: acquisition gate that follows the track's peak in full

Reason: over seeds 1100 to 1279 of the late case generator the bench run
+test=single +case=NAME decodes 529 of 720 frames. Of the tracks that open
one bin beside their burst on the far side of it, so that the carrier loop
starts 1.15 to 1.3 bins off, none with a peak of 192 or 193 was acquired
(0 of 31), against 83 of 93 with lower peaks. The loop gate is
2^(peak[7:4] + 6), so it doubles between peaks 191 and 192, and no window
of such a track passed it: acquisition made no update, the retry on the
last columns made none either, and the decode found no sync word (seed
1111, frame 1 in bin 53: "frame 1 (column 2, bin 53, length 1, CRC d581)
not decoded"). A stronger burst should never be harder to acquire. With
this change acquisition gates at (16 + peak[3:0]) << (peak[7:4] + 1), which
is the old gate at the top of each step and keeps it near 0.4 of the mean
window magnitude at every peak. Tracking keeps the old gate, so that the
job descriptors of the bench's cases do not change. All 31 such tracks are
then acquired, and 568 of the 720 frames are decoded, against 567 for the
reference model. No frame that decoded before is lost. The 12 runs of
design.json pass with the change.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -121,6 +121,7 @@
   logic [6:0]  track_bin;
   logic [1:0]  track_pass;
   logic [4:0]  gate_shift;
+  logic [3:0]  gate_fraction;
   logic [6:0]  start_sample;
   logic [15:0] ref_seq;
   logic [15:0] sync_inc;
@@ -206,6 +207,7 @@
       track_bin     <= '0;
       track_pass    <= '0;
       gate_shift    <= '0;
+      gate_fraction <= '0;
       start_sample  <= '0;
       ref_seq       <= '0;
       sync_inc      <= '0;
@@ -228,7 +230,9 @@
           end
         end
         // The loop gate is 2^(peak/16 + 6), about half the window magnitude
-        // that the track's peak log power predicts.
+        // that the track's peak log power predicts. Acquisition uses
+        // (16 + peak[3:0]) << (peak[7:4] + 1) instead, which keeps the lower
+        // end of that range at every peak (burst_pll).
         LOAD : begin
           track_first   <= fifo_first[0];
           acq_first     <= fifo_first[0];
@@ -236,7 +240,8 @@
           track_columns <= 8'(fifo_last[0] - fifo_first[0] + 16'd1);
           track_bin     <= fifo_bin[0];
           track_pass    <= fifo_pass[0];
-          gate_shift    <= 5'(fifo_peak[0][7:4]) + 5'd6;
+          gate_shift    <= 5'(fifo_peak[0][7:4]) + 5'd1;
+          gate_fraction <= fifo_peak[0][3:0];
           state         <= ACQ_START;
         end
 
@@ -493,6 +498,7 @@
     .enable         (loop_enable),
     .acquire        (state == ACQ_RUN),
     .gate_shift     (gate_shift),
+    .gate_fraction  (gate_fraction),
     .meas_valid     (cordic_done),
     .meas_angle     (cordic_angle[14:0]),
     .meas_magnitude (cordic_magnitude),
--- a/rtl/burst_pll.sv
+++ b/rtl/burst_pll.sv
@@ -14,6 +14,7 @@
   input  logic        enable,
   input  logic        acquire,
   input  logic [4:0]  gate_shift,
+  input  logic [3:0]  gate_fraction,
   input  logic        meas_valid,
   input  logic [14:0] meas_angle,
   input  logic [25:0] meas_magnitude,
@@ -29,7 +30,10 @@
   logic        full_window;
   logic [25:0] level;
 
-  assign gated       = (meas_magnitude >> gate_shift) != 26'd0;
+  // In acquisition the gate follows the four low bits of the track's peak as
+  // well. The coarse gate doubles at every 16th peak level (192, for example),
+  // and a track opened a bin beside its burst then passes no window at all.
+  assign gated       = (meas_magnitude >> gate_shift) >= (acquire ? 26'({1'b1, gate_fraction}) : 26'd32);
   assign full_window = gated && meas_magnitude >= level;
 
   always_ff @(posedge clk or negedge rst_n) begin
