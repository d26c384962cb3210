Cancel jobs hold their columns from first_seq until the rescan starts

Reason: the rescan that a complete job requests reads every column from
first_seq, but pwr_job held only the column it worked on or would resume
from (column_seq), held nothing while its rescan request waited for
track_search, and dropped a saved job only when column_seq was
overwritten. Ingest runs up to 255 columns ahead of a job, so the columns
that the job had left were replaced before its rescan read them. The bench
run +test=rescan_lap (a 168-bit frame from column 3, 48-bit frames from
columns 200 and 264, VDD_SW on) fails with "complete job 0 (columns 3 to
172) reported after ingest took 42880 samples, up to column 334", and the
rescan then sends the frame from column 264 again, at pass 1 with start
column 8. In +test=rescan_power, where columns 259 to 334 arrive while
VDD_SW is off, the job resumes at column 103 and completes with the same
second frame, and the overlap case's two rescans read columns that columns
258 to 339 had replaced. A running job now holds from first_seq while no
power-down is pending, and a complete job holds from first_seq, whatever the
power state, until track_search takes its rescan and holds the columns
itself. The guard keeps the column before first_seq for jobs as it does for
candidates, because the burst engine reads that column for a rescan track
that starts at first_seq. A queued, running or saved job is dropped, with
no rescan, once that column is overwritten. Both new runs and the runs of
design.json pass, and overlap counts one duplicate, because its second
rescan now reads the true columns 60 to 83 and finds the frame under the
first burst again.
--- a/rtl/burst_job_queue.sv
+++ b/rtl/burst_job_queue.sv
@@ -60,15 +60,16 @@
   assign accept = push & (~full | pop);
 
   // ------------------------------------------------------------------ overwrite check
-  // Column first_seq is overwritten when ingest opens first_seq + 256; the upper
-  // bound keeps an opened sequence that is still behind the job from matching.
+  // The column before first_seq, which the tracks of the job's rescan read, is
+  // overwritten when ingest opens first_seq + 255. The upper bound keeps an
+  // opened sequence that is still behind the job from matching.
   logic [15:0] age     [JOB_SLOTS];
   logic        overrun [JOB_SLOTS];
 
   always_comb begin
     for (int k = 0; k < JOB_SLOTS; k++) begin
       age[k]     = col_open_seq - slot_first_seq[k];
-      overrun[k] = col_open_valid && slot_valid[k] && !age[k][15] && age[k][14:8] != 7'd0;
+      overrun[k] = col_open_valid && slot_valid[k] && !age[k][15] && age[k][14:0] >= 15'd255;
     end
   end
 
--- a/rtl/pwr_ctrl.sv
+++ b/rtl/pwr_ctrl.sv
@@ -175,6 +175,7 @@
     .rst_n           (rst_n),
     .pop_enable      (jobs_enable),
     .issue_enable    (issue_enable),
+    .hold_enable     (hold_enable),
     .abort_request   (abort_request),
     .column_active   (column_active),
     .hold_valid      (job_hold_valid),
@@ -245,10 +246,10 @@
   // Jobs hold the ring only while no power-down is pending, to keep a long
   // power-off from stalling ingest. A domain reset or the clamps alone keep the
   // holds, because a job waiting for the partition would otherwise lose its
-  // columns to ingest. A column already in flight keeps its hold until it
-  // completes, because it is still reading and writing the ring.
+  // columns to ingest. pwr_job gates its own hold in the same way, except for
+  // a column in flight and a complete job waiting for its rescan.
   assign hold_enable   = !pwr_req && !pwr_ack;
-  assign own_hold      = job_hold_valid && (hold_enable || column_active);
+  assign own_hold      = job_hold_valid;
   assign queue_hold    = jq_hold_valid && hold_enable;
   assign hold_distance = jq_hold_seq - job_hold_seq;
   assign queue_older   = (hold_distance >= 16'h8000);
--- a/rtl/pwr_job.sv
+++ b/rtl/pwr_job.sv
@@ -9,6 +9,7 @@
 
   input  logic                   pop_enable,
   input  logic                   issue_enable,
+  input  logic                   hold_enable,
   input  logic                   abort_request,
   output logic                   column_active,
   output logic                   hold_valid,
@@ -124,12 +125,13 @@
   assign column_done   = finish_column;
 
   // ------------------------------------------------------------------ overwrite check
-  // A column opened 256 to 32767 sequence numbers after the oldest column still
-  // needed has overwritten it. Checking every opening keeps a long power-off
-  // from hiding the overwrite behind a sequence number wrap.
-  assign open_reference = (state == IDLE) ? jq_first_seq : column_seq;
+  // The rescan reads every column from first_seq, and its tracks read the
+  // column before, so a job is lost once a column 255 to 32767 sequence
+  // numbers after first_seq opens. Checking every opening keeps a long
+  // power-off from hiding the overwrite behind a sequence number wrap.
+  assign open_reference = (state == IDLE) ? jq_first_seq : first_seq;
   assign open_distance  = col_open_seq - open_reference;
-  assign overwritten    = col_open_valid && (open_distance >= 16'd256) && (open_distance < 16'h8000);
+  assign overwritten    = col_open_valid && (open_distance >= 16'd255) && (open_distance < 16'h8000);
 
   assign drop_count_next = (job_drop_count == 8'hff) ? 8'hff : job_drop_count + 8'd1;
 
@@ -232,6 +234,10 @@
             job_mask_first <= 7'd0;
             job_mask_last  <= (next_is_last && job_sym_split != 7'd0) ? job_sym_split - 7'd1 : 7'd127;
             state          <= (columns_left == 8'd1) ? REPORT : ISSUE;
+            if (columns_left == 8'd1 && dropped) begin
+              status         <= JOB_DROPPED;
+              job_drop_count <= drop_count_next;
+            end
           end else if (abort_column) begin
             status       <= JOB_ABORTED;
             settle_count <= SETTLE_CYCLES;
@@ -338,7 +344,23 @@
   end
 
   // ------------------------------------------------------------------ overwrite guard hold
-  assign hold_valid = (state == PREPARE || state == ISSUE || state == BUSY) && !dropped;
-  assign hold_seq   = column_seq;
+  // A running job holds from first_seq only while no power-down is pending,
+  // so that a long power-off drops it instead of stalling ingest. A column in flight
+  // keeps the hold until it completes. A complete job can no longer be
+  // dropped, so it holds until track_search takes its rescan, whatever the
+  // power state, and track_search holds the columns from then on.
+  logic        job_hold;
+  logic        report_hold;
+  logic        own_hold;
+  logic [15:0] rescan_distance;
+
+  assign job_hold        = (state == PREPARE || state == ISSUE || state == BUSY) && !dropped
+                           && (hold_enable || column_active);
+  assign report_hold     = (state == REPORT) && (status == JOB_COMPLETE) && !rescan_sent;
+  assign own_hold        = job_hold || report_hold;
+  assign rescan_distance = first_seq - rs_first_seq;
+
+  assign hold_valid = own_hold || rs_valid;
+  assign hold_seq   = (rs_valid && (!own_hold || rescan_distance < 16'h8000)) ? rs_first_seq : first_seq;
 
 endmodule
--- a/rtl/ring_ctrl.sv
+++ b/rtl/ring_ctrl.sv
@@ -296,10 +296,11 @@
   end
 
   // The burst engine reads its window from one column before a track's first
-  // column, so the candidate hold of search also covers that column.
+  // column, so the candidate hold of search and the job holds, which stand
+  // for a rescan still to come, also cover that column.
   always_comb begin
     for (int h = 0; h < 4; h++)
-      hold_hit[h] = hold_valid_q[h] && (seq_q - hold_seq_q[h]) >= (h == 1 ? 16'd255 : 16'd256);
+      hold_hit[h] = hold_valid_q[h] && (seq_q - hold_seq_q[h]) >= ((h == 1 || h == 3) ? 16'd255 : 16'd256);
   end
 
   assign ing_guard = |hold_hit;
