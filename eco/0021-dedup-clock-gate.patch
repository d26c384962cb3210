burst_dedup: the kept frames are clocked through a clock gate

Reason: the four banks of 16 entries and the slot phase shifted in every
cycle, and in the top's sign-off power analysis the filter drew about
9.8 mW, which took the top's static VDD drop over its limit. The filter
works only during a check (64 cycles) and while a write waits for its
slot. The banks and the phase now take their clock from one instance of
clock_gate, enabled while a check runs or a write is pending. Its test
enable is scan_en, which the slice passes through burst_engine, so scan
shift clocks every flop of the banks as before.

A check moves the phase by four whole turns, so the phase rests at
fill_slot and every write lands in the cycle after its insert, where it
waited up to 15 cycles before. No check starts within 15 cycles of an
insert, so every check compares the same entries as before and the
frames, jobs and dup count at the slice's ports do not change.

--- a/rtl/burst_dedup.sv
+++ b/rtl/burst_dedup.sv
@@ -4,6 +4,7 @@
 module burst_dedup (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        check,
   input  logic        insert,
   input  logic [15:0] crc,
@@ -31,13 +32,12 @@
   localparam int ENTRY_BITS = 16 + START_BITS + 7;
 
   // ------------------------------------------------------------------ kept frames
-  // Each bank shifts by one entry every cycle, without an enable, which
-  // saves a multiplexer on every bit. A frame is written over the oldest
-  // entry as that entry leaves its bank's tail, up to DEPTH - 1 cycles after
-  // the insert, and the engine holds the frame's fields until its next
-  // decode. Scan stitching never splits a run of flops that feed only one
-  // another, and banks of 16 keep these runs shorter than the 32 of the
-  // candidate table.
+  // Each bank shifts by one entry on every edge of bank_clk, without an
+  // enable, which saves a multiplexer on every bit. A frame is written over
+  // the oldest entry as that entry leaves its bank's tail, and the engine
+  // holds the frame's fields until its next decode. Scan stitching never
+  // splits a run of flops that feed only one another, and banks of 16 keep
+  // these runs shorter than the 32 of the candidate table.
   logic [ENTRY_BITS-1:0] incoming;
   logic [ENTRY_BITS-1:0] tail [BANKS];
   logic [SLOT_BITS-1:0]  phase;
@@ -45,10 +45,25 @@
   logic [BANK_BITS-1:0]  fill_bank;
   logic                  pending;
   logic                  write;
+  logic                  checking;
+  logic                  bank_clk;
 
   assign incoming = {crc, seq[START_BITS-1:0], bin};
   assign write    = pending && phase == fill_slot;
 
+  // bank clock
+  // The banks and the phase turn only while a check runs or a write waits.
+  // A check turns them by four whole turns, so the phase rests at fill_slot
+  // and a frame is written in the cycle after its insert, not up to 15
+  // cycles later. The cycles of check and insert move no entry, so the
+  // enable is taken from registers alone.
+  clock_gate u_bank_gate (
+    .clk         (clk),
+    .enable      (checking || pending),
+    .test_enable (scan_en),
+    .gated_clk   (bank_clk)
+  );
+
   // An entry is compared only once written, but the entries are reset all
   // the same, because an unknown entry would rotate through every register
   // of its bank in a four-state simulation and leave equivalence no state
@@ -56,7 +71,7 @@
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic [ENTRY_BITS-1:0] kept [DEPTH];
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge bank_clk or negedge rst_n) begin
       if (!rst_n) begin
         for (int k = 0; k < DEPTH; k++) begin
           kept[k] <= '0;
@@ -72,14 +87,20 @@
     assign tail[b] = kept[DEPTH-1];
   end
 
+  always_ff @(posedge bank_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= '0;
+    end else begin
+      phase <= (phase == SLOT_BITS'(DEPTH - 1)) ? '0 : phase + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      phase     <= '0;
       fill_slot <= '0;
       fill_bank <= '0;
       pending   <= 1'b0;
     end else begin
-      phase <= (phase == SLOT_BITS'(DEPTH - 1)) ? '0 : phase + 1'b1;
       if (insert) begin
         pending <= 1'b1;
       end else if (write) begin
@@ -126,7 +147,6 @@
   // takes ENTRIES cycles.
   logic [SLOT_BITS-1:0]  turns;
   logic [BANK_BITS-1:0]  probe_bank;
-  logic                  checking;
   logic [COUNT_BITS-1:0] fill_index;
   logic [COUNT_BITS-1:0] probe_index;
   logic [COUNT_BITS:0]   age_wrapped;
--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   input  logic [1:0]             cfg_iter_limit,
   input  logic                   jobs_enable,
   input  logic                   trk_valid,
@@ -624,6 +625,7 @@
   burst_dedup u_dedup (
     .clk       (clk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .check     (state == DUP_START),
     .insert    (state == SEND && fr_valid && fr_ready && fr_last),
     .crc       (framer_crc),
--- a/rtl/unbrx_slice.sv
+++ b/rtl/unbrx_slice.sv
@@ -480,6 +480,7 @@
   burst_engine u_burst (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .cfg_iter_limit  (cfg_iter_limit),
     .jobs_enable     (jobs_enable),
     .trk_valid       (trk_valid),
