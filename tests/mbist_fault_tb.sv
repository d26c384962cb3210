`timescale 1ns/1ps
// ============================================================================
// mbist_fault_tb.sv : cancel buffer BIST comparators at the partition ports
// ============================================================================
module mbist_fault_tb;

  localparam int RESET_CYCLES = 8;
  localparam int ADDRESS      = 37;

  // ------------------------------------------------------------------ clock and reset
  real  period_ns = 9.765625;
  logic clk_core  = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ------------------------------------------------------------------ design
  logic        bist_clear  = 1'b0;
  logic        bist_en     = 1'b0;
  logic        bist_men    = 1'b0;
  logic        bist_wen    = 1'b0;
  logic        bist_ren    = 1'b0;
  logic [5:0]  bist_addr   = '0;
  logic        bist_data   = 1'b0;
  logic        bist_cmp    = 1'b0;
  logic        bist_expect = 1'b0;
  logic [1:0]  bist_fail;

  logic [3:0]  scan_out;
  logic        job_busy;
  logic        job_done;
  logic [15:0] job_inc_out;
  logic [15:0] job_phase_out;
  logic [11:0] job_amp_out;
  logic        ring_req;
  logic [7:0]  ring_col;
  logic        ring_rd;
  logic        ring_wr;
  logic [4:0]  ring_word;
  logic [63:0] ring_wdata;
  logic        wf_valid;
  logic [7:0]  wf_col;
  logic [3:0]  wf_group;
  logic [63:0] wf_data;

  unbrx_cancel dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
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
    .job_busy       (job_busy),
    .job_done       (job_done),
    .job_inc_out    (job_inc_out),
    .job_phase_out  (job_phase_out),
    .job_amp_out    (job_amp_out),
    .ring_req       (ring_req),
    .ring_col       (ring_col),
    .ring_rd        (ring_rd),
    .ring_wr        (ring_wr),
    .ring_word      (ring_word),
    .ring_wdata     (ring_wdata),
    .ring_gnt       (1'b0),
    .ring_rvalid    (1'b0),
    .ring_rdata     (64'd0),
    .wf_valid       (wf_valid),
    .wf_col         (wf_col),
    .wf_group       (wf_group),
    .wf_data        (wf_data),
    .wf_ready       (1'b1),
    .bist_clear     (bist_clear),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail)
  );

  // ------------------------------------------------------------------ steps
  int errors = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic expect_fail(input logic [1:0] value, input string step);
    if (bist_fail !== value) begin
      $display("BENCH FAIL: %s: bist_fail %b, expected %b", step, bist_fail, value);
      errors++;
    end
  endtask

  // One macro access on the BIST port. The partition registers the port
  // once before the macros.
  task automatic access(input logic write, input logic data);
    bist_men  <= 1'b1;
    bist_wen  <= write;
    bist_ren  <= !write;
    bist_addr <= 6'(ADDRESS);
    bist_data <= data;
    cycles(1);
    bist_men  <= 1'b0;
    bist_wen  <= 1'b0;
    bist_ren  <= 1'b0;
    cycles(4);
  endtask

  // Compares the held read data against expect_value over four cycles.
  task automatic compare(input logic expect_value);
    bist_cmp    <= 1'b1;
    bist_expect <= expect_value;
    cycles(4);
    bist_cmp    <= 1'b0;
    cycles(4);
  endtask

  task automatic clear();
    bist_clear <= 1'b1;
    cycles(1);
    bist_clear <= 1'b0;
    cycles(4);
  endtask

  // ------------------------------------------------------------------ sequence
  // Both buffers read a word of zeros. A compare against ones must set both
  // flags, which stay set until the next clear.
  initial begin
    cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    cycles(4);
    expect_fail(2'b00, "after reset");

    bist_en <= 1'b1;
    cycles(2);
    clear();
    access(1'b1, 1'b0);
    access(1'b0, 1'b0);
    compare(1'b0);
    expect_fail(2'b00, "zeros read against zeros");
    compare(1'b1);
    expect_fail(2'b11, "zeros read against ones");
    compare(1'b0);
    expect_fail(2'b11, "flags held after a matching compare");
    clear();
    expect_fail(2'b00, "after clear");

    access(1'b1, 1'b1);
    access(1'b0, 1'b1);
    compare(1'b1);
    expect_fail(2'b00, "ones read against ones");
    compare(1'b0);
    expect_fail(2'b11, "ones read against zeros");

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(period_ns * 2000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
