burst_engine: reference symbol start from a whole-symbol reference, read again at the profile's ends

Reason: the symbol-edge refinement of 0015 projected the samples around
each flip onto a reference summed over 32 samples. A signal three bins
beside the burst turns three whole cycles in a symbol, so those 32
samples hold about 0.3 of its amplitude at the same phase at every flip,
and its own term, the product of that part of the reference with its
samples around the boundary, adds up over the flips like the burst's
edge. Twice the burst's amplitude or more moved the peak by several
samples. The reference is now summed over 128 samples, a whole symbol,
ending EDGE_SIDE + 2 samples before the nominal boundary: a signal a
whole number of bins away that keeps its sign over it leaves nothing in
it, and any signal two or more bins away at most about 0.13 of its
amplitude, so what remains of it in the profile takes the signs of its
own symbols and cancels over the flips. The window is 146 samples and
starts up to two columns before the boundary's. The coarse start that
the refinement starts from (DEC_SOLVE) can be more than EDGE_SIDE off
beside such a signal, so a peak at either end of the profile
(edge_shift = +-EDGE_SIDE) reads the flips again around the new start,
at most twice, which reaches 24 samples.
A 48-bit burst of amplitude 20 to 30 from sample 0 to 2 of column 6,
noise of sigma 2, and random DBPSK symbols three bins beside it at 2.5
times its amplitude, from one to three columns after it to past its end:
the slice gave the burst's first sample in 2 of 16 noise draws before
(start column 5 in 10), 15 of 16 now (one sample early in the other).
With the symbols from one to three columns before the burst and the
burst 20 to 100 samples into its column: 3 of 16 before, 15 of 16 now
(the 16th is not decoded, before or now). Six bursts in bins 5 to 105
from sample 0 of column 3, amplitude 14, noise of sigma 1, one sample a
cycle, over 40 noise draws: 237 of 240 jobs exact before, 239 of 240 now.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -54,7 +54,7 @@
   localparam int FIT_SAMPLES    = 1024;
   localparam int EDGE_SIDE      = 8;
   localparam int EDGE_SPAN      = 48;
-  localparam int EDGE_REFERENCE = 32;
+  localparam int EDGE_REFERENCE = 128;
   localparam int EDGE_LEAD      = EDGE_REFERENCE + 2 + EDGE_SIDE;
   localparam int EDGE_WINDOW    = EDGE_LEAD + EDGE_SIDE;
 
@@ -189,6 +189,8 @@
   logic        edge_done;
   logic [4:0]  edge_shift;
   logic [8:0]  edged;
+  logic [1:0]  edge_again;
+  logic        edge_limit;
 
   logic        timing_valid;
   logic        trail_wanted;
@@ -202,6 +204,10 @@
 
   assign edged       = {2'b00, start_sample} + {{4{edge_shift[4]}}, edge_shift};
 
+  // A peak at either end of the profile may lie further out, so the edges
+  // are read again around it, at most twice.
+  assign edge_limit  = edge_shift == 5'(EDGE_SIDE) || edge_shift == 5'(-EDGE_SIDE);
+
   assign fit_delta   = cordic_angle - fit_angle;
   assign busy        = state != IDLE;
   assign fifo_take   = state == LOAD;
@@ -233,6 +239,7 @@
       gate_fraction <= '0;
       start_sample  <= '0;
       ref_seq       <= '0;
+      edge_again    <= '0;
       sync_inc      <= '0;
       fit_second    <= 1'b0;
       fit_angle     <= '0;
@@ -314,6 +321,7 @@
           if (timing_done) begin
             start_sample <= refined[6:0];
             ref_seq      <= ref_seq + {{14{refined[8]}}, refined[8:7]};
+            edge_again   <= '0;
             state        <= EDGE_START;
           end
         end
@@ -328,7 +336,12 @@
           if (edge_done) begin
             start_sample <= edged[6:0];
             ref_seq      <= ref_seq + {{14{edged[8]}}, edged[8:7]};
-            state        <= FIT_START;
+            if (edge_limit && edge_again != 2'd2) begin
+              edge_again <= edge_again + 2'd1;
+              state      <= EDGE_START;
+            end else begin
+              state      <= FIT_START;
+            end
           end
         end
 
@@ -687,9 +700,14 @@
 
   // ------------------------------------------------------------------ symbol edges
   // Each flip among the first EDGE_SPAN symbol boundaries is read again in
-  // a window that holds 32 reference samples of the symbol before it, two
-  // idle samples while the reference is cut to four bits, then EDGE_SIDE
-  // samples each side of the nominal boundary. The projections onto the
+  // a window that holds 128 reference samples ending EDGE_SIDE + 2 before
+  // the nominal boundary, two idle samples while the reference is cut to
+  // four bits, then EDGE_SIDE samples each side of the boundary. A
+  // reference over a whole symbol holds nothing of a signal a whole number
+  // of bins away that keeps its sign over it, and little of any signal two
+  // or more bins away, so such a signal adds no term of its own that every
+  // flip repeats; its terms with the burst's reference take the signs of
+  // its own symbols and cancel over the flips. The projections onto the
   // reference are summed over the flips, and the edge lies where their
   // running sum peaks. The shortest frame has exactly EDGE_SPAN boundaries.
   // The flip vector has an entry for every value of the boundary count, so
@@ -711,9 +729,9 @@
   assign edge_start  = state == EDGE_START && framer_ready;
   assign flip_at     = 64'(bits[EDGE_SPAN-1:0]);
   assign scan_end    = boundary == 6'(EDGE_SPAN + 1);
-  assign window_seq  = ref_seq - {15'd0, start_sample < 7'(EDGE_LEAD)};
+  assign window_seq  = ref_seq - 16'(EDGE_LEAD / 128) - {15'd0, start_sample < 7'(EDGE_LEAD % 128)};
   assign edge_seq    = window_seq + {10'd0, boundary};
-  assign edge_sample = start_sample - 7'(EDGE_LEAD);
+  assign edge_sample = start_sample - 7'(EDGE_LEAD % 128);
   assign edge_read   = edge_state == EDGE_SCAN && !scan_end && flip && !settle && !reader_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -745,12 +763,12 @@
   end
 
   // reference over the symbol before the boundary
-  logic [5:0]         window_sample;
+  logic [7:0]         window_sample;
   logic signed [8:0]  z_re;
   logic signed [8:0]  z_im;
-  logic signed [13:0] ref_re;
-  logic signed [13:0] ref_im;
-  logic [13:0]        ref_size;
+  logic signed [15:0] ref_re;
+  logic signed [15:0] ref_im;
+  logic [15:0]        ref_size;
   logic [3:0]         size_shift;
   logic [3:0]         ref_shift;
   logic signed [3:0]  unit_re;
@@ -758,11 +776,11 @@
 
   assign z_re     = 9'(y_re >>> 6);
   assign z_im     = 9'(y_im >>> 6);
-  assign ref_size = (ref_re ^ {14{ref_re[13]}}) | (ref_im ^ {14{ref_im[13]}});
+  assign ref_size = (ref_re ^ {16{ref_re[15]}}) | (ref_im ^ {16{ref_im[15]}});
 
   always_comb begin
     size_shift = '0;
-    for (int b = 3; b < 14; b++) begin
+    for (int b = 3; b < 16; b++) begin
       if (ref_size[b]) begin
         size_shift = 4'(b - 2);
       end
@@ -780,25 +798,25 @@
     end else if (edge_start) begin
       window_sample <= '0;
     end else if (y_valid && edge_state != EDGE_IDLE) begin
-      window_sample <= window_sample == 6'(EDGE_WINDOW - 1) ? 6'd0 : window_sample + 6'd1;
-      if (window_sample == 6'd0) begin
-        ref_re <= 14'(z_re);
-        ref_im <= 14'(z_im);
-      end else if (window_sample < 6'(EDGE_REFERENCE)) begin
-        ref_re <= ref_re + 14'(z_re);
-        ref_im <= ref_im + 14'(z_im);
+      window_sample <= window_sample == 8'(EDGE_WINDOW - 1) ? 8'd0 : window_sample + 8'd1;
+      if (window_sample == 8'd0) begin
+        ref_re <= 16'(z_re);
+        ref_im <= 16'(z_im);
+      end else if (window_sample < 8'(EDGE_REFERENCE)) begin
+        ref_re <= ref_re + 16'(z_re);
+        ref_im <= ref_im + 16'(z_im);
       end
-      if (window_sample == 6'(EDGE_REFERENCE)) begin
+      if (window_sample == 8'(EDGE_REFERENCE)) begin
         ref_shift <= size_shift;
       end
-      if (window_sample == 6'(EDGE_REFERENCE + 1)) begin
+      if (window_sample == 8'(EDGE_REFERENCE + 1)) begin
         unit_re <= 4'(ref_re >>> ref_shift);
         unit_im <= 4'(ref_im >>> ref_shift);
       end
     end
   end
 
-  assign window_end = y_valid && edge_state != EDGE_IDLE && window_sample == 6'(EDGE_WINDOW - 1);
+  assign window_end = y_valid && edge_state != EDGE_IDLE && window_sample == 8'(EDGE_WINDOW - 1);
 
   // projections onto the reference
   logic               proj_valid;
@@ -814,7 +832,7 @@
       proj_valid <= 1'b0;
       proj       <= '0;
     end else begin
-      proj_valid <= y_valid && edge_state != EDGE_IDLE && window_sample >= 6'(EDGE_LEAD - EDGE_SIDE) && !edge_start;
+      proj_valid <= y_valid && edge_state != EDGE_IDLE && window_sample >= 8'(EDGE_LEAD - EDGE_SIDE) && !edge_start;
       proj       <= 11'((proj_re + proj_im) >>> 2);
     end
   end
