burst_dedup: hold the last 64 frames sent, not 32

Reason: the interface datasheet (section 7.5) discards a decode that
matches a frame sent in the last 256 columns, but burst_dedup held only
the last 32 frames. Below the live FFT's pace the burst engine keeps up
with every track, and a rescan decodes again the frames inside its job
that had no job of their own, after all the frames sent in between. The
testbench case dedup_span shows it: a 168-bit frame of amplitude 30 from
column 3, 46 frames of 48 bits and amplitude 12 in five groups 26 columns
apart inside it, iteration limit 0, one sample every 64 cycles, and the
limit set to 1 after a pause once the short frames are sent. The long
frame's rescan sent the short frames a second time at pass 1, 41 to 48
frames after the first. The filter now holds 64 frames in four banks of
16 entries. Each bank shifts by one entry every cycle, so no bit of an
entry needs an enable multiplexer, a frame is written over the oldest
entry as it leaves its bank's tail, and a check watches every tail for one
turn (64 cycles, which the engine waits for as before). Two counters of
frames written replace the valid and aged bits of every entry and keep the
aging of 256 to 512 columns. The case then
sends every frame once. A filter that holds every frame of 256 columns at
every feed needs about 224 entries (7,400 flops), which the outline does
not hold.

--- a/rtl/burst_dedup.sv
+++ b/rtl/burst_dedup.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// burst_dedup.sv : duplicate filter over the frames of 256 columns
+// burst_dedup.sv : duplicate filter over the last 64 frames
 // ============================================================================
 module burst_dedup (
   input  logic        clk,
@@ -15,129 +15,180 @@
   output logic        duplicate
 );
 
-  // The burst engine spends at least 10,368 cycles on a frame that it sends
-  // (24 columns of acquisition, 49 symbols and 1,024 samples of fit), so at
-  // most 16 frames fall in 256 columns at the live FFT's pace of about 620
-  // cycles a column. When the feed is slower the engine keeps up, and every
-  // frame sent between a frame and a live copy that starts within two
-  // columns of it comes from a track that the 32-entry candidate table held
-  // at the same time.
-  localparam int ENTRIES = 32;
+  // The last 64 frames sent are held, so a copy is caught when at most 63
+  // other frames were sent after the first.
+  localparam int BANKS      = 4;
+  localparam int DEPTH      = 16;
+  localparam int ENTRIES    = BANKS * DEPTH;
+  localparam int SLOT_BITS  = $clog2(DEPTH);
+  localparam int BANK_BITS  = $clog2(BANKS);
+  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
 
   // A kept start column is at most 769 columns older than the newest column,
   // and a decoded one at most 257, so ten bits tell a distance of two columns
   // from every other.
   localparam int START_BITS = 10;
+  localparam int ENTRY_BITS = 16 + START_BITS + 7;
 
   // ------------------------------------------------------------------ kept frames
-  // The list rotates once round during a check, so one comparator serves all
-  // entries and the order is unchanged afterwards. The valid bits are a packed
-  // vector, because readers disagree on the bit order of a one-bit unpacked
-  // array, which breaks the register-by-register comparison with the netlist.
-  // The insert is taken a cycle late, which keeps fr_ready off the enables of
-  // the whole list. The engine holds the frame's fields until its next decode.
-  logic [ENTRIES-1:0]    kept_valid;
-  logic [ENTRIES-1:0]    kept_aged;
-  logic [15:0]           kept_crc   [ENTRIES];
-  logic [START_BITS-1:0] kept_start [ENTRIES];
-  logic [6:0]            kept_bin   [ENTRIES];
-  logic [ENTRIES-1:0]    next_valid;
-  logic [ENTRIES-1:0]    next_aged;
-  logic [4:0]            turns;
-  logic                  checking;
-  logic                  store;
-  logic                  age_mark;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      store <= 1'b0;
-    end else begin
-      store <= insert;
+  // Each bank shifts by one entry every cycle, without an enable, which
+  // saves a multiplexer on every bit. A frame is written over the oldest
+  // entry as that entry leaves its bank's tail, up to DEPTH - 1 cycles after
+  // the insert, and the engine holds the frame's fields until its next
+  // decode. Scan stitching never splits a run of flops that feed only one
+  // another, and banks of 16 keep these runs shorter than the 32 of the
+  // candidate table.
+  logic [ENTRY_BITS-1:0] incoming;
+  logic [ENTRY_BITS-1:0] tail [BANKS];
+  logic [SLOT_BITS-1:0]  phase;
+  logic [SLOT_BITS-1:0]  fill_slot;
+  logic [BANK_BITS-1:0]  fill_bank;
+  logic                  pending;
+  logic                  write;
+
+  assign incoming = {crc, seq[START_BITS-1:0], bin};
+  assign write    = pending && phase == fill_slot;
+
+  // An entry is compared only once written, but the entries are reset all
+  // the same, because an unknown entry would rotate through every register
+  // of its bank in a four-state simulation and leave equivalence no state
+  // to start from.
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    logic [ENTRY_BITS-1:0] kept [DEPTH];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        for (int k = 0; k < DEPTH; k++) begin
+          kept[k] <= '0;
+        end
+      end else begin
+        kept[0] <= (write && fill_bank == BANK_BITS'(b)) ? incoming : kept[DEPTH-1];
+        for (int k = 1; k < DEPTH; k++) begin
+          kept[k] <= kept[k-1];
+        end
+      end
     end
+
+    assign tail[b] = kept[DEPTH-1];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int k = 0; k < ENTRIES; k++) begin
-        kept_crc[k]   <= '0;
-        kept_start[k] <= '0;
-        kept_bin[k]   <= '0;
+      phase     <= '0;
+      fill_slot <= '0;
+      fill_bank <= '0;
+      pending   <= 1'b0;
+    end else begin
+      phase <= (phase == SLOT_BITS'(DEPTH - 1)) ? '0 : phase + 1'b1;
+      if (insert) begin
+        pending <= 1'b1;
+      end else if (write) begin
+        pending <= 1'b0;
       end
-    end else if (store || checking) begin
-      for (int k = 1; k < ENTRIES; k++) begin
-        kept_crc[k]   <= kept_crc[k-1];
-        kept_start[k] <= kept_start[k-1];
-        kept_bin[k]   <= kept_bin[k-1];
+      if (write) begin
+        fill_slot <= (fill_slot == SLOT_BITS'(DEPTH - 1)) ? '0 : fill_slot + 1'b1;
+        if (fill_slot == SLOT_BITS'(DEPTH - 1)) begin
+          fill_bank <= (fill_bank == BANK_BITS'(BANKS - 1)) ? '0 : fill_bank + 1'b1;
+        end
       end
-      kept_crc[0]   <= store ? crc : kept_crc[ENTRIES-1];
-      kept_start[0] <= store ? seq[START_BITS-1:0] : kept_start[ENTRIES-1];
-      kept_bin[0]   <= store ? bin : kept_bin[ENTRIES-1];
     end
   end
 
   // ------------------------------------------------------------------ aging
-  // Every 256th column opened marks all entries and drops those already
-  // marked, so a frame is kept for 256 to 512 columns. Without it, a frame
+  // Every 256th column opened drops the frames written before the previous
+  // mark, so a frame is kept for 256 to 512 columns. Without it, a frame
   // kept through a quiet spell would match a later one whose start column
-  // agrees in its low ten bits.
-  assign age_mark = opened && open_seq == 8'd0;
+  // agrees in its low ten bits. The newest held entries are valid, and
+  // fresh counts those written since the last mark.
+  logic                  age_mark;
+  logic [COUNT_BITS-1:0] held;
+  logic [COUNT_BITS-1:0] fresh;
+  logic [COUNT_BITS-1:0] fresh_next;
 
-  always_comb begin
-    next_valid = kept_valid;
-    next_aged  = kept_aged;
-    if (store) begin
-      next_valid = {kept_valid[ENTRIES-2:0], 1'b1};
-      next_aged  = {kept_aged[ENTRIES-2:0], 1'b0};
-    end else if (checking) begin
-      next_valid = {kept_valid[ENTRIES-2:0], kept_valid[ENTRIES-1]};
-      next_aged  = {kept_aged[ENTRIES-2:0], kept_aged[ENTRIES-1]};
-    end
-  end
+  assign age_mark   = opened && open_seq == 8'd0;
+  assign fresh_next = (write && fresh != COUNT_BITS'(ENTRIES)) ? fresh + 1'b1 : fresh;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      kept_valid <= '0;
-      kept_aged  <= '0;
+      held  <= '0;
+      fresh <= '0;
     end else if (age_mark) begin
-      kept_valid <= next_valid & ~next_aged;
-      kept_aged  <= '1;
+      held  <= fresh_next;
+      fresh <= '0;
     end else begin
-      kept_valid <= next_valid;
-      kept_aged  <= next_aged;
+      held  <= (write && held != COUNT_BITS'(ENTRIES)) ? held + 1'b1 : held;
+      fresh <= fresh_next;
     end
   end
 
-  // ------------------------------------------------------------------ comparison at the last entry
+  // ------------------------------------------------------------------ comparison at a bank's tail
+  // A check watches each bank's tail for DEPTH cycles, one full turn, so it
+  // takes ENTRIES cycles.
+  logic [SLOT_BITS-1:0]  turns;
+  logic [BANK_BITS-1:0]  probe_bank;
+  logic                  checking;
+  logic [COUNT_BITS-1:0] fill_index;
+  logic [COUNT_BITS-1:0] probe_index;
+  logic [COUNT_BITS:0]   age_wrapped;
+  logic [COUNT_BITS-1:0] age;
+  logic [ENTRY_BITS-1:0] probe;
+  logic [15:0]           probe_crc;
+  logic [START_BITS-1:0] probe_start;
+  logic [6:0]            probe_bin;
   logic [START_BITS-1:0] start_diff;
   logic [6:0]            bin_diff;
+  logic                  probe_valid;
   logic                  start_near;
   logic                  bin_near;
   logic                  match;
 
-  assign start_diff = seq[START_BITS-1:0] - kept_start[ENTRIES-1];
-  assign bin_diff   = bin - kept_bin[ENTRIES-1];
+  always_comb begin
+    probe = tail[0];
+    for (int b = 1; b < BANKS; b++) begin
+      if (probe_bank == BANK_BITS'(b)) begin
+        probe = tail[b];
+      end
+    end
+  end
+
+  // age 0 is the newest entry
+  assign fill_index  = COUNT_BITS'(fill_bank) * COUNT_BITS'(DEPTH) + COUNT_BITS'(fill_slot);
+  assign probe_index = COUNT_BITS'(probe_bank) * COUNT_BITS'(DEPTH) + COUNT_BITS'(phase);
+  assign age_wrapped = {1'b0, fill_index} + (COUNT_BITS + 1)'(ENTRIES - 1) - {1'b0, probe_index};
+  assign age         = (age_wrapped >= (COUNT_BITS + 1)'(ENTRIES)) ? COUNT_BITS'(age_wrapped - (COUNT_BITS + 1)'(ENTRIES))
+                                                                   : COUNT_BITS'(age_wrapped);
+  assign probe_valid = age < held;
+
+  assign {probe_crc, probe_start, probe_bin} = probe;
+  assign start_diff = seq[START_BITS-1:0] - probe_start;
+  assign bin_diff   = bin - probe_bin;
   assign start_near = start_diff <= START_BITS'(2) || start_diff >= START_BITS'(-2);
   assign bin_near   = bin_diff <= 7'd2 || bin_diff >= 7'h7E;
-  assign match      = kept_valid[ENTRIES-1] && kept_crc[ENTRIES-1] == crc && start_near && bin_near;
+  assign match      = probe_valid && probe_crc == crc && start_near && bin_near;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      turns     <= '0;
-      checking  <= 1'b0;
-      done      <= 1'b0;
-      duplicate <= 1'b0;
+      turns      <= '0;
+      probe_bank <= '0;
+      checking   <= 1'b0;
+      done       <= 1'b0;
+      duplicate  <= 1'b0;
     end else begin
       done <= 1'b0;
       if (check) begin
-        turns     <= '0;
-        checking  <= 1'b1;
-        duplicate <= 1'b0;
+        turns      <= '0;
+        probe_bank <= '0;
+        checking   <= 1'b1;
+        duplicate  <= 1'b0;
       end else if (checking) begin
         duplicate <= duplicate | match;
-        turns     <= turns + 5'd1;
-        if (turns == 5'(ENTRIES - 1)) begin
-          checking <= 1'b0;
-          done     <= 1'b1;
+        turns     <= (turns == SLOT_BITS'(DEPTH - 1)) ? '0 : turns + 1'b1;
+        if (turns == SLOT_BITS'(DEPTH - 1)) begin
+          probe_bank <= probe_bank + 1'b1;
+          if (probe_bank == BANK_BITS'(BANKS - 1)) begin
+            checking <= 1'b0;
+            done     <= 1'b1;
+          end
         end
       end
     end
