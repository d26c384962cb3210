burst_dedup: keep the frames of 256 columns, not the last eight

Reason: the interface datasheet (section 7.5) discards a decode that matches
a frame sent in the last 256 columns, but burst_dedup kept only the last
eight frames sent, so a copy decoded after eight or more other frames was
sent again. The bench run +test=dedup shows it on a 48-bit frame in bin 28
from column 2 and its copy in bin 30 from column 4, with 14 other frames
from column 3 decoded between them: "duplicate frame: column 4 bin 30 CRC
af36 pass 0, first seen pass 0". The filter now keeps 32 frames. The engine
spends at least 10,368 cycles on a frame that it sends, so at most 16
frames fall in 256 columns at the live FFT's pace, and when the feed is
slower every frame sent between a frame and a live copy comes from a track
held in the 32-entry candidate table at the same time. An entry keeps the
CRC, ten bits of the start column and the bin. Every 256th column opened
marks the entries and drops those already marked, so a frame is kept for
256 to 512 columns and never matches a later frame once the column numbers
wrap. The check takes 32 cycles, and the insert is registered to keep
fr_ready off the enables of the list. With this change +test=dedup passes
("copy of frame 0 discarded after frame 15, 14 frames after frame 0
itself", dup 1), its dedup_late case sends a frame with the CRC, bin and
column offset of one sent 1024 columns earlier, and the other bench runs
pass as before.

--- a/rtl/burst_dedup.sv
+++ b/rtl/burst_dedup.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// burst_dedup.sv : duplicate filter over the last eight frames
+// burst_dedup.sv : duplicate filter over the frames of 256 columns
 // ============================================================================
 module burst_dedup (
   input  logic        clk,
@@ -9,58 +9,116 @@
   input  logic [15:0] crc,
   input  logic [15:0] seq,
   input  logic [6:0]  bin,
+  input  logic        opened,
+  input  logic [7:0]  open_seq,
   output logic        done,
   output logic        duplicate
 );
 
-  localparam int ENTRIES = 8;
+  // The burst engine spends at least 10,368 cycles on a frame that it sends
+  // (24 columns of acquisition, 49 symbols and 1,024 samples of fit), so at
+  // most 16 frames fall in 256 columns at the live FFT's pace of about 620
+  // cycles a column. When the feed is slower the engine keeps up, and every
+  // frame sent between a frame and a live copy that starts within two
+  // columns of it comes from a track that the 32-entry candidate table held
+  // at the same time.
+  localparam int ENTRIES = 32;
+
+  // A kept start column is at most 769 columns older than the newest column,
+  // and a decoded one at most 257, so ten bits tell a distance of two columns
+  // from every other.
+  localparam int START_BITS = 10;
 
   // ------------------------------------------------------------------ kept frames
   // The list rotates once round during a check, so one comparator serves all
   // entries and the order is unchanged afterwards. The valid bits are a packed
   // vector, because readers disagree on the bit order of a one-bit unpacked
   // array, which breaks the register-by-register comparison with the netlist.
-  logic [ENTRIES-1:0] kept_valid;
-  logic [15:0] kept_crc   [ENTRIES];
-  logic [15:0] kept_seq   [ENTRIES];
-  logic [6:0]  kept_bin   [ENTRIES];
-  logic [3:0]  turns;
-  logic        checking;
+  // The insert is taken a cycle late, which keeps fr_ready off the enables of
+  // the whole list. The engine holds the frame's fields until its next decode.
+  logic [ENTRIES-1:0]    kept_valid;
+  logic [ENTRIES-1:0]    kept_aged;
+  logic [15:0]           kept_crc   [ENTRIES];
+  logic [START_BITS-1:0] kept_start [ENTRIES];
+  logic [6:0]            kept_bin   [ENTRIES];
+  logic [ENTRIES-1:0]    next_valid;
+  logic [ENTRIES-1:0]    next_aged;
+  logic [4:0]            turns;
+  logic                  checking;
+  logic                  store;
+  logic                  age_mark;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      store <= 1'b0;
+    end else begin
+      store <= insert;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int k = 0; k < ENTRIES; k++) begin
-        kept_valid[k] <= 1'b0;
         kept_crc[k]   <= '0;
-        kept_seq[k]   <= '0;
+        kept_start[k] <= '0;
         kept_bin[k]   <= '0;
       end
-    end else if (insert || checking) begin
+    end else if (store || checking) begin
       for (int k = 1; k < ENTRIES; k++) begin
-        kept_valid[k] <= kept_valid[k-1];
         kept_crc[k]   <= kept_crc[k-1];
-        kept_seq[k]   <= kept_seq[k-1];
+        kept_start[k] <= kept_start[k-1];
         kept_bin[k]   <= kept_bin[k-1];
       end
-      kept_valid[0] <= insert ? 1'b1 : kept_valid[ENTRIES-1];
-      kept_crc[0]   <= insert ? crc  : kept_crc[ENTRIES-1];
-      kept_seq[0]   <= insert ? seq  : kept_seq[ENTRIES-1];
-      kept_bin[0]   <= insert ? bin  : kept_bin[ENTRIES-1];
+      kept_crc[0]   <= store ? crc : kept_crc[ENTRIES-1];
+      kept_start[0] <= store ? seq[START_BITS-1:0] : kept_start[ENTRIES-1];
+      kept_bin[0]   <= store ? bin : kept_bin[ENTRIES-1];
+    end
+  end
+
+  // ------------------------------------------------------------------ aging
+  // Every 256th column opened marks all entries and drops those already
+  // marked, so a frame is kept for 256 to 512 columns. Without it, a frame
+  // kept through a quiet spell would match a later one whose start column
+  // agrees in its low ten bits.
+  assign age_mark = opened && open_seq == 8'd0;
+
+  always_comb begin
+    next_valid = kept_valid;
+    next_aged  = kept_aged;
+    if (store) begin
+      next_valid = {kept_valid[ENTRIES-2:0], 1'b1};
+      next_aged  = {kept_aged[ENTRIES-2:0], 1'b0};
+    end else if (checking) begin
+      next_valid = {kept_valid[ENTRIES-2:0], kept_valid[ENTRIES-1]};
+      next_aged  = {kept_aged[ENTRIES-2:0], kept_aged[ENTRIES-1]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept_valid <= '0;
+      kept_aged  <= '0;
+    end else if (age_mark) begin
+      kept_valid <= next_valid & ~next_aged;
+      kept_aged  <= '1;
+    end else begin
+      kept_valid <= next_valid;
+      kept_aged  <= next_aged;
     end
   end
 
   // ------------------------------------------------------------------ comparison at the last entry
-  logic [15:0] seq_diff;
-  logic [6:0]  bin_diff;
-  logic        seq_near;
-  logic        bin_near;
-  logic        match;
-
-  assign seq_diff = seq - kept_seq[ENTRIES-1];
-  assign bin_diff = bin - kept_bin[ENTRIES-1];
-  assign seq_near = seq_diff <= 16'd2 || seq_diff >= 16'hFFFE;
-  assign bin_near = bin_diff <= 7'd2 || bin_diff >= 7'h7E;
-  assign match    = kept_valid[ENTRIES-1] && kept_crc[ENTRIES-1] == crc && seq_near && bin_near;
+  logic [START_BITS-1:0] start_diff;
+  logic [6:0]            bin_diff;
+  logic                  start_near;
+  logic                  bin_near;
+  logic                  match;
+
+  assign start_diff = seq[START_BITS-1:0] - kept_start[ENTRIES-1];
+  assign bin_diff   = bin - kept_bin[ENTRIES-1];
+  assign start_near = start_diff <= START_BITS'(2) || start_diff >= START_BITS'(-2);
+  assign bin_near   = bin_diff <= 7'd2 || bin_diff >= 7'h7E;
+  assign match      = kept_valid[ENTRIES-1] && kept_crc[ENTRIES-1] == crc && start_near && bin_near;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -76,8 +134,8 @@
         duplicate <= 1'b0;
       end else if (checking) begin
         duplicate <= duplicate | match;
-        turns     <= turns + 4'd1;
-        if (turns == 4'(ENTRIES - 1)) begin
+        turns     <= turns + 5'd1;
+        if (turns == 5'(ENTRIES - 1)) begin
           checking <= 1'b0;
           done     <= 1'b1;
         end
--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -559,6 +559,8 @@
     .crc       (framer_crc),
     .seq       (ref_seq),
     .bin       (job_bin),
+    .opened    (col_open_valid),
+    .open_seq  (col_open_seq[7:0]),
     .done      (dedup_done),
     .duplicate (dedup_hit)
   );
