`timescale 1ns/1ps
// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================
module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 26;
`endif
  localparam int LENGTH_MAX = 1024;
  localparam int PATTERN    = 256;
  localparam int CYCLES_MAX = LENGTH_MAX + PATTERN;

  // ------------------------------------------------------------------ ports
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

`ifdef PARTITION
  unbrx_cancel dut (
    .clk_core       (clk),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .job_start      (1'b0),
    .job_col        (8'd0),
    .job_seq        (16'd0),
    .job_mask_first (7'd0),
    .job_mask_last  (7'd0),
    .job_sym_split  (7'd0),
    .job_sym_a      (1'b0),
    .job_sym_b      (1'b0),
    .job_inc        (16'd0),
    .job_phase      (16'd0),
    .job_amp        (12'd0),
    .job_busy       (),
    .job_done       (),
    .job_inc_out    (),
    .job_phase_out  (),
    .job_amp_out    (),
    .ring_req       (),
    .ring_col       (),
    .ring_rd        (),
    .ring_wr        (),
    .ring_word      (),
    .ring_wdata     (),
    .ring_gnt       (1'b0),
    .ring_rvalid    (1'b0),
    .ring_rdata     (64'd0),
    .wf_valid       (),
    .wf_col         (),
    .wf_group       (),
    .wf_data        (),
    .wf_ready       (1'b0),
    .bist_clear     (1'b0),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (6'd0),
    .bist_data      (1'b0),
    .bist_cmp       (1'b0),
    .bist_expect    (1'b0),
    .bist_fail      ()
  );
`else
  // Both clocks shift at the same rate, because no chain mixes them.
  unbrx_slice dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (1'b0),
    .clk_host      (clk),
    .rst_host_n    (1'b1),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .pwr_req       (1'b0),
    .pwr_ack       (),
    .pwr_iso_en    (1'b0),
    .pwr_sw_rst_n  (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`endif

  // ------------------------------------------------------------------ chain lengths
  logic [31:0] lengths [CHAINS];
  string       lengths_file;
  int          longest;
  int          cycles;

  // ------------------------------------------------------------------ stimulus and capture
  // Each chain gets its own 31-bit LFSR, and the testbench keeps every bit it
  // sent and every bit that came out, sampled at the falling edge.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][CYCLES_MAX];
  logic        seen [CHAINS][CYCLES_MAX];

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // ------------------------------------------------------------------ delay of a chain
  // The smallest delay at which the output repeats the input over the rest
  // of the run, or -1 when none does.
  function automatic int measured_delay(input int chain);
    bit match;
    for (int delay = 1; delay <= cycles - PATTERN; delay++) begin
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        if (seen[chain][t] !== sent[chain][t - delay])
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int delay;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $error("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0 || lengths[c] > LENGTH_MAX) begin
        $error("SCAN FAIL: chain %0d has length %0d in %s", c, lengths[c], lengths_file);
        $finish;
      end
      if (int'(lengths[c]) > longest)
        longest = int'(lengths[c]);
      lfsr[c] = 31'h1234567 + 31'(c) * 31'h9E3779B;
    end
    cycles = longest + PATTERN;

    // shift
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        lfsr[c]    = lfsr_next(lfsr[c]);
        sent[c][t] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end

    // compare
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      delay = measured_delay(c);
      if (delay == int'(lengths[c])) begin
        $display("chain %2d  length %4d  measured %4d  pass", c, lengths[c], delay);
      end else begin
        failures++;
        if (delay < 0)
          $display("chain %2d  length %4d  no delay repeats the input  FAIL", c, lengths[c]);
        else
          $display("chain %2d  length %4d  measured %4d  FAIL", c, lengths[c], delay);
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
