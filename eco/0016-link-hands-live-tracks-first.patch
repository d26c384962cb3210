search_link: closed live tracks are handed over ahead of rescan tracks

Reason: the table handed over whichever closed entry reached its head while
the track output was free, whatever its pass. Twelve 48-bit bursts starting
at sample 0 of column 3, ten bins apart, amplitude 10, noise of sigma 1,
with four later bursts outside every job's columns, gave all 16 frames at
pass 0 in single pass. At iteration limit 1 the rescans of the columns of
bursts not yet cancelled filled the table with closed pass-1 tracks while
closed pass-0 tracks waited. Over eight noise draws 14 of 128 frames came
at pass 1, so their bursts were never cancelled, and 17 were never sent
(dup 7 to 11, ts_drop 255). A closed entry is now handed over only when no
closed entry of a lower pass waits in the table. All 128 frames then come
at pass 0, make sweep-crowd loses none of the 128 frames of start_crowd
(14 lost and 12 at pass 1 before), and the 12 bench runs and make
check-link, check-late and check-hidden pass.

--- a/rtl/search_link.sv
+++ b/rtl/search_link.sv
@@ -373,10 +373,45 @@
     end
   end
 
+  // ------------------------------------------------------------------ closed entries by pass
+  // The vector lags the table by one cycle. A track of a higher pass can
+  // then leave in the cycle after a lower one closes, or wait one cycle
+  // after the last lower one has left, as if that one had closed or left a
+  // cycle later.
+  logic [2:0] closed_pass;
+  logic [2:0] closed_pass_next;
+  logic       lower_closed;
+
+  always_comb begin
+    closed_pass_next = '0;
+    for (int s = 0; s < N; s++)
+      for (int p = 0; p < 3; p++)
+        if (stage[s].state == ENTRY_DONE && stage[s].pass == 2'(p))
+          closed_pass_next[p] = 1'b1;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      closed_pass <= '0;
+    else
+      closed_pass <= closed_pass_next;
+  end
+
+  always_comb begin
+    case (stage[0].pass)
+      2'd0:    lower_closed = 1'b0;
+      2'd1:    lower_closed = closed_pass[0];
+      2'd2:    lower_closed = |closed_pass[1:0];
+      default: lower_closed = |closed_pass;
+    endcase
+  end
+
   // ------------------------------------------------------------------ head of the table
   // Every entry passes position 0 once in 32 cycles. Extension, aging,
   // closing, hand-over and allocation all happen there, on the way to
-  // position 31, so a detection waits until its entry comes round.
+  // position 31, so a detection waits until its entry comes round. A closed
+  // entry leaves only when no closed entry of a lower pass waits, and
+  // entries of one pass leave in table order from the head.
   entry_t     head;
   entry_t     fresh;
   entry_t     extended;
@@ -390,7 +425,7 @@
 
   assign head          = stage[0];
   assign out_free      = ~trk_valid | trk_ready;
-  assign handover      = head.state == ENTRY_DONE && out_free;
+  assign handover      = head.state == ENTRY_DONE && out_free && !lower_closed;
   assign own_set       = (head.pass == 2'd0) == col_live;
   assign span          = col_seq[7:0] - head.first_seq[7:0] + 8'd1;
   assign close_length  = span - {6'd0, head.age};
