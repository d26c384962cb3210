host_if: each half of the frame FIFO is cleared at an edge of its own clock

Reason: a reset of one side cleared the other side's half of the frame FIFO
through that half's asynchronous clears (wr_rst_n = core_rst_n &
host_rst_core_n, rd_rst_n = host_rst_n & core_rst_host_n), so wr_up,
wr_full, rd_up, rd_empty and the FIFO words changed in the middle of a cycle
of the other clock while host_arbiter, the burst engine and host_stream
sampled them. make check-resets lists these clears as driven from the other
clock's reset, and make check-fifo-reset-bad, which runs host_if with cell
delays and sweeps each reset through the last 3 ns before an edge of the
other clock, sees both faults of the interface datasheet's section 3: after
a host reset a frame arrives without its header ("record starts with beat
a00102ad"), and after a core reset m_axis offers partly cleared beats ("beat
5 of record 482 of 7 beats is a00001e2"). Each side's reset now reaches the
other clock through a two-stage synchronizer that only that clock's reset
clears, and the half is cleared synchronously from it. The links (wr_up,
rd_up) close in the cycle in which the other side's reset is seen, one edge
before the clear. The FIFO words lose their reset, so the host reads the
words already written until its half is cleared, and they are written
through a copy of the write pointer that the core reset does not clear.
After the change check-resets lists no FIFO register, check-fifo-reset
passes, and the bench runs resets, resets_min, backpressure, single and
workload pass.

--- a/rtl/host_arbiter.sv
+++ b/rtl/host_arbiter.sv
@@ -47,9 +47,10 @@
   logic       accept;
 
   // ------------------------------------------------------------------ FIFO link state
-  // wr_up falls at once with a FIFO reset and closes the ports in that cycle.
-  // The synchronized copy rises two cycles after wr_up, which settles the
-  // discard flag before the first transfer after a reset.
+  // wr_up falls with a core reset, or at the edge at which a host reset is
+  // seen, and closes the ports in that cycle. The synchronized copy rises two
+  // cycles after wr_up, which settles the discard flag before the first
+  // transfer after a reset.
   sync_bit u_link_sync (
     .clk   (clk),
     .rst_n (rst_n),
--- a/rtl/host_fifo.sv
+++ b/rtl/host_fifo.sv
@@ -4,6 +4,7 @@
 module host_fifo (
   input  logic        clk_core,
   input  logic        wr_rst_n,
+  input  logic        wr_peer_up,
   input  logic        wr_en,
   input  logic [32:0] wr_data,
   output logic        wr_full,
@@ -12,6 +13,7 @@
 
   input  logic        clk_host,
   input  logic        rd_rst_n,
+  input  logic        rd_peer_up,
   input  logic        rd_en,
   output logic [32:0] rd_data,
   output logic        rd_empty,
@@ -29,6 +31,8 @@
   logic [4:0]  wr_count;
   logic        push;
   logic        wr_alive;
+  logic        rd_alive_core;
+  logic [3:0]  wr_addr;
 
   logic [4:0]  rd_bin;
   logic [4:0]  rd_gray;
@@ -37,6 +41,7 @@
   logic [4:0]  wr_gray_host;
   logic        pop;
   logic        rd_alive;
+  logic        wr_alive_host;
 
   // ------------------------------------------------------------------ write pointer
 
@@ -50,6 +55,11 @@
       wr_gray  <= '0;
       wr_full  <= 1'b0;
       wr_alive <= 1'b0;
+    end else if (!wr_peer_up) begin
+      wr_bin   <= '0;
+      wr_gray  <= '0;
+      wr_full  <= 1'b0;
+      wr_alive <= 1'b0;
     end else begin
       wr_bin   <= wr_bin_next;
       wr_gray  <= wr_gray_next;
@@ -78,14 +88,16 @@
   assign wr_room_two = (wr_count <= 5'd14);
 
   // ------------------------------------------------------------------ storage
-  always_ff @(posedge clk_core or negedge wr_rst_n) begin
-    if (!wr_rst_n) begin
-      for (int entry = 0; entry < 16; entry++)
-        entries[entry] <= '0;
-    end else if (push) begin
-      entries[wr_bin[3:0]] <= wr_data;
-    end
-  end
+  // The words have no reset, because the host side may still read them for
+  // a few clk_host cycles after a core reset. The write address is a copy of
+  // wr_bin that the core reset does not clear, so a write cut by that reset
+  // lands only in the free word at the old address.
+  always_ff @(posedge clk_core)
+    wr_addr <= wr_peer_up ? wr_bin_next[3:0] : 4'd0;
+
+  always_ff @(posedge clk_core)
+    if (push)
+      entries[wr_addr] <= wr_data;
 
   // ------------------------------------------------------------------ read pointer
   assign pop          = rd_en && !rd_empty;
@@ -98,6 +110,11 @@
       rd_gray  <= '0;
       rd_empty <= 1'b1;
       rd_alive <= 1'b0;
+    end else if (!rd_peer_up) begin
+      rd_bin   <= '0;
+      rd_gray  <= '0;
+      rd_empty <= 1'b1;
+      rd_alive <= 1'b0;
     end else begin
       rd_bin   <= rd_bin_next;
       rd_gray  <= rd_gray_next;
@@ -122,14 +139,19 @@
     .clk   (clk_core),
     .rst_n (wr_rst_n),
     .d     (rd_alive),
-    .q     (wr_up)
+    .q     (rd_alive_core)
   );
 
   sync_bit u_wr_alive_sync (
     .clk   (clk_host),
     .rst_n (rd_rst_n),
     .d     (wr_alive),
-    .q     (rd_up)
+    .q     (wr_alive_host)
   );
 
+  // Each link closes in the cycle in which the other side's reset is seen,
+  // one edge before the half is cleared.
+  assign wr_up = rd_alive_core && wr_peer_up;
+  assign rd_up = wr_alive_host && rd_peer_up;
+
 endmodule
--- a/rtl/host_if.sv
+++ b/rtl/host_if.sv
@@ -31,10 +31,8 @@
   output logic        m_axis_tlast
 );
 
-  logic        host_rst_core_n;
-  logic        core_rst_host_n;
-  logic        wr_rst_n;
-  logic        rd_rst_n;
+  logic        host_up_core;
+  logic        core_up_host;
 
   logic        wr_en;
   logic [32:0] wr_data;
@@ -47,25 +45,25 @@
   logic        rd_empty;
   logic        rd_up;
 
-  // ------------------------------------------------------------------ FIFO resets
-  // Each reset also clears the other half, so both pointers restart together.
-  reset_sync u_host_into_core (
-    .clk       (clk_core),
-    .rst_in_n  (host_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (host_rst_core_n)
+  // ------------------------------------------------------------------ other side's reset
+  // Each half is cleared at an edge of its own clock when the other side is
+  // in reset. The synchronizers are cleared by their own side's reset only,
+  // and are not bypassed in test mode, so no reset of one clock reaches a
+  // clear pin of the other.
+  sync_bit u_host_into_core (
+    .clk   (clk_core),
+    .rst_n (core_rst_n),
+    .d     (host_rst_n),
+    .q     (host_up_core)
   );
 
-  reset_sync u_core_into_host (
-    .clk       (clk_host),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_rst_host_n)
+  sync_bit u_core_into_host (
+    .clk   (clk_host),
+    .rst_n (host_rst_n),
+    .d     (core_rst_n),
+    .q     (core_up_host)
   );
 
-  assign wr_rst_n = core_rst_n & host_rst_core_n;
-  assign rd_rst_n = host_rst_n & core_rst_host_n;
-
   // ------------------------------------------------------------------ core side
   host_arbiter u_arbiter (
     .clk         (clk_core),
@@ -96,14 +94,16 @@
   // ------------------------------------------------------------------ frame FIFO
   host_fifo u_fifo (
     .clk_core    (clk_core),
-    .wr_rst_n    (wr_rst_n),
+    .wr_rst_n    (core_rst_n),
+    .wr_peer_up  (host_up_core),
     .wr_en       (wr_en),
     .wr_data     (wr_data),
     .wr_full     (wr_full),
     .wr_room_two (wr_room_two),
     .wr_up       (wr_up),
     .clk_host    (clk_host),
-    .rd_rst_n    (rd_rst_n),
+    .rd_rst_n    (host_rst_n),
+    .rd_peer_up  (core_up_host),
     .rd_en       (rd_en),
     .rd_data     (rd_data),
     .rd_empty    (rd_empty),
