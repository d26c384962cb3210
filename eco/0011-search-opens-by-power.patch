search_link: new candidates take the free entries in order of falling level

Reason: the interface datasheet (7.4) links the detections of a column in
order of falling log power, but with 31 of the 32 candidate entries held a
weak new detection at a low bin takes the last entry and a stronger one at
a higher bin in the same column is dropped. The serializer of track_search
hands the detections over in bin order, and the linker opens an entry for
whichever new detection reaches a free entry first. Its defer stack keeps
extension in power order but not the opening of entries. In the bench run
+test=open_order, 31 tones hold 31 entries when a 48-bit frame at amplitude
30 in bin 116 and a tone at level 165 in bin 71 start in column 5. The tone
takes the last entry, the frame's track opens five columns late, and
"frame 0 (column 5, bin 116, length 1, CRC 7c8b) not decoded", with ts_drop
6 where the reference model gives 4. With this change the linker holds the
weakest entry opened in the current column. A new detection that finds no
free entry and outranks it (a higher level, or at equal level the lower
bin) rides one 32-cycle turn of the table and changes places with each
entry of the column that it outranks, and the weakest of them is dropped.
Any other new detection that finds the table full is dropped at once, as
before. The open_order and open_pair cases then decode their frames with
ts_drop 4 and 1, and make check-link finds the open candidates, drops and
tracks of the model after every column under a full table. The other runs
of design.json pass unchanged, cycle for cycle, except resets_min, whose
random traffic drops detections and now ends with ts_drop 41, not 39.
The defer stack, four deep, also linked a run of more than five detections
two bins apart, each stronger than the one below and sharing a candidate
with it, five at a time from its lowest bin, so the rising runs of make
check-link held other candidates than the model and the bench case link_run
(midcol run) ended with ts_drop 2, not 1. Every deferred detection has a
candidate of its own one bin above it, so a run defers at most 32
detections, and the stack is now as deep as the table.

--- a/rtl/search_link.sv
+++ b/rtl/search_link.sv
@@ -46,7 +46,16 @@
     return $signed(a - b) < 16'sd0;
   endfunction
 
-  localparam int DEPTH = 4;
+  // link order of two detections of a column, the lower bin first at equal level
+  function automatic logic outranks(input logic [7:0] level, input logic [6:0] bin,
+                                    input logic [7:0] other_level, input logic [6:0] other_bin);
+    return level > other_level || (level == other_level && bin < other_bin);
+  endfunction
+
+  // Every deferred detection has a candidate of its own set one bin above
+  // it, so a run defers at most as many detections as the table holds.
+  localparam int DEPTH      = N;
+  localparam int COUNT_BITS = $clog2(DEPTH + 1);
 
   // ------------------------------------------------------------------ detection registers
   logic       next_valid;
@@ -120,20 +129,30 @@
   logic           want_open;
   logic           any_free;
   logic           alloc;
+  logic           full_open;
+  logic           start_turn;
+  logic           turning;
+  logic           turn_end;
+  logic           carrying;
+  logic           swap;
+  logic           place;
+  logic           weakest_valid;
+  logic [7:0]     weakest_level;
+  logic [6:0]     weakest_bin;
   logic           drop;
   logic           pend_finish;
   logic           push;
   logic           pop;
   logic           next_consume;
   logic [7:0]     stack [DEPTH];
-  logic [2:0]     stack_count;
+  logic [COUNT_BITS-1:0] stack_count;
 
   assign at_any       = |hit_at;
   assign below_any    = |hit_below;
   assign above_any    = |hit_above;
   assign both         = below_any & above_any;
-  assign stack_full   = stack_count == 3'(DEPTH);
-  assign link_step    = ~aging & pend_valid & next_valid;
+  assign stack_full   = stack_count == COUNT_BITS'(DEPTH);
+  assign link_step    = ~aging & ~turning & pend_valid & next_valid;
   assign defer        = ~pend_popped & ~stack_full & above_any & ~next_end
                         && {1'b0, next_bin} == {1'b0, pend_bin} + 8'd2 && next_level > pend_level;
   assign act          = link_step & ~defer & (at_any | ~both | pref_done);
@@ -143,11 +162,13 @@
   assign want_open    = act & ~at_any & ~below_any & ~above_any;
   assign any_free     = |free;
   assign alloc        = want_open & any_free & free[0];
-  assign drop         = want_open & ~any_free;
+  assign full_open    = want_open & ~any_free;
+  assign start_turn   = full_open & weakest_valid & outranks(pend_level, pend_bin, weakest_level, weakest_bin);
+  assign drop         = (full_open & ~start_turn) | (turn_end & carrying & ~place);
   assign extend       = (extend_at & hit_at[0]) | (extend_below & hit_below[0]) | (extend_above & hit_above[0]);
-  assign pend_finish  = (want_open & ~(any_free & ~free[0])) | extend;
+  assign pend_finish  = alloc | (full_open & ~start_turn) | extend | turn_end;
   assign push         = link_step & defer;
-  assign pop          = pend_finish & (stack_count != 3'd0);
+  assign pop          = pend_finish & (stack_count != '0);
   assign next_consume = push | (pend_finish & ~pop & ~next_end) | (~aging & ~pend_valid & next_valid);
   assign in_ready     = ~next_valid | next_consume;
 
@@ -166,6 +187,9 @@
   end
 
   // A popped detection sits two bins below the one that has just linked.
+  // A swap during a turn overwrites pend_bin. No pop follows a turn,
+  // because a detection with a deferred one below it shares a candidate
+  // with that one and so never opens an entry.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pend_valid    <= 1'b0;
@@ -195,22 +219,25 @@
       pend_level    <= next_level;
     end else if (pend_finish) begin
       pend_valid    <= 1'b0;
+    end else if (swap) begin
+      pend_bin      <= stage[0].bin_first;
+      pend_level    <= stage[0].length;
     end
   end
 
   // ------------------------------------------------------------------ deferred detections
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stack_count <= 3'd0;
+      stack_count <= '0;
       for (int i = 0; i < DEPTH; i++)
         stack[i] <= 8'd0;
     end else if (push) begin
-      stack_count <= stack_count + 3'd1;
+      stack_count <= stack_count + 1'b1;
       stack[0]    <= pend_level;
       for (int i = 1; i < DEPTH; i++)
         stack[i] <= stack[i - 1];
     end else if (pop) begin
-      stack_count <= stack_count - 3'd1;
+      stack_count <= stack_count - 1'b1;
       for (int i = 0; i < DEPTH - 1; i++)
         stack[i] <= stack[i + 1];
     end
@@ -268,6 +295,64 @@
     end
   end
 
+  // ------------------------------------------------------------------ full table
+  // Entries opened in this column must hold its strongest new detections,
+  // which reach the linker in bin order. A new detection that finds no
+  // free entry and outranks the weakest one opened in this column rides
+  // one turn of the table and changes places with every such entry that it
+  // outranks, so the weakest of them all is left over and dropped. A free
+  // entry that comes round during the turn, one handed over as the turn
+  // starts, takes the carried detection instead.
+  logic       head_fresh;
+  logic       note;
+  logic [7:0] note_level;
+  logic [6:0] note_bin;
+  logic [4:0] turn_count;
+
+  assign head_fresh = stage[0].state == ENTRY_OPEN && stage[0].first_seq == col_seq && stage[0].pass == col_pass;
+  assign swap       = turning & carrying & head_fresh & outranks(pend_level, pend_bin, stage[0].length, stage[0].bin_first);
+  assign place      = turning & carrying & free[0];
+  assign turn_end   = turning && turn_count == 5'd31;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      turning    <= 1'b0;
+      turn_count <= 5'd0;
+      carrying   <= 1'b0;
+    end else if (start_turn) begin
+      turning    <= 1'b1;
+      turn_count <= 5'd0;
+      carrying   <= 1'b1;
+    end else if (turning) begin
+      turn_count <= turn_count + 5'd1;
+      if (place)
+        carrying <= 1'b0;
+      if (turn_end)
+        turning <= 1'b0;
+    end
+  end
+
+  turn_pop : assert property (@(posedge clk) disable iff (!rst_n) !(turn_end && stack_count != '0));
+
+  // weakest entry opened in this column, found again over each turn
+  assign note       = alloc | (turning & (swap | place | head_fresh));
+  assign note_level = (turning & head_fresh & ~swap) ? stage[0].length : pend_level;
+  assign note_bin   = (turning & head_fresh & ~swap) ? stage[0].bin_first : pend_bin;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weakest_valid <= 1'b0;
+      weakest_level <= 8'd0;
+      weakest_bin   <= 7'd0;
+    end else if (col_done || start_turn) begin
+      weakest_valid <= 1'b0;
+    end else if (note && (!weakest_valid || outranks(weakest_level, weakest_bin, note_level, note_bin))) begin
+      weakest_valid <= 1'b1;
+      weakest_level <= note_level;
+      weakest_bin   <= note_bin;
+    end
+  end
+
   // ------------------------------------------------------------------ column end
   logic start_aging;
 
@@ -344,7 +429,7 @@
   end
 
   always_comb begin
-    if (alloc)
+    if (alloc || swap || place)
       head_next = fresh;
     else if (extend)
       head_next = extended;
