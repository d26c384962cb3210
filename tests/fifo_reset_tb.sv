`timescale 1ns/1ps
// ============================================================================
// fifo_reset_tb.sv : frame records across resets near the other clock's edge
// ============================================================================
module fifo_reset_tb;

  localparam real         CORE_PERIOD  = 9.765625;
  localparam real         HOST_PERIOD  = 20.0;
  localparam real         OUTPUT_DELAY = 0.2;
  localparam real         INPUT_DELAY  = 0.3;
  localparam real         SETTLE       = 1.0;
  localparam int          CORE_RESET   = 16;
  localparam int          HOST_RESET   = 8;
  localparam logic [31:0] ABORT_BEAT   = {4'h5, 28'h0};

  int  resets    = 100;
  real offset_step = 0.03;
  int  seed      = 1;

  // ------------------------------------------------------------------ clocks
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
  end

  // ------------------------------------------------------------------ design
  // The resets stand for the outputs of the slice's reset synchronizers:
  // asserted at any time, released just after an edge of their own clock.
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        fr_valid   = 1'b0;
  logic        fr_ready;
  logic [31:0] fr_data    = '0;
  logic        fr_last    = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        pc_ready;
  logic        tr_ready;
  logic        rb_ready;

  host_if dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_host      (clk_host),
    .host_rst_n    (host_rst_n),
    .test_mode     (1'b0),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_data       (fr_data),
    .fr_last       (fr_last),
    .pc_valid      (1'b0),
    .pc_ready      (pc_ready),
    .pc_data       (32'h0),
    .pc_last       (1'b0),
    .tr_valid      (1'b0),
    .tr_ready      (tr_ready),
    .tr_data       (32'h0),
    .tr_last       (1'b0),
    .rb_valid      (1'b0),
    .rb_ready      (rb_ready),
    .rb_data       (32'h0),
    .rb_last       (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf))
      $sdf_annotate(sdf, dut);
  end

  // ------------------------------------------------------------------ errors
  int    errors     = 0;
  int    side_errors [string];
  string last_side  = "power-on";
  string last_reset = "power-on reset";

  function automatic void fail(input string message);
    errors++;
    side_errors[last_side]++;
    if (side_errors[last_side] <= 10)
      $display("%0.3f ns: FAIL %s, after the %s", $realtime, message, last_reset);
  endfunction

  // ------------------------------------------------------------------ record source on clk_core
  // A header {1, length, sequence} and payload beats {A, index, sequence}.
  // A core reset drops the record in progress, as the burst engine does.
  // The source sees fr_ready through logic of its own, as the engine's beat
  // registers do.
  logic fr_ready_seen;

  assign #(INPUT_DELAY) fr_ready_seen = fr_ready;

  logic [15:0] source_seq   = 16'd0;
  int          source_len   = 0;
  int          source_index = 0;

  function automatic logic [31:0] record_beat(input logic [15:0] seq, input int index, input int length);
    if (index == 0)
      return {4'h1, 4'h0, 8'(length), seq};
    return {4'hA, 4'h0, 8'(index), seq};
  endfunction

  task automatic source_offer();
    fr_valid <= #(OUTPUT_DELAY) 1'b1;
    fr_data  <= #(OUTPUT_DELAY) record_beat(source_seq, source_index, source_len);
    fr_last  <= #(OUTPUT_DELAY) (source_index == source_len - 1);
  endtask

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      fr_valid     <= #(OUTPUT_DELAY) 1'b0;
      source_len   = 0;
    end else if (source_len == 0) begin
      source_seq++;
      source_len   = 2 + $urandom % 7;
      source_index = 0;
      source_offer();
    end else if (fr_valid && fr_ready_seen) begin
      source_index++;
      if (source_index == source_len) begin
        source_len = 0;
        fr_valid <= #(OUTPUT_DELAY) 1'b0;
      end else begin
        source_offer();
      end
    end
  end

  // ------------------------------------------------------------------ host side
  bit          in_record   = 1'b0;
  logic [15:0] cut_seq     = 16'd0;
  logic [15:0] record_seq;
  int          record_len;
  int          record_index;
  int          records     = 0;
  int          aborts      = 0;
  bit          held_valid  = 1'b0;
  logic [32:0] held_beat;

  // Only a record whose header was written before a core reset may end with
  // an abort beat. The host may still take its header after the reset.
  always @(negedge core_rst_n)
    cut_seq = source_seq;

  always @(posedge clk_host) begin
    if (!host_rst_n) begin
      in_record  = 1'b0;
      held_valid = 1'b0;
    end else begin
      if ($isunknown(m_axis_tvalid) || (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata})))
        fail("m_axis unknown");
      else if (held_valid && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == held_beat))
        fail($sformatf("beat %09h withdrawn or changed before it was taken", held_beat));
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        host_beat(m_axis_tdata, m_axis_tlast);
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_beat  = {m_axis_tlast, m_axis_tdata};
    end
    m_axis_tready <= #(OUTPUT_DELAY) ($urandom % 100) < 70;
  end

  function automatic void host_beat(input logic [31:0] data, input logic last);
    if (!in_record) begin
      if (data[31:28] != 4'h1 || data[23:16] < 2 || last) begin
        fail($sformatf("record starts with beat %08h, tlast %b", data, last));
        return;
      end
      in_record    = 1'b1;
      record_seq   = data[15:0];
      record_len   = data[23:16];
      record_index = 1;
    end else if (data == ABORT_BEAT && last) begin
      if (record_seq > cut_seq)
        fail($sformatf("abort beat in record %0d without a core reset", record_seq));
      in_record = 1'b0;
      aborts++;
    end else begin
      if (data != record_beat(record_seq, record_index, record_len)
          || last != (record_index == record_len - 1))
        fail($sformatf("beat %0d of record %0d of %0d beats is %08h, tlast %b",
                       record_index, record_seq, record_len, data, last));
      record_index++;
      if (last || record_index == record_len) begin
        in_record = 1'b0;
        records++;
      end
    end
  endfunction

  // ------------------------------------------------------------------ resets
  // Each reset of one side is asserted an offset before an edge of the
  // other clock, a host reset while the arbiter is ready for a header that
  // the source offers and a core reset while the host is inside a record.
  // The offset steps through the last part of that clock's cycle.
  task automatic host_reset(input real offset);
    do begin
      @(posedge clk_core);
      #(SETTLE);
    end while (!(fr_valid && fr_ready && source_index == 0));
    #(CORE_PERIOD - SETTLE - offset);
    host_rst_n = 1'b0;
    last_side  = "host";
    last_reset = $sformatf("host reset %0.3f ns before a clk_core edge", offset);
    repeat (HOST_RESET) @(posedge clk_host);
    #(OUTPUT_DELAY);
    host_rst_n = 1'b1;
  endtask

  task automatic core_reset(input real offset);
    do begin
      @(posedge clk_host);
      #(SETTLE);
    end while (!(in_record && record_index > 1));
    #(HOST_PERIOD - SETTLE - offset);
    core_rst_n = 1'b0;
    last_side  = "core";
    last_reset = $sformatf("core reset %0.3f ns before a clk_host edge", offset);
    repeat (CORE_RESET) @(posedge clk_core);
    #(OUTPUT_DELAY);
    core_rst_n = 1'b1;
  endtask

  initial begin
    real offset;
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offset_step=%f", offset_step));
    void'($urandom(seed));

    repeat (4) @(posedge clk_host);
    @(posedge clk_core);
    #(OUTPUT_DELAY) core_rst_n = 1'b1;
    @(posedge clk_host);
    #(OUTPUT_DELAY) host_rst_n = 1'b1;

    for (int i = 0; i < resets; i++) begin
      offset = offset_step * (1 + i);
      repeat (20 + $urandom % 40) @(posedge clk_core);
      host_reset(offset);
      repeat (20 + $urandom % 40) @(posedge clk_core);
      core_reset(offset);
    end
    repeat (200) @(posedge clk_core);

    $display("records %0d, abort beats %0d, resets %0d of each side, offsets %0.3f to %0.3f ns",
             records, aborts, resets, offset_step, offset_step * resets);
    if (records == 0)
      fail("no record delivered");
    foreach (side_errors[side])
      $display("%0d errors after a %s reset", side_errors[side], side);
    if (errors == 0) begin
      $display("FIFO RESET PASS");
      $finish;
    end
    $fatal(1, "FIFO RESET FAIL: %0d errors", errors);
  end

endmodule
