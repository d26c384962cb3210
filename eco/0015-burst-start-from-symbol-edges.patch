burst_engine: reference symbol start from the edges at its symbol flips

Reason: the first sample of a cancel job was interpolated from the four
window-phase energies summed over the frame. Those sums also take in other
signals that the 32-sample block sums pass, and the phase flips of another
burst move E(best-1) and E(best+1) by the few percent that one sample
allows. Two 48-bit bursts ten bins apart, both from sample 0 of column 3,
amplitude 10, noise of sigma 1, gave 8 of 16 descriptors on the first
sample over eight noise draws, the others one sample early or late. After
DEC_SOLVE the engine now reads a 50-sample window around each flip among
the first 48 symbol boundaries, mixed at the sync increment, projects the
16 samples around the nominal boundary onto a four-bit reference summed
over the symbol before it, and moves the start to the peak of the running
sum of the projections over all flips, by at most 8 samples. The fit then
starts from that sample. The same draws give 16 of 16. The 12 bench runs
of design.json, make check-hidden, check-late, check-link, check-column
and check-ring pass, and the power cycle of the synthesized netlists ends
at cycle 47,147 of its 50,000. A 48-bit frame takes 1,030 to 1,820 cycles
longer to decode.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -50,8 +50,13 @@
   output logic [7:0]             jq_full_count
 );
 
-  localparam int DRAIN_CYCLES = 40;
-  localparam int FIT_SAMPLES  = 1024;
+  localparam int DRAIN_CYCLES   = 40;
+  localparam int FIT_SAMPLES    = 1024;
+  localparam int EDGE_SIDE      = 8;
+  localparam int EDGE_SPAN      = 48;
+  localparam int EDGE_REFERENCE = 32;
+  localparam int EDGE_LEAD      = EDGE_REFERENCE + 2 + EDGE_SIDE;
+  localparam int EDGE_WINDOW    = EDGE_LEAD + EDGE_SIDE;
 
   // ------------------------------------------------------------------ track FIFO, window one column wider each side
   logic        fifo_valid [2];
@@ -109,7 +114,7 @@
   // ------------------------------------------------------------------ sequencer
   typedef enum logic [4:0] {
     IDLE, LOAD, ACQ_START, ACQ_RUN, ACQ_SOLVE, DEC_START, DEC_RUN, DEC_DRAIN, DEC_SOLVE,
-    FIT_START, FIT_RUN, FIT_SUM, FIT_SCALE, DUP_START, DUP_WAIT, SEND, FINISH
+    EDGE_START, EDGE_RUN, FIT_START, FIT_RUN, FIT_SUM, FIT_SCALE, DUP_START, DUP_WAIT, SEND, FINISH
   } state_t;
 
   state_t      state;
@@ -175,6 +180,13 @@
   logic [15:0] fit_delta;
   logic [8:0]  refined;
 
+  logic        edge_read;
+  logic [15:0] edge_seq;
+  logic [6:0]  edge_sample;
+  logic        edge_done;
+  logic [4:0]  edge_shift;
+  logic [8:0]  edged;
+
   logic        timing_valid;
   logic        trail_wanted;
   logic [1:0]  trail_count;
@@ -185,6 +197,8 @@
   // as a negative shift.
   assign refined     = {2'b00, start_sample} + {{2{timing_sample[6]}}, timing_sample};
 
+  assign edged       = {2'b00, start_sample} + {{4{edge_shift[4]}}, edge_shift};
+
   assign fit_delta   = cordic_angle - fit_angle;
   assign busy        = state != IDLE;
   assign fifo_take   = state == LOAD;
@@ -297,6 +311,20 @@
           if (timing_done) begin
             start_sample <= refined[6:0];
             ref_seq      <= ref_seq + {{14{refined[8]}}, refined[8:7]};
+            state        <= EDGE_START;
+          end
+        end
+
+        // reference symbol start from the decoded symbol flips
+        EDGE_START : begin
+          if (framer_ready) begin
+            state <= EDGE_RUN;
+          end
+        end
+        EDGE_RUN : begin
+          if (edge_done) begin
+            start_sample <= edged[6:0];
+            ref_seq      <= ref_seq + {{14{edged[8]}}, edged[8:7]};
             state        <= FIT_START;
           end
         end
@@ -382,6 +410,12 @@
         reader_sample = start_sample;
         reader_count  = dec_count;
       end
+      EDGE_RUN : begin
+        reader_start  = edge_read;
+        reader_seq    = edge_seq;
+        reader_sample = edge_sample;
+        reader_count  = 15'(EDGE_WINDOW);
+      end
       FIT_START : begin
         reader_start  = 1'b1;
         reader_seq    = ref_seq;
@@ -492,14 +526,14 @@
   logic window_full;
 
   assign window_full = meas_block >= 10'd3;
-  assign loop_preset = state == ACQ_START || state == FIT_START;
+  assign loop_preset = state == ACQ_START || state == EDGE_START || state == FIT_START;
   assign loop_enable = (state == ACQ_RUN || state == DEC_RUN) && window_full;
 
   burst_pll u_pll (
     .clk            (clk),
     .rst_n          (rst_n),
     .preset         (loop_preset),
-    .preset_inc     (state == FIT_START ? sync_inc : {track_bin, 9'd0}),
+    .preset_inc     (state == ACQ_START ? {track_bin, 9'd0} : sync_inc),
     .restart        (reader_start),
     .enable         (loop_enable),
     .acquire        (state == ACQ_RUN),
@@ -643,6 +677,223 @@
     end
   end
 
+  // ------------------------------------------------------------------ symbol edges
+  // Each flip among the first EDGE_SPAN symbol boundaries is read again in
+  // a window that holds 32 reference samples of the symbol before it, two
+  // idle samples while the reference is cut to four bits, then EDGE_SIDE
+  // samples each side of the nominal boundary. The projections onto the
+  // reference are summed over the flips, and the edge lies where their
+  // running sum peaks. The shortest frame has exactly EDGE_SPAN boundaries.
+  // The flip vector has an entry for every value of the boundary count, so
+  // that no read of it falls outside, which equivalence would take as any
+  // value.
+  typedef enum logic [2:0] {EDGE_IDLE, EDGE_SCAN, EDGE_DRAIN, EDGE_SOLVE, EDGE_FINISH} edge_state_t;
+
+  edge_state_t           edge_state;
+  logic                  edge_start;
+  logic [5:0]            boundary;
+  logic                  flip;
+  logic [63:0]           flip_at;
+  logic                  settle;
+  logic [1:0]            outstanding;
+  logic                  window_end;
+  logic                  scan_end;
+  logic [15:0]           window_seq;
+
+  assign edge_start  = state == EDGE_START && framer_ready;
+  assign flip_at     = 64'(bits[EDGE_SPAN-1:0]);
+  assign scan_end    = boundary == 6'(EDGE_SPAN + 1);
+  assign window_seq  = ref_seq - {15'd0, start_sample < 7'(EDGE_LEAD)};
+  assign edge_seq    = window_seq + {10'd0, boundary};
+  assign edge_sample = start_sample - 7'(EDGE_LEAD);
+  assign edge_read   = edge_state == EDGE_SCAN && !scan_end && flip && !settle && !reader_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      boundary <= '0;
+      flip     <= 1'b0;
+      settle   <= 1'b0;
+    end else if (edge_start) begin
+      boundary <= 6'd1;
+      flip     <= flip_at[0];
+      settle   <= 1'b0;
+    end else begin
+      settle <= edge_read;
+      if (edge_state == EDGE_SCAN && !scan_end && (edge_read || !flip)) begin
+        boundary <= boundary + 6'd1;
+        flip     <= flip_at[boundary];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outstanding <= '0;
+    end else if (edge_start) begin
+      outstanding <= '0;
+    end else begin
+      outstanding <= outstanding + {1'b0, edge_read} - {1'b0, window_end};
+    end
+  end
+
+  // reference over the symbol before the boundary
+  logic [5:0]         window_sample;
+  logic signed [8:0]  z_re;
+  logic signed [8:0]  z_im;
+  logic signed [13:0] ref_re;
+  logic signed [13:0] ref_im;
+  logic [13:0]        ref_size;
+  logic [3:0]         size_shift;
+  logic [3:0]         ref_shift;
+  logic signed [3:0]  unit_re;
+  logic signed [3:0]  unit_im;
+
+  assign z_re     = 9'(y_re >>> 6);
+  assign z_im     = 9'(y_im >>> 6);
+  assign ref_size = (ref_re ^ {14{ref_re[13]}}) | (ref_im ^ {14{ref_im[13]}});
+
+  always_comb begin
+    size_shift = '0;
+    for (int b = 3; b < 14; b++) begin
+      if (ref_size[b]) begin
+        size_shift = 4'(b - 2);
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_sample <= '0;
+      ref_re        <= '0;
+      ref_im        <= '0;
+      ref_shift     <= '0;
+      unit_re       <= '0;
+      unit_im       <= '0;
+    end else if (edge_start) begin
+      window_sample <= '0;
+    end else if (y_valid && edge_state != EDGE_IDLE) begin
+      window_sample <= window_sample == 6'(EDGE_WINDOW - 1) ? 6'd0 : window_sample + 6'd1;
+      if (window_sample == 6'd0) begin
+        ref_re <= 14'(z_re);
+        ref_im <= 14'(z_im);
+      end else if (window_sample < 6'(EDGE_REFERENCE)) begin
+        ref_re <= ref_re + 14'(z_re);
+        ref_im <= ref_im + 14'(z_im);
+      end
+      if (window_sample == 6'(EDGE_REFERENCE)) begin
+        ref_shift <= size_shift;
+      end
+      if (window_sample == 6'(EDGE_REFERENCE + 1)) begin
+        unit_re <= 4'(ref_re >>> ref_shift);
+        unit_im <= 4'(ref_im >>> ref_shift);
+      end
+    end
+  end
+
+  assign window_end = y_valid && edge_state != EDGE_IDLE && window_sample == 6'(EDGE_WINDOW - 1);
+
+  // projections onto the reference
+  logic               proj_valid;
+  logic signed [10:0] proj;
+  logic signed [12:0] proj_re;
+  logic signed [12:0] proj_im;
+
+  assign proj_re = 13'(z_re * unit_re);
+  assign proj_im = 13'(z_im * unit_im);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      proj_valid <= 1'b0;
+      proj       <= '0;
+    end else begin
+      proj_valid <= y_valid && edge_state != EDGE_IDLE && window_sample >= 6'(EDGE_LEAD - EDGE_SIDE) && !edge_start;
+      proj       <= 11'((proj_re + proj_im) >>> 2);
+    end
+  end
+
+  // profile, summed over the flips
+  // The profile turns once in every window, its head taking the projections
+  // in order, and once more while it is solved, when zeros fill it again.
+  logic signed [16:0] profile [2 * EDGE_SIDE];
+  logic               turn;
+  logic signed [16:0] head;
+
+  assign turn = proj_valid || edge_state == EDGE_SOLVE;
+  assign head = edge_state == EDGE_SOLVE ? 17'sd0 : profile[0] + 17'(proj);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int m = 0; m < 2 * EDGE_SIDE; m++) begin
+        profile[m] <= '0;
+      end
+    end else if (turn) begin
+      for (int m = 0; m < 2 * EDGE_SIDE - 1; m++) begin
+        profile[m] <= profile[m + 1];
+      end
+      profile[2 * EDGE_SIDE - 1] <= head;
+    end
+  end
+
+  // edge at the largest running sum, the earliest of equal sums
+  logic [3:0]         step;
+  logic signed [20:0] running;
+  logic signed [20:0] running_next;
+  logic signed [20:0] best;
+  logic [4:0]         best_edge;
+
+  assign running_next = running + 21'(profile[0]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      edge_state <= EDGE_IDLE;
+      step       <= '0;
+      running    <= '0;
+      best       <= '0;
+      best_edge  <= '0;
+      edge_done  <= 1'b0;
+      edge_shift <= '0;
+    end else begin
+      edge_done <= 1'b0;
+      case (edge_state)
+        EDGE_IDLE : begin
+          if (edge_start) begin
+            edge_state <= EDGE_SCAN;
+          end
+        end
+        EDGE_SCAN : begin
+          if (scan_end) begin
+            edge_state <= EDGE_DRAIN;
+          end
+        end
+        EDGE_DRAIN : begin
+          if (outstanding == 2'd0 && !proj_valid && !reader_busy) begin
+            step       <= '0;
+            running    <= '0;
+            best       <= '0;
+            best_edge  <= '0;
+            edge_state <= EDGE_SOLVE;
+          end
+        end
+        EDGE_SOLVE : begin
+          running <= running_next;
+          step    <= step + 4'd1;
+          if (running_next > best) begin
+            best      <= running_next;
+            best_edge <= {1'b0, step} + 5'd1;
+          end
+          if (step == 4'(2 * EDGE_SIDE - 1)) begin
+            edge_state <= EDGE_FINISH;
+          end
+        end
+        default : begin
+          edge_shift <= best_edge - 5'(EDGE_SIDE);
+          edge_done  <= 1'b1;
+          edge_state <= EDGE_IDLE;
+        end
+      endcase
+    end
+  end
+
   // ------------------------------------------------------------------ job queue
   assign job_push = state == SEND && fr_valid && fr_ready && fr_last
                     && track_pass < cfg_iter_limit && jobs_enable;
