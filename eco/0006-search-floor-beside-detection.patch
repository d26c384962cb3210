track_search: bins beside a detection keep their noise floor

Reason: a frame that starts 32 to 96 samples into a column is often never
tracked. A column then holds parts of two symbols, and a phase flip between
them spreads the burst over its own bin and the bin beside it. That bin is
no detection, because its neighbour is the local maximum, so it updates its
floor from the burst's skirt. After some tens of columns a column whose
flip moves the peak into that bin holds no detection, the candidate closes
and the track is discarded or ends before the frame. The bench run
+test=single +case=late_miss shows it on the frame that starts first
(seed 1111, bin 82): "frame 0 (column 2, bin 82, length 1, CRC 5218) not
decoded". Over the 13,440 frames of the start-offset sweep the reference
model decodes 9,888 with the datasheet's rule and 13,374 when the bins
beside a detection keep their floor as the detected bin does (400 of 400
at 32 and 96 samples for bursts 0.15 to 0.3 bin off, against 66 and 61).
With this change a bin updates its floor only when neither it nor a
neighbour is detected. The last bin of a step is written before the next
step detects its right neighbour, so that step writes the old floor back
when it does. The cases of tests/cases decode as before, and the late_miss
frame in bin 82 is now expected.

--- a/rtl/search_detect.sv
+++ b/rtl/search_detect.sv
@@ -15,6 +15,7 @@
   input  logic [LANES*8-1:0] level,
   input  logic [7:0]         right_level,
   input  logic               left_greater,
+  input  logic               left_detect,
 
   output logic [LANES-1:0]   detect,
   output logic               last_greater
@@ -31,14 +32,25 @@
   logic [BINS*12-1:0] floor_q;
   logic [WIDTH-1:0]   head;
   logic [WIDTH-1:0]   tail;
+  logic               held_valid;
+  logic [11:0]        held_floor;
+  logic               restore;
 
   assign head = floor_q[WIDTH-1:0];
 
+  // The last bin of a step is written before its right neighbour, which
+  // opens the next step, is detected. That step finds the stage one place
+  // below the tail and writes the old floor back if it detects the bin.
+  assign restore = held_valid & detect[0] & ~preset;
+
   always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+    if (!rst_n) begin
       floor_q <= {BINS{12'd1024}};
-    else
+    end else begin
       floor_q <= {tail, floor_q[BINS*12-1:WIDTH]};
+      if (restore)
+        floor_q[(BINS-LANES)*12-1 -: 12] <= held_floor;
+    end
   end
 
   // ------------------------------------------------------------------ neighbour compares
@@ -59,7 +71,13 @@
   // ------------------------------------------------------------------ detection and floor update
   // With D = L - (F >> 4), a bin is detected when D >= threshold, and the
   // update F + (((L << 4) - F) >>> 4) equals F + D less one when F has a
-  // fraction. That subtract-one never borrows from the integer part.
+  // fraction. That subtract-one never borrows from the integer part. A bin
+  // beside a detection keeps its floor, so that it never learns the skirt
+  // of a burst.
+  logic [11:0]      floor_moved [LANES];
+  logic [LANES-1:0] beside;
+  logic [LANES-1:0] moving;
+
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
       logic [11:0] floor;
@@ -71,12 +89,32 @@
       fraction   = (floor[3:0] == 4'd0) ? 4'd0 : floor[3:0] - 4'd1;
       moved      = {floor[11:4], fraction} + {{3{difference[8]}}, difference};
       detect[i]  = active[i] & ~greater[i] & greater[i + 1] & ~difference[8] & (difference[7:0] >= threshold);
+      floor_moved[i] = moved;
+    end
+    for (int i = 0; i < LANES; i++) begin
+      beside[i] = (i == 0) ? left_detect : detect[i - 1];
+      if (i < LANES - 1)
+        beside[i] = beside[i] | detect[i + 1];
+      moving[i] = active[i] & update & ~detect[i] & ~beside[i];
       if (preset)
         tail[12*i +: 12] = {preset_value, 4'd0};
-      else if (active[i] && update && !detect[i])
-        tail[12*i +: 12] = moved;
+      else if (moving[i])
+        tail[12*i +: 12] = floor_moved[i];
       else
-        tail[12*i +: 12] = floor;
+        tail[12*i +: 12] = head[12*i +: 12];
+    end
+  end
+
+  // ------------------------------------------------------------------ deferred right neighbour
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_valid <= 1'b0;
+      held_floor <= 12'd0;
+    end else if (preset) begin
+      held_valid <= 1'b0;
+    end else if (|active) begin
+      held_valid <= moving[LANES-1];
+      held_floor <= head[WIDTH-1 -: 12];
     end
   end
 
--- a/rtl/track_search.sv
+++ b/rtl/track_search.sv
@@ -310,6 +310,7 @@
   logic                  last_chunk;
   logic [7:0]            kept_level;
   logic                  kept_greater;
+  logic                  kept_detect;
   logic                  final_live;
   logic [7:0]            final_threshold;
   logic [LANES-1:0]      active;
@@ -345,6 +346,7 @@
     .level        (step_level),
     .right_level  (chunk[DATA_BITS-1 -: 8]),
     .left_greater (kept_greater & (~first_chunk | final_step)),
+    .left_detect  (kept_detect & (~first_chunk | final_step)),
     .detect       (detect),
     .last_greater (last_greater)
   );
@@ -357,6 +359,7 @@
       step_chunk      <= '0;
       kept_level      <= 8'd0;
       kept_greater    <= 1'b0;
+      kept_detect     <= 1'b0;
       final_live      <= 1'b0;
       final_threshold <= 8'd24;
     end else begin
@@ -368,6 +371,7 @@
         step_chunk   <= step_chunk + 1'b1;
         kept_level   <= chunk[DATA_BITS-1 -: 8];
         kept_greater <= last_greater;
+        kept_detect  <= detect[LANES-1];
         if (last_chunk) begin
           data_steps      <= 1'b0;
           final_pending   <= 1'b1;
