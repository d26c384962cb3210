burst_engine: a frame whose job is queued waits for a free queue slot

Reason: a frame was sent even when the cancel job queue of four was full,
and its job was dropped and counted in jq_full. A decode takes about
11,600 cycles and a job of a 48-bit burst about 32,000, so twelve 48-bit
bursts that start together, ten bins apart, at iteration limit 1 (the
testbench case handover) had 6 of their 16 jobs dropped, and those bursts
were never cancelled while single pass decodes every one of them. The
engine now holds a frame whose job would be queued until the queue has a
free slot, so every job of the case runs. While it waits it holds its
track's columns as before. A frame whose record ends while pwr_req or
pwr_ack is high queues no job and does not wait.

--- a/rtl/burst_engine.sv
+++ b/rtl/burst_engine.sv
@@ -114,7 +114,7 @@
   // ------------------------------------------------------------------ sequencer
   typedef enum logic [4:0] {
     IDLE, LOAD, ACQ_START, ACQ_RUN, ACQ_SOLVE, DEC_START, DEC_RUN, DEC_DRAIN, DEC_SOLVE,
-    EDGE_START, EDGE_RUN, FIT_START, FIT_RUN, FIT_SUM, FIT_SCALE, DUP_START, DUP_WAIT, SEND, FINISH
+    EDGE_START, EDGE_RUN, FIT_START, FIT_RUN, FIT_SUM, FIT_SCALE, DUP_START, DUP_WAIT, QUEUE_WAIT, SEND, FINISH
   } state_t;
 
   state_t      state;
@@ -173,6 +173,9 @@
   logic [4:0]  beat;
   logic [4:0]  beat_last;
   logic        job_push;
+  logic        job_wanted;
+  logic        queue_open;
+  logic        jobs_full;
 
   logic [7:0]  acq_columns;
   logic [14:0] dec_count;
@@ -375,10 +378,15 @@
               end
               state <= FINISH;
             end else begin
-              state <= SEND;
+              state <= QUEUE_WAIT;
             end
           end
         end
+        QUEUE_WAIT : begin
+          if (queue_open) begin
+            state <= SEND;
+          end
+        end
         SEND : begin
           if (fr_valid && fr_ready && fr_last) begin
             state <= FINISH;
@@ -656,7 +664,7 @@
       fr_valid <= 1'b0;
       fr_data  <= '0;
       fr_last  <= 1'b0;
-    end else if (state == DUP_WAIT && dedup_done && !dedup_hit) begin
+    end else if (state == QUEUE_WAIT && queue_open) begin
       beat     <= '0;
       fr_valid <= 1'b1;
       fr_data  <= {REC_FRAME, track_pass, 2'b00, 3'b000, framer_length, ref_seq};
@@ -892,8 +900,12 @@
   end
 
   // ------------------------------------------------------------------ job queue
-  assign job_push = state == SEND && fr_valid && fr_ready && fr_last
-                    && track_pass < cfg_iter_limit && jobs_enable;
+  // A frame whose job will be queued is held until the queue has a free
+  // slot, so a crowd of bursts is cancelled in full. Only this engine fills
+  // the queue, so the slot is still free at the frame's last beat.
+  assign job_wanted = track_pass < cfg_iter_limit && jobs_enable;
+  assign queue_open = !job_wanted || !jobs_full;
+  assign job_push   = state == SEND && fr_valid && fr_ready && fr_last && job_wanted;
 
   burst_job_queue u_jobs (
     .clk               (clk),
@@ -923,7 +935,8 @@
     .jq_dropped        (jq_dropped),
     .jq_hold_valid     (jq_hold_valid),
     .jq_hold_seq       (jq_hold_seq),
-    .jq_full_count     (jq_full_count)
+    .jq_full_count     (jq_full_count),
+    .full              (jobs_full)
   );
 
   // ------------------------------------------------------------------ oldest column held
--- a/rtl/burst_job_queue.sv
+++ b/rtl/burst_job_queue.sv
@@ -31,7 +31,8 @@
   output logic                   jq_dropped,
   output logic                   jq_hold_valid,
   output logic [15:0]            jq_hold_seq,
-  output logic [7:0]             jq_full_count
+  output logic [7:0]             jq_full_count,
+  output logic                   full
 );
 
   // ------------------------------------------------------------------ slots, a ring with the head at read_slot
@@ -51,7 +52,6 @@
   logic [1:0]  read_slot;
   logic [1:0]  write_slot;
   logic        pop;
-  logic        full;
   logic        accept;
   logic [7:0]  next_id;
 
