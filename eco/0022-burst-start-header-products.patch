burst_engine: reference symbol start over the sync word from products with the symbol before

Reason: the refinement of 0020 projected the samples around each flip
onto a reference of the burst's own symbol. Every frame opens with the
sync word 0x1ACF, so bursts that start together flip together over it,
and a burst a whole number of bins away adds the same term at each of
those flips. Filtering the samples to the burst's band does not help: in
the band, a flip of another burst at the same instant looks like an
impulse at the edge, which is what a shifted edge looks like as well.
The sync word's boundaries are now read first, at each boundary whose
flip differs from the one before (boundaries 4, 6, 7, 8, 9, 11 and 13),
and each sample around the boundary is multiplied by the sample one
symbol earlier, which the same window holds from its third sample, cut to
four bits in place of the reference. For all bursts that share the flips
the product is the sum's real and imaginary parts, each times its own
sign-keeping cut, so it takes one sign before the edge and the other
after it, whatever their phases. These products are kept where the four outer samples at
each end carry the expected sign for at least 7/8 of their sum. Otherwise
the profile is cleared and the flips are projected as before, which a
signal with symbols of its own (start_strong) and a weak burst need,
because there the products follow the other signal's edges or the noise.
The header pass reads 7 windows of 146 samples in place of about 22, so a
decode that keeps it is about 2,400 cycles shorter, and one that falls
back reads the 7 windows more.
Six 48-bit bursts on the centres of bins 5 to 105 from sample 0 of column
3, amplitude 14, noise of sigma 1, one sample a cycle, threshold 24:
at the phases of start_header, 10 of 12 noise draws failed before (17
jobs off their first sample or dropped) and none now; at random phases
(start_header_phases), 24 of 24 draws failed before (32 frames a column
early, 54 jobs off) and none now.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -55,6 +55,7 @@
   localparam int FIT_SAMPLES    = 1024;
   localparam int EDGE_SIDE      = 8;
   localparam int EDGE_SPAN      = 48;
+  localparam int EDGE_HEADER    = 16;
   localparam int EDGE_REFERENCE = 128;
   localparam int EDGE_LEAD      = EDGE_REFERENCE + 2 + EDGE_SIDE;
   localparam int EDGE_WINDOW    = EDGE_LEAD + EDGE_SIDE;
@@ -701,66 +702,99 @@
   end
 
   // ------------------------------------------------------------------ symbol edges
-  // Each flip among the first EDGE_SPAN symbol boundaries is read again in
-  // a window that holds 128 reference samples ending EDGE_SIDE + 2 before
-  // the nominal boundary, two idle samples while the reference is cut to
-  // four bits, then EDGE_SIDE samples each side of the boundary. A
-  // reference over a whole symbol holds nothing of a signal a whole number
-  // of bins away that keeps its sign over it, and little of any signal two
-  // or more bins away, so such a signal adds no term of its own that every
-  // flip repeats; its terms with the burst's reference take the signs of
-  // its own symbols and cancel over the flips. The projections onto the
-  // reference are summed over the flips, and the edge lies where their
-  // running sum peaks. The shortest frame has exactly EDGE_SPAN boundaries.
+  // Every frame opens with the same sync word, so bursts that start
+  // together flip together over it, and their terms in a projection onto
+  // this burst's reference do not cancel there. The sync word's boundaries
+  // are therefore read first, at every boundary whose flip differs from
+  // the one before, and the samples around each are multiplied by those
+  // one symbol earlier, which the window holds from its third sample. A
+  // crowd that shares the flips then gives products of one sign before the
+  // edge and the other after it, so it cannot move the edge. A signal with
+  // symbols of its own adds edges of its own, and noise spoils the
+  // products of a weak burst, so the products are kept only where the
+  // outer samples carry the expected sign for 7/8 of their sum. Otherwise
+  // the profile is cleared and every flip among the first EDGE_SPAN
+  // boundaries is projected onto a reference summed over the 128 samples
+  // that end EDGE_SIDE + 2 before the boundary and cut to four bits. The
+  // edge lies where the running sum of the profile peaks.
+  //
   // The flip vector has an entry for every value of the boundary count, so
   // that no read of it falls outside, which equivalence would take as any
   // value.
-  typedef enum logic [2:0] {EDGE_IDLE, EDGE_SCAN, EDGE_DRAIN, EDGE_SOLVE, EDGE_FINISH} edge_state_t;
+  typedef enum logic [2:0] {
+    EDGE_IDLE, EDGE_SCAN, EDGE_DECIDE, EDGE_CLEAR, EDGE_DRAIN, EDGE_SOLVE, EDGE_FINISH
+  } edge_state_t;
 
   edge_state_t           edge_state;
   logic                  edge_start;
   logic [5:0]            boundary;
   logic                  flip;
+  logic                  flip_before;
+  logic                  header;
+  logic                  wanted;
   logic [63:0]           flip_at;
   logic                  settle;
+  logic                  settled;
+  logic                  restart;
+  logic                  header_good;
   logic [1:0]            outstanding;
+  logic [1:0]            negate;
   logic                  window_end;
   logic                  scan_end;
   logic [15:0]           window_seq;
 
   assign edge_start  = state == EDGE_START && framer_ready;
   assign flip_at     = 64'(bits[EDGE_SPAN-1:0]);
-  assign scan_end    = boundary == 6'(EDGE_SPAN + 1);
+  assign wanted      = header ? flip != flip_before : flip;
+  assign scan_end    = boundary == (header ? 6'(EDGE_HEADER + 1) : 6'(EDGE_SPAN + 1));
   assign window_seq  = ref_seq - 16'(EDGE_LEAD / 128) - {15'd0, start_sample < 7'(EDGE_LEAD % 128)};
   assign edge_seq    = window_seq + {10'd0, boundary};
   assign edge_sample = start_sample - 7'(EDGE_LEAD % 128);
-  assign edge_read   = edge_state == EDGE_SCAN && !scan_end && flip && !settle && !reader_busy;
+  assign edge_read   = edge_state == EDGE_SCAN && !scan_end && wanted && !settle && !reader_busy;
+  assign restart     = edge_state == EDGE_DECIDE && settled && !header_good;
 
+  // Boundary 1 has no boundary before it, so the header pass skips it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      boundary <= '0;
-      flip     <= 1'b0;
-      settle   <= 1'b0;
-    end else if (edge_start) begin
-      boundary <= 6'd1;
-      flip     <= flip_at[0];
-      settle   <= 1'b0;
+      boundary    <= '0;
+      flip        <= 1'b0;
+      flip_before <= 1'b0;
+      settle      <= 1'b0;
+    end else if (edge_start || restart) begin
+      boundary    <= 6'd1;
+      flip        <= flip_at[0];
+      flip_before <= flip_at[0];
+      settle      <= 1'b0;
     end else begin
       settle <= edge_read;
-      if (edge_state == EDGE_SCAN && !scan_end && (edge_read || !flip)) begin
-        boundary <= boundary + 6'd1;
-        flip     <= flip_at[boundary];
+      if (edge_state == EDGE_SCAN && !scan_end && (edge_read || !wanted)) begin
+        boundary    <= boundary + 6'd1;
+        flip        <= flip_at[boundary];
+        flip_before <= flip;
       end
     end
   end
 
+  // Windows in flight, oldest first, each marked where the boundary before
+  // it flips, so that its products change sign.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       outstanding <= '0;
+      negate      <= '0;
     end else if (edge_start) begin
       outstanding <= '0;
+      negate      <= '0;
     end else begin
       outstanding <= outstanding + {1'b0, edge_read} - {1'b0, window_end};
+      case ({edge_read, window_end})
+        2'b10   : negate[outstanding[0]] <= header && flip_before;
+        2'b01   : negate[0] <= negate[1];
+        2'b11   : begin
+          negate[0]              <= outstanding == 2'd1 ? header && flip_before : negate[1];
+          negate[outstanding[1]] <= header && flip_before;
+        end
+        default : ;
+      endcase
     end
   end
 
@@ -820,34 +854,126 @@
 
   assign window_end = y_valid && edge_state != EDGE_IDLE && window_sample == 8'(EDGE_WINDOW - 1);
 
-  // projections onto the reference
+  // samples around the boundary one symbol earlier
+  // They are cut to four bits on the scale of the reference, 2^(7 -
+  // ref_shift), while the window's own reference is still being summed, so
+  // the shift is the previous window's. Only the sign of each part matters
+  // to the products of a crowd, and the cut keeps it.
+  logic               near;
+  logic               earlier;
+  logic               earlier_clk;
+  logic signed [15:0] earlier_wide_re;
+  logic signed [15:0] earlier_wide_im;
+  logic signed [3:0]  earlier_re;
+  logic signed [3:0]  earlier_im;
+  logic signed [3:0]  prev_re [2 * EDGE_SIDE];
+  logic signed [3:0]  prev_im [2 * EDGE_SIDE];
+  logic signed [3:0]  operand_re;
+  logic signed [3:0]  operand_im;
+
+  assign near            = y_valid && edge_state != EDGE_IDLE && window_sample >= 8'(EDGE_LEAD - EDGE_SIDE) && !edge_start;
+  assign earlier         = y_valid && edge_state != EDGE_IDLE && header && !edge_start
+                           && window_sample >= 8'(EDGE_LEAD - EDGE_SIDE - 128) && window_sample < 8'(EDGE_LEAD + EDGE_SIDE - 128);
+  assign earlier_wide_re = ref_shift >= 4'd7 ? 16'(z_re) >>> (ref_shift - 4'd7) : 16'(z_re) <<< (4'd7 - ref_shift);
+  assign earlier_wide_im = ref_shift >= 4'd7 ? 16'(z_im) >>> (ref_shift - 4'd7) : 16'(z_im) <<< (4'd7 - ref_shift);
+  assign earlier_re      = earlier_wide_re > 16'sd7 ? 4'sd7 : earlier_wide_re < -16'sd8 ? -4'sd8 : 4'(earlier_wide_re);
+  assign earlier_im      = earlier_wide_im > 16'sd7 ? 4'sd7 : earlier_wide_im < -16'sd8 ? -4'sd8 : 4'(earlier_wide_im);
+  assign operand_re      = header ? prev_re[0] : unit_re;
+  assign operand_im      = header ? prev_im[0] : unit_im;
+
+  clock_gate u_earlier_gate (
+    .clk         (clk),
+    .enable      (earlier || (near && header)),
+    .test_enable (scan_en),
+    .gated_clk   (earlier_clk)
+  );
+
+  always_ff @(posedge earlier_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int m = 0; m < 2 * EDGE_SIDE; m++) begin
+        prev_re[m] <= '0;
+        prev_im[m] <= '0;
+      end
+    end else begin
+      for (int m = 0; m < 2 * EDGE_SIDE - 1; m++) begin
+        prev_re[m] <= prev_re[m + 1];
+        prev_im[m] <= prev_im[m + 1];
+      end
+      prev_re[2 * EDGE_SIDE - 1] <= earlier_re;
+      prev_im[2 * EDGE_SIDE - 1] <= earlier_im;
+    end
+  end
+
+  // projections onto the reference or the earlier samples
   logic               proj_valid;
+  logic               proj_header;
+  logic [3:0]         proj_index;
   logic signed [10:0] proj;
+  logic signed [10:0] proj_sum;
   logic signed [12:0] proj_re;
   logic signed [12:0] proj_im;
 
-  assign proj_re = 13'(z_re * unit_re);
-  assign proj_im = 13'(z_im * unit_im);
+  assign proj_re  = 13'(z_re * operand_re);
+  assign proj_im  = 13'(z_im * operand_im);
+  assign proj_sum = 11'((proj_re + proj_im) >>> 2);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      proj_valid <= 1'b0;
-      proj       <= '0;
+      proj_valid  <= 1'b0;
+      proj_header <= 1'b0;
+      proj_index  <= '0;
+      proj        <= '0;
     end else begin
-      proj_valid <= y_valid && edge_state != EDGE_IDLE && window_sample >= 8'(EDGE_LEAD - EDGE_SIDE) && !edge_start;
-      proj       <= 11'((proj_re + proj_im) >>> 2);
+      proj_valid  <= near;
+      proj_header <= header;
+      proj_index  <= 4'(window_sample - 8'(EDGE_LEAD - EDGE_SIDE));
+      proj        <= header && negate[0] ? -proj_sum : proj_sum;
     end
   end
 
-  // profile, summed over the flips
+  // agreement of the header products with an edge inside the window
+  logic               outer;
+  logic signed [11:0] outer_value;
+  logic [10:0]        outer_size;
+  logic signed [17:0] agree;
+  logic [16:0]        spread;
+  logic signed [21:0] agree_eight;
+  logic signed [21:0] spread_seven;
+
+  assign outer        = proj_index < 4'd4 || proj_index >= 4'(2 * EDGE_SIDE - 4);
+  assign outer_value  = proj_index < 4'd4 ? 12'(proj) : -12'(proj);
+  assign outer_size   = proj[10] ? 11'(-proj) : 11'(proj);
+  assign agree_eight  = 22'(agree) <<< 3;
+  assign spread_seven = 22'({spread, 3'b000}) - 22'(spread);
+  assign header_good  = spread != '0 && agree_eight >= spread_seven;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      agree  <= '0;
+      spread <= '0;
+    end else if (edge_start) begin
+      agree  <= '0;
+      spread <= '0;
+    end else if (proj_valid && proj_header && outer) begin
+      agree  <= agree + 18'(outer_value);
+      spread <= spread + 17'(outer_size);
+    end
+  end
+
+  assign settled = outstanding == 2'd0 && !proj_valid && !reader_busy;
+
+  // profile, summed over the windows
   // The profile turns once in every window, its head taking the projections
-  // in order, and once more while it is solved, when zeros fill it again.
+  // in order, and once more while it is solved or cleared, when zeros fill
+  // it again.
   logic signed [16:0] profile [2 * EDGE_SIDE];
   logic               turn;
+  logic               emptying;
   logic signed [16:0] head;
 
-  assign turn = proj_valid || edge_state == EDGE_SOLVE;
-  assign head = edge_state == EDGE_SOLVE ? 17'sd0 : profile[0] + 17'(proj);
+  assign emptying = edge_state == EDGE_SOLVE || edge_state == EDGE_CLEAR;
+  assign turn     = proj_valid || emptying;
+  assign head     = emptying ? 17'sd0 : profile[0] + 17'(proj);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -874,6 +1000,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       edge_state <= EDGE_IDLE;
+      header     <= 1'b0;
       step       <= '0;
       running    <= '0;
       best       <= '0;
@@ -885,16 +1012,33 @@
       case (edge_state)
         EDGE_IDLE : begin
           if (edge_start) begin
+            header     <= 1'b1;
             edge_state <= EDGE_SCAN;
           end
         end
         EDGE_SCAN : begin
           if (scan_end) begin
-            edge_state <= EDGE_DRAIN;
+            edge_state <= header ? EDGE_DECIDE : EDGE_DRAIN;
+          end
+        end
+        EDGE_DECIDE : begin
+          if (settled) begin
+            header     <= 1'b0;
+            step       <= '0;
+            running    <= '0;
+            best       <= '0;
+            best_edge  <= '0;
+            edge_state <= header_good ? EDGE_SOLVE : EDGE_CLEAR;
+          end
+        end
+        EDGE_CLEAR : begin
+          step <= step + 4'd1;
+          if (step == 4'(2 * EDGE_SIDE - 1)) begin
+            edge_state <= EDGE_SCAN;
           end
         end
         EDGE_DRAIN : begin
-          if (outstanding == 2'd0 && !proj_valid && !reader_busy) begin
+          if (settled) begin
             step       <= '0;
             running    <= '0;
             best       <= '0;
