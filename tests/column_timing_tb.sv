`timescale 1ns/1ps
// ============================================================================
// column_timing_tb.sv : ring write-back latency and live FFT column time
// ============================================================================
module column_timing_tb;

  localparam int STIM_MAX = 1 << 19;
  localparam int SEQ_MAX  = 1 << 16;
  localparam int BANKS    = 8;
  localparam int WATCHDOG = 600000;
  localparam int IDLE_END = 40000;

  // ------------------------------------------------------------------ run options
  string test_case    = "workload";
  string check        = "all";
  int    ring_edges   = 7;
  int    column_limit = 640;

  // ------------------------------------------------------------------ clocks and ports
  logic        clk_core      = 1'b0;
  logic        clk_host      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_host_n    = 1'b0;
  logic        pwr_sw_rst_n  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] s_axis_tdata  = 16'h0;
  logic        s_axis_tuser  = 1'b0;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        pwr_ack;
  logic [25:0] scan_out;
  logic        mbist_done;
  logic [14:0] mbist_fail;

  always #4.883 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #10 clk_host = ~clk_host;
  end

  unbrx_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pwr_req       (1'b0),
    .pwr_ack       (pwr_ack),
    .pwr_iso_en    (1'b0),
    .pwr_sw_rst_n  (pwr_sw_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (26'd0),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  longint edge_count = 0;

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // ------------------------------------------------------------------ stimulus
  // Beats are offered back to back, so the feed is limited only by
  // s_axis_tready.
  logic [31:0] meta [0:7];
  logic [16:0] stimulus [0:STIM_MAX-1];
  int          beats;
  int          next_beat = 0;
  bit          feed_on   = 1'b0;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready)
      next_beat <= next_beat + 1;
  end

  always @(negedge clk_core) begin
    s_axis_tvalid = feed_on && next_beat < beats;
    if (next_beat < beats)
      {s_axis_tuser, s_axis_tdata} = stimulus[next_beat];
  end

  // ------------------------------------------------------------------ records
  bit in_record  = 1'b0;
  int summaries  = 0;

  always @(posedge clk_host) begin
    if (m_axis_tvalid) begin
      if (!in_record && m_axis_tdata[31:28] == 4'h2)
        summaries <= summaries + 1;
      in_record <= !m_axis_tlast;
    end
  end

  // ------------------------------------------------------------------ ring read to write-back
  // The macro pins are read at the falling edge, before the rising edge at
  // which the bank samples them. A lease access is one that ring_ctrl took
  // for the partition in the cycle before, into the bank-side register.
  longint read_edge [BANKS][1024];
  bit     read_open [BANKS][1024];
  bit     lease_prev [BANKS];
  bit     lease_write_prev;
  int     pairs         = 0;
  int     bank_pairs [BANKS];
  int     latency_max   = 0;
  int     latency_min   = 1 << 30;
  int     latency_wrong = 0;
  int     orphan_writes = 0;
  string  first_wrong   = "";

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wire       men  = dut.u_ring.g_bank[b].u_bank.u_sram.u_macro.A_MEN;
    wire       wen  = dut.u_ring.g_bank[b].u_bank.u_sram.u_macro.A_WEN;
    wire       ren  = dut.u_ring.g_bank[b].u_bank.u_sram.u_macro.A_REN;
    wire [9:0] addr = dut.u_ring.g_bank[b].u_bank.u_sram.u_macro.A_ADDR;
    wire       take = dut.u_ring.cx_take[b];

    always @(negedge clk_core) begin
      int latency;
      if (lease_prev[b] && men && ren && !wen) begin
        read_edge[b][addr] = edge_count + 1;
        read_open[b][addr] = 1'b1;
      end
      if (lease_prev[b] && lease_write_prev && men && wen) begin
        if (!read_open[b][addr]) begin
          orphan_writes++;
        end else begin
          latency = int'(edge_count + 1 - read_edge[b][addr]);
          read_open[b][addr] = 1'b0;
          pairs++;
          bank_pairs[b]++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency != ring_edges) begin
            if (latency_wrong == 0)
              first_wrong = $sformatf("bank %0d address %0d: write %0d edges after its read, at edge %0d",
                                      b, addr, latency, edge_count + 1);
            latency_wrong++;
          end
        end
      end
      lease_prev[b] = take;
    end
  end

  always @(negedge clk_core)
    lease_write_prev <= dut.u_ring.cx_wr;

  // ------------------------------------------------------------------ live FFT column time
  // A column's time runs from the later of its own ingest completion and
  // the live FFT's previous column, so that columns queued behind a slower
  // transform are not charged for the wait.
  longint ingest_edge [SEQ_MAX];
  longint fft_edge    [SEQ_MAX];
  bit     ingest_seen = 1'b0;
  bit     fft_seen    = 1'b0;
  int     ingest_last = 0;
  int     fft_last    = 0;
  int     columns     = 0;
  int     column_max  = 0;
  int     column_max_seq;
  longint queued_max  = 0;
  int     over_limit  = 0;

  always @(negedge clk_core) begin
    int     seq;
    longint start;
    if (dut.ing_done_valid && (!ingest_seen || dut.ing_done_seq != 16'(ingest_last))) begin
      seq = ingest_seen ? (ingest_last + 1) % SEQ_MAX : int'(dut.ing_done_seq);
      for (; seq != (int'(dut.ing_done_seq) + 1) % SEQ_MAX; seq = (seq + 1) % SEQ_MAX)
        ingest_edge[seq] = edge_count;
      ingest_last = int'(dut.ing_done_seq);
      ingest_seen = 1'b1;
    end
    if (dut.lf_done_valid && (!fft_seen || dut.lf_done_seq != 16'(fft_last))) begin
      seq = fft_seen ? (fft_last + 1) % SEQ_MAX : int'(dut.lf_done_seq);
      for (; seq != (int'(dut.lf_done_seq) + 1) % SEQ_MAX; seq = (seq + 1) % SEQ_MAX) begin
        fft_edge[seq] = edge_count;
        start = ingest_edge[seq];
        if (fft_seen && fft_edge[(seq + SEQ_MAX - 1) % SEQ_MAX] > start)
          start = fft_edge[(seq + SEQ_MAX - 1) % SEQ_MAX];
        columns++;
        if (int'(edge_count - start) > column_max) begin
          column_max     = int'(edge_count - start);
          column_max_seq = seq;
        end
        if (edge_count - ingest_edge[seq] > queued_max)
          queued_max = edge_count - ingest_edge[seq];
        if (int'(edge_count - start) > column_limit)
          over_limit++;
      end
      fft_last = int'(dut.lf_done_seq);
      fft_seen = 1'b1;
    end
  end

  // ------------------------------------------------------------------ sequence
  initial begin
    int     failures;
    longint busy_edge;
    bit     check_ring;
    bit     check_column;

    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("check=%s", check));
    void'($value$plusargs("ring_edges=%d", ring_edges));
    void'($value$plusargs("column_limit=%d", column_limit));
    check_ring   = check == "all" || check == "ring";
    check_column = check == "all" || check == "column";

    $readmemh({"tests/cases/", test_case, "/meta.hex"}, meta);
    beats = int'(meta[0]);
    $readmemh({"tests/cases/", test_case, "/stim.hex"}, stimulus, 0, beats - 1);
    $display("case %s: %0d beats, iteration limit %0d", test_case, beats, meta[4]);

    repeat (40) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge clk_core);
    #2.0;
    pwr_sw_rst_n = 1'b1;
    repeat (16) @(posedge clk_core);
    feed_on = 1'b1;

    // Run until the stimulus is in, the live FFT has caught up, and neither
    // the partition nor m_axis has been busy for a while. The quiet time
    // covers a burst decode, which sends its frame before the job starts.
    busy_edge = 0;
    while (edge_count < WATCHDOG) begin
      @(posedge clk_core);
      if (dut.u_cancel.job_busy || m_axis_tvalid || next_beat < beats || !fft_seen || fft_last != ingest_last)
        busy_edge = edge_count;
      if (edge_count - busy_edge > IDLE_END)
        break;
    end

    failures = 0;
    if (edge_count >= WATCHDOG) begin
      $display("watchdog at edge %0d: %0d of %0d beats, %0d summaries", edge_count, next_beat, beats, summaries);
      failures++;
    end

    if (check_ring) begin
      $display("ring write-back: %0d lease words, largest %0d edges, smallest %0d, expected %0d",
               pairs, latency_max, (pairs > 0) ? latency_min : 0, ring_edges);
      for (int b = 0; b < BANKS; b++)
        if (bank_pairs[b] > 0)
          $display("ring write-back: bank %0d, %0d lease words", b, bank_pairs[b]);
      if (pairs < 32) begin
        $display("ring write-back: fewer than one column of lease words seen");
        failures++;
      end
      if (latency_wrong > 0) begin
        $display("ring write-back: %0d words off the latency, first %s", latency_wrong, first_wrong);
        failures++;
      end
      if (pairs > 0 && (latency_max > ring_edges || latency_max % 2 == 0)) begin
        $display("ring write-back: largest latency %0d is above %0d or even", latency_max, ring_edges);
        failures++;
      end
      if (orphan_writes > 0) begin
        $display("ring write-back: %0d lease writes without a read of their word", orphan_writes);
        failures++;
      end
    end

    if (check_column) begin
      $display("live FFT: %0d columns, largest column time %0d cycles (sequence %0d), limit %0d",
               columns, column_max, column_max_seq, column_limit);
      $display("live FFT: largest wait from ingest completion to done %0d cycles", queued_max);
      if (columns < 2) begin
        $display("live FFT: fewer than two columns done");
        failures++;
      end
      if (over_limit > 0) begin
        $display("live FFT: %0d columns above %0d cycles", over_limit, column_limit);
        failures++;
      end
    end

    $display("run: %0d edges, %0d beats, %0d cancel summaries", edge_count, next_beat, summaries);
    if (failures == 0)
      $display("TIMING PASS");
    else
      $error("TIMING FAIL: %0d findings", failures);
    $finish;
  end

endmodule
