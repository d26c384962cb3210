pwr_ctrl: partition reset from a sampled pin, jobs wait for the synchronized reset

Reason: pwr_ctrl formed partition_usable, and from it the issue, abort and
hold enables, from the pwr_sw_rst_n pin, while the partition leaves its
reset two clk_core edges after the pin. A column issued at the edge after
the pin rose reached a partition still held in reset, and pwr_job waited in
BUSY for a job_done that never came, so the job, ingest and pwr_ack stopped.
In test mode the pin still gated the issue, although the partition follows
rst_core_n alone. The pin, a clk_core input with half a period outside the
slice, also drove the asynchronous clear of u_partition_reset, so the
partition's ring and waterfall requests were cleared at a time set by its
arrival, while the bank side and the waterfall take them with no other
qualifier. The read_latency assertion of cancel_subtract failed when
pwr_iso_en closed the clamps on reads of a partition still out of reset,
which the interface datasheet (section 9) allows. The bench runs
+test=reset_waiting, reset_idle, reset_held, reset_test_mode,
reset_between and clamp_early fail without this patch, with "partition
request changed 2.438 ns after a clk_core rise", "job 0 dropped although
VDD_SW was never off", "job 0: no summary record within 150000 cycles" and
"concurrent assertion failed" at read_latency. With this patch the pin is
sampled in a clk_core register, and the partition's reset is asserted from
it. The partition counts as open only while that register is high and its
synchronized reset is released. ring_ctrl takes no lease, access or write
strobe, wf_ctrl no rewrite and pwr_ctrl no job_done while it is closed, and
partition_usable follows it, so a job starts only on a partition out of
reset. Jobs keep their holds through a domain reset or closed clamps
without a power request, because a waiting job lost its first column to
ingest during a 16-cycle reset and was dropped. read_latency expects data
only for a read issued under a grant that is still high in the next cycle,
and unbrx_slice checks the exact return with the clamp and open state. The
partition's netlist is unchanged. The twelve bench runs of design.json and
the six new ones pass.

--- a/rtl/cancel_subtract.sv
+++ b/rtl/cancel_subtract.sv
@@ -195,7 +195,12 @@
 
   // ------------------------------------------------------------------ lease latency
   // The regenerated samples are timed for ring data four cycles after each read.
-  read_latency : assert property (@(posedge clk) disable iff (!rst_n) ring_rvalid == $past(ring_rd, 4));
+  // The clamps can close while the partition is out of reset, and the bank
+  // then takes no read. ring_gnt falls in the cycle after such a read, so a
+  // read returns exactly when the grant was high both as it was issued and
+  // in the cycle after.
+  read_latency : assert property (@(posedge clk) disable iff (!rst_n)
+    ring_rvalid == ($past(ring_rd && ring_gnt, 4) && $past(ring_gnt, 3)));
 
   // ------------------------------------------------------------------ residual into buffer 0
   // Each ring word fills two buffer words, point 2a in bits [31:0] and 2a+1 in [63:32], {Q, I}.
--- a/rtl/pwr_ctrl.sv
+++ b/rtl/pwr_ctrl.sv
@@ -38,6 +38,7 @@
 
   output logic                   cx_clk,
   output logic                   cx_rst_n,
+  output logic                   cx_open,
   output logic                   job_start,
   output logic [7:0]             job_col,
   output logic [15:0]            job_seq,
@@ -85,6 +86,7 @@
 
   logic        ack_next;
   logic        clock_enable;
+  logic        sw_rst_n_q;
   logic        partition_usable;
   logic        issue_enable;
   logic        abort_request;
@@ -104,11 +106,15 @@
   // pwr_ack rises once no column is in flight and falls in the cycle after
   // pwr_req falls. The partition clock stops with pwr_ack and runs again while
   // the domain reset is asserted, to let the partition reset with a clock.
+  // A job starts only once the partition's own reset has been released.
   assign ack_next         = pwr_req && (pwr_ack || !column_active);
-  assign partition_usable = !pwr_iso_en && pwr_sw_rst_n;
-  assign issue_enable     = !pwr_req && !pwr_ack && partition_usable;
+  assign partition_usable = !pwr_iso_en && cx_open;
   assign abort_request    = !partition_usable;
 
+  // No column is issued at the edge that samples the domain reset pin low,
+  // because the partition is cleared right after that edge.
+  assign issue_enable = !pwr_req && !pwr_ack && partition_usable && (pwr_sw_rst_n || test_mode);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pwr_ack      <= 1'b0;
@@ -117,7 +123,7 @@
     end else begin
       pwr_ack      <= ack_next;
       jobs_enable  <= !pwr_req && !ack_next;
-      clock_enable <= !ack_next || !pwr_sw_rst_n;
+      clock_enable <= !ack_next || (!pwr_sw_rst_n && !test_mode);
     end
   end
 
@@ -131,12 +137,19 @@
     .gated_clk   (cx_clk)
   );
 
-  // In test mode the partition takes the core reset port alone. The domain
-  // reset pin has only half a period at the port, which its path into the
-  // partition's reset tree cannot meet at the capture clock.
+  // The domain reset pin has half a period outside the slice, so it is sampled
+  // first and the partition's reset is asserted from that register. In test
+  // mode the partition takes the core reset port alone.
   logic partition_reset_n;
 
-  assign partition_reset_n = rst_core_n & (pwr_sw_rst_n | test_mode);
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      sw_rst_n_q <= 1'b0;
+    else
+      sw_rst_n_q <= pwr_sw_rst_n;
+  end
+
+  assign partition_reset_n = rst_core_n & (sw_rst_n_q | test_mode);
 
   reset_sync u_partition_reset (
     .clk       (clk),
@@ -145,6 +158,17 @@
     .rst_out_n (cx_rst_n)
   );
 
+  // The partition is open from the release of its reset until the edge that
+  // samples the pin low. Its requests are taken only while it is open,
+  // because the reset may clear them part way through a cycle.
+  assign cx_open = test_mode || (sw_rst_n_q && cx_rst_n);
+
+  // A column that ends as the pin is sampled low counts as aborted, because
+  // the reset may clear job_done and the returned state in that cycle.
+  logic column_finished;
+
+  assign column_finished = cx_job_done && cx_open;
+
   // ------------------------------------------------------------------ jobs
   pwr_job u_job (
     .clk             (clk),
@@ -181,7 +205,7 @@
     .job_phase       (job_phase),
     .job_amp         (job_amp),
     .cx_job_busy     (cx_job_busy),
-    .cx_job_done     (cx_job_done),
+    .cx_job_done     (column_finished),
     .cx_job_inc      (cx_job_inc),
     .cx_job_phase    (cx_job_phase),
     .cx_job_amp      (cx_job_amp),
@@ -218,10 +242,12 @@
   );
 
   // ------------------------------------------------------------------ overwrite guard hold
-  // Jobs hold the ring only while VDD_SW is on and no power-down is pending, to
-  // keep a long power-off from stalling ingest. A column already in flight keeps
-  // its hold until it completes, because it is still reading and writing the ring.
-  assign hold_enable   = !pwr_req && !pwr_ack && partition_usable;
+  // Jobs hold the ring only while no power-down is pending, to keep a long
+  // power-off from stalling ingest. A domain reset or the clamps alone keep the
+  // holds, because a job waiting for the partition would otherwise lose its
+  // columns to ingest. A column already in flight keeps its hold until it
+  // completes, because it is still reading and writing the ring.
+  assign hold_enable   = !pwr_req && !pwr_ack;
   assign own_hold      = job_hold_valid && (hold_enable || column_active);
   assign queue_hold    = jq_hold_valid && hold_enable;
   assign hold_distance = jq_hold_seq - job_hold_seq;
--- a/rtl/ring_ctrl.sv
+++ b/rtl/ring_ctrl.sv
@@ -27,6 +27,7 @@
   output logic        be_data_valid,
   output logic [63:0] be_data,
 
+  input  logic        cx_open,
   input  logic        cx_req,
   input  logic [7:0]  cx_col,
   input  logic        cx_rd,
@@ -105,11 +106,14 @@
   logic [BANKS-1:0] bank_busy;
   logic             cx_access;
 
-  assign cx_access = cx_rd | cx_wr;
+  // cx_open is low from the edge that samples the domain reset pin low until
+  // the partition is out of reset, while its requests may be cleared part way
+  // through a cycle.
+  assign cx_access = (cx_rd | cx_wr) & cx_open;
 
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      lease_now[b]      = cx_req && cx_col[7:5] == b[2:0];
+      lease_now[b]      = cx_req && cx_open && cx_col[7:5] == b[2:0];
       lease_gnt_next[b] = lease_now[b] & (lease_gnt[b] | (lease_bank[b] & ~bank_busy[b]));
     end
   end
@@ -126,7 +130,7 @@
       lease_bank   <= lease_now;
       lease_gnt    <= lease_gnt_next;
       cx_gnt       <= |lease_gnt_next;
-      cx_wr_strobe <= (|lease_gnt) & cx_wr;
+      cx_wr_strobe <= (|lease_gnt) & cx_wr & cx_open;
     end
   end
 
--- a/rtl/unbrx_slice.sv
+++ b/rtl/unbrx_slice.sv
@@ -207,6 +207,7 @@
   // ------------------------------------------------------------------ partition, unclamped side
   logic        cx_clk;
   logic        cx_rst_n;
+  logic        cx_open;
   logic        job_start;
   logic [7:0]  job_col;
   logic [15:0] job_seq;
@@ -314,6 +315,7 @@
     .be_word        (be_rd_word),
     .be_data_valid  (be_rd_data_valid),
     .be_data        (be_rd_data),
+    .cx_open        (cx_open),
     .cx_req         (cx_ring_req),
     .cx_col         (cx_ring_col),
     .cx_rd          (cx_ring_rd),
@@ -386,6 +388,7 @@
     .lf_col        (lf_wf_col),
     .lf_group      (lf_wf_group),
     .lf_data       (lf_wf_data),
+    .cx_open       (cx_open),
     .cx_valid      (cx_wf_valid),
     .cx_ready      (cx_wf_ready),
     .cx_col        (cx_wf_col),
@@ -550,6 +553,7 @@
     .col_open_seq    (col_open_seq),
     .cx_clk          (cx_clk),
     .cx_rst_n        (cx_rst_n),
+    .cx_open         (cx_open),
     .job_start       (job_start),
     .job_col         (job_col),
     .job_seq         (job_seq),
@@ -679,6 +683,12 @@
     .scan_out       (cx_scan_out)
   );
 
+  // ------------------------------------------------------------------ ring read return
+  // A partition read returns four cycles later when its bank takes it, under
+  // a lease grant with the clamps and the partition open.
+  ring_return : assert property (@(posedge clk_core) disable iff (!core_rst_n || test_mode)
+    cx_ring_rvalid == $past(cx_ring_rd && !cx_ring_wr && cx_ring_gnt && cx_open, 4));
+
   // ------------------------------------------------------------------ host interface
   host_if u_host (
     .clk_core      (clk_core),
--- a/rtl/wf_ctrl.sv
+++ b/rtl/wf_ctrl.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]                  lf_col,
   input  logic [3:0]                  lf_group,
   input  logic [63:0]                 lf_data,
+  input  logic                        cx_open,
   input  logic                        cx_valid,
   output logic                        cx_ready,
   input  logic [7:0]                  cx_col,
@@ -68,10 +69,12 @@
     .out_data  (lf_head)
   );
 
+  // The partition's rewrite is taken only while cx_open is high, because its
+  // domain reset may clear the request part way through a cycle.
   wf_request_buffer #(.WIDTH(76), .DEPTH(1)) u_cx_buffer (
     .clk       (clk),
     .rst_n     (rst_n),
-    .in_valid  (cx_valid),
+    .in_valid  (cx_valid && cx_open),
     .in_ready  (cx_ready),
     .in_data   ({cx_col, cx_group, cx_data}),
     .out_valid (cx_head_valid),
