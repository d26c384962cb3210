burst_job_queue: a job pushed after its column was replaced is dropped

Reason: the queue marked a job dropped only when a column opened while the
job was queued. A job whose start lies before its track's first column,
such as one of twelve bursts starting together whose start came out at
sample 127 of the column before, is pushed after ingest has already
replaced the column before its first column, because no unit held that
column. The job then completed with status 0 and its rescan read replaced
columns, against the interface datasheet, section 8.3. In a 640-column
case of twelve bursts at one sample the bench reported "complete job 0
(columns 2 to 51) reported after ingest took 33026 samples, up to column
258". The queue now keeps the newest column opened and marks a pushed job
dropped at once when that column lies 255 or more after the job's first
column.

--- a/rtl/burst_job_queue.sv
+++ b/rtl/burst_job_queue.sv
@@ -73,6 +73,27 @@
     end
   end
 
+  // A job whose start lies before its track can arrive after ingest has
+  // already replaced that column, so a push is checked against the newest
+  // column opened too.
+  logic        newest_valid;
+  logic [15:0] newest_seq;
+  logic [15:0] push_age;
+  logic        push_late;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      newest_valid <= 1'b0;
+      newest_seq   <= '0;
+    end else if (col_open_valid) begin
+      newest_valid <= 1'b1;
+      newest_seq   <= col_open_seq;
+    end
+  end
+
+  assign push_age  = (col_open_valid ? col_open_seq : newest_seq) - push_first_seq;
+  assign push_late = (col_open_valid || newest_valid) && !push_age[15] && push_age[14:0] >= 15'd255;
+
   // ------------------------------------------------------------------ slot write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,7 +135,7 @@
       for (int k = 0; k < JOB_SLOTS; k++) begin
         if (accept && 2'(k) == write_slot) begin
           slot_valid[k]   <= 1'b1;
-          slot_dropped[k] <= 1'b0;
+          slot_dropped[k] <= push_late;
         end else begin
           if (pop && 2'(k) == read_slot) begin
             slot_valid[k] <= 1'b0;
