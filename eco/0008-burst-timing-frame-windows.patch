burst_engine: decode-pass symbol timing with both frame edges summed alike

Reason: the job descriptor's first sample s is one sample early for most
bursts. The decode pass sums window magnitudes from its start, a column
before the track, so the three windows that end inside the reference symbol
are summed, while the pass stops at the CRC and the three windows that start
inside the last symbol are not. The interpolation then leans early and
rounds to one sample early. The bench run +test=start shows it on a 48-bit
burst from sample 85 of column 3: "cancel job from column 3 sample 84, but
its burst (expected frame 0) starts at column 3 sample 85", and its
rewritten column 27 has 32 bins outside the residual bounds. Over
start samples 0 to 127 of a lone 48-bit burst (two seeds, noise of sigma 3)
215 of 256 descriptors were one sample early. With this change a pass whose
grid starts before the reference symbol reads on past the last symbol and
sums the three windows that start inside it before the timing is solved,
while a pass that starts on the reference symbol sums neither. All 256
descriptors then start at the burst's first sample. Bursts that start at
the same sample a few bins apart leak into each other's windows, and some
of them still start one sample off. Acquisition only places
the decode grid, which the decode pass measures again, and the fit reads
whole symbols from s, so neither is changed. The runs of design.json,
+test=start, make check-late and make check-hidden pass with the change,
and no frame of the cases is lost or gained.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -175,8 +175,14 @@
   logic [15:0] fit_delta;
   logic [8:0]  refined;
 
-  // The decode pass measures the timing again over the whole frame, relative
-  // to its own grid, and a position past 64 is read as a negative shift.
+  logic        timing_valid;
+  logic        trail_wanted;
+  logic [1:0]  trail_count;
+  logic        trailing;
+
+  // The decode pass measures the timing again over the whole frame and its
+  // edge windows, relative to its own grid, and a position past 64 is read
+  // as a negative shift.
   assign refined     = {2'b00, start_sample} + {{2{timing_sample[6]}}, timing_sample};
 
   assign fit_delta   = cordic_angle - fit_angle;
@@ -387,7 +393,7 @@
     endcase
   end
 
-  assign reader_abort = state == DEC_RUN && framer_good;
+  assign reader_abort = (state == DEC_RUN && framer_good && !trail_wanted) || (state == DEC_DRAIN && !trailing);
 
   // ------------------------------------------------------------------ ring reader
   logic              sample_valid;
@@ -508,11 +514,33 @@
   );
 
   // ------------------------------------------------------------------ symbol timing
+  // A decode pass that starts before the reference symbol has summed the
+  // three windows that end inside it. It then reads on past the last symbol
+  // for the three windows that start inside that one, so that both edges of
+  // the frame weigh alike. A pass that starts on the reference symbol sums
+  // neither.
+  assign trailing     = state == DEC_DRAIN && trail_wanted && trail_count != 2'd3;
+  assign timing_valid = cordic_done && (state == ACQ_RUN || state == DEC_RUN || trailing) && window_full;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trail_wanted <= 1'b0;
+      trail_count  <= '0;
+    end else if (state == DEC_START) begin
+      trail_wanted <= 1'b0;
+      trail_count  <= '0;
+    end else if (state == DEC_RUN && framer_found) begin
+      trail_wanted <= demod_symbol != 8'd16;
+    end else if (trailing && timing_valid) begin
+      trail_count <= trail_count + 2'd1;
+    end
+  end
+
   burst_timing u_timing (
     .clk            (clk),
     .rst_n          (rst_n),
     .clear          (state == ACQ_START || state == DEC_START),
-    .meas_valid     (cordic_done && (state == ACQ_RUN || state == DEC_RUN) && window_full),
+    .meas_valid     (timing_valid),
     .meas_phase     (meas_block[1:0] + 2'd1),
     .meas_magnitude (cordic_magnitude[22:8]),
     .estimate       ((state == ACQ_RUN || state == DEC_DRAIN) && drained),
