// ============================================================================
// pwr_ctrl.sv : power handshake, partition clock and cancel jobs
// ============================================================================
module pwr_ctrl
  import unbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_core_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   pwr_req,
  output logic                   pwr_ack,
  input  logic                   pwr_iso_en,
  input  logic                   pwr_sw_rst_n,

  input  logic                   cfg_trace,
  output logic                   jobs_enable,

  input  logic                   jq_valid,
  output logic                   jq_ready,
  input  logic [7:0]             jq_id,
  input  logic [15:0]            jq_first_seq,
  input  logic [6:0]             jq_first_sample,
  input  logic [7:0]             jq_nsym,
  input  logic [MAX_SYMBOLS-1:0] jq_syms,
  input  logic [15:0]            jq_inc,
  input  logic [15:0]            jq_phase,
  input  logic [11:0]            jq_amp,
  input  logic [1:0]             jq_pass,
  input  logic                   jq_dropped,
  input  logic                   jq_hold_valid,
  input  logic [15:0]            jq_hold_seq,

  input  logic                   col_open_valid,
  input  logic [15:0]            col_open_seq,

  output logic                   cx_clk,
  output logic                   cx_rst_n,
  output logic                   job_start,
  output logic [7:0]             job_col,
  output logic [15:0]            job_seq,
  output logic [6:0]             job_mask_first,
  output logic [6:0]             job_mask_last,
  output logic [6:0]             job_sym_split,
  output logic                   job_sym_a,
  output logic                   job_sym_b,
  output logic [15:0]            job_inc,
  output logic [15:0]            job_phase,
  output logic [11:0]            job_amp,
  input  logic                   cx_job_busy,
  input  logic                   cx_job_done,
  input  logic [15:0]            cx_job_inc,
  input  logic [15:0]            cx_job_phase,
  input  logic [11:0]            cx_job_amp,
  input  logic                   cx_ring_req,
  input  logic                   cx_wr_strobe,
  // The column count stops at job_done, one cycle after the last waterfall
  // write, so the waterfall handshake itself is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   cx_wf_valid,
  input  logic                   cx_wf_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   cx_hold_valid,
  output logic [15:0]            cx_hold_seq,

  output logic                   rs_valid,
  input  logic                   rs_ready,
  output logic [15:0]            rs_first_seq,
  output logic [15:0]            rs_last_seq,
  output logic [1:0]             rs_pass,

  output logic                   pc_valid,
  input  logic                   pc_ready,
  output logic [31:0]            pc_data,
  output logic                   pc_last,
  output logic                   tr_valid,
  input  logic                   tr_ready,
  output logic [31:0]            tr_data,
  output logic                   tr_last,
  output logic [7:0]             tr_drop_count,
  output logic [7:0]             job_drop_count
);

  logic        ack_next;
  logic        clock_enable;
  logic        partition_usable;
  logic        issue_enable;
  logic        abort_request;
  logic        column_active;
  logic        hold_enable;
  logic        job_hold_valid;
  logic [15:0] job_hold_seq;
  logic        own_hold;
  logic        queue_hold;
  logic [15:0] hold_distance;
  logic        queue_older;
  logic        column_done;
  logic [15:0] column_seq;
  logic [15:0] column_cycles;

  // ------------------------------------------------------------------ power handshake
  // pwr_ack rises once no column is in flight and falls in the cycle after
  // pwr_req falls. The partition clock stops with pwr_ack and runs again while
  // the domain reset is asserted, to let the partition reset with a clock.
  assign ack_next         = pwr_req && (pwr_ack || !column_active);
  assign partition_usable = !pwr_iso_en && pwr_sw_rst_n;
  assign issue_enable     = !pwr_req && !pwr_ack && partition_usable;
  assign abort_request    = !partition_usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_ack      <= 1'b0;
      jobs_enable  <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      pwr_ack      <= ack_next;
      jobs_enable  <= !pwr_req && !ack_next;
      clock_enable <= !ack_next || !pwr_sw_rst_n;
    end
  end

  // ------------------------------------------------------------------ partition clock and reset
  // The test pin takes scan_en. Shift then always clocks the partition, and
  // capture keeps the functional enable under test.
  clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cx_clk)
  );

  // In test mode the partition takes the core reset port alone. The domain
  // reset pin has only half a period at the port, which its path into the
  // partition's reset tree cannot meet at the capture clock.
  logic partition_reset_n;

  assign partition_reset_n = rst_core_n & (pwr_sw_rst_n | test_mode);

  reset_sync u_partition_reset (
    .clk       (clk),
    .rst_in_n  (partition_reset_n),
    .test_mode (test_mode),
    .rst_out_n (cx_rst_n)
  );

  // ------------------------------------------------------------------ jobs
  pwr_job u_job (
    .clk             (clk),
    .rst_n           (rst_n),
    .pop_enable      (jobs_enable),
    .issue_enable    (issue_enable),
    .abort_request   (abort_request),
    .column_active   (column_active),
    .hold_valid      (job_hold_valid),
    .hold_seq        (job_hold_seq),
    .jq_valid        (jq_valid),
    .jq_ready        (jq_ready),
    .jq_id           (jq_id),
    .jq_first_seq    (jq_first_seq),
    .jq_first_sample (jq_first_sample),
    .jq_nsym         (jq_nsym),
    .jq_syms         (jq_syms),
    .jq_inc          (jq_inc),
    .jq_phase        (jq_phase),
    .jq_amp          (jq_amp),
    .jq_pass         (jq_pass),
    .jq_dropped      (jq_dropped),
    .col_open_valid  (col_open_valid),
    .col_open_seq    (col_open_seq),
    .job_start       (job_start),
    .job_col         (job_col),
    .job_seq         (job_seq),
    .job_mask_first  (job_mask_first),
    .job_mask_last   (job_mask_last),
    .job_sym_split   (job_sym_split),
    .job_sym_a       (job_sym_a),
    .job_sym_b       (job_sym_b),
    .job_inc         (job_inc),
    .job_phase       (job_phase),
    .job_amp         (job_amp),
    .cx_job_busy     (cx_job_busy),
    .cx_job_done     (cx_job_done),
    .cx_job_inc      (cx_job_inc),
    .cx_job_phase    (cx_job_phase),
    .cx_job_amp      (cx_job_amp),
    .cx_ring_req     (cx_ring_req),
    .cx_wr_strobe    (cx_wr_strobe),
    .column_done     (column_done),
    .column_seq      (column_seq),
    .column_cycles   (column_cycles),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_first_seq    (rs_first_seq),
    .rs_last_seq     (rs_last_seq),
    .rs_pass         (rs_pass),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_data         (pc_data),
    .pc_last         (pc_last),
    .job_drop_count  (job_drop_count)
  );

  // ------------------------------------------------------------------ trace records
  pwr_trace u_trace (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_trace     (cfg_trace),
    .column_done   (column_done),
    .column_seq    (column_seq),
    .column_cycles (column_cycles),
    .tr_valid      (tr_valid),
    .tr_ready      (tr_ready),
    .tr_data       (tr_data),
    .tr_last       (tr_last),
    .tr_drop_count (tr_drop_count)
  );

  // ------------------------------------------------------------------ overwrite guard hold
  // Jobs hold the ring only while VDD_SW is on and no power-down is pending, to
  // keep a long power-off from stalling ingest. A column already in flight keeps
  // its hold until it completes, because it is still reading and writing the ring.
  assign hold_enable   = !pwr_req && !pwr_ack && partition_usable;
  assign own_hold      = job_hold_valid && (hold_enable || column_active);
  assign queue_hold    = jq_hold_valid && hold_enable;
  assign hold_distance = jq_hold_seq - job_hold_seq;
  assign queue_older   = (hold_distance >= 16'h8000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_hold_valid <= 1'b0;
      cx_hold_seq   <= '0;
    end else begin
      cx_hold_valid <= own_hold || queue_hold;
      if (queue_hold && (!own_hold || queue_older))
        cx_hold_seq <= jq_hold_seq;
      else
        cx_hold_seq <= job_hold_seq;
    end
  end

endmodule
