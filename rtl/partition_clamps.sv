// ============================================================================
// partition_clamps.sv : clamps on every unbrx_cancel output
// ============================================================================
module partition_clamps (
  input  logic        iso_en,
  input  logic        test_mode,
  input  logic         raw_job_busy,
  input  logic         raw_job_done,
  input  logic [15:0]  raw_job_inc,
  input  logic [15:0]  raw_job_phase,
  input  logic [11:0]  raw_job_amp,
  input  logic         raw_ring_req,
  input  logic [7:0]   raw_ring_col,
  input  logic         raw_ring_rd,
  input  logic         raw_ring_wr,
  input  logic [4:0]   raw_ring_word,
  input  logic [63:0]  raw_ring_wdata,
  input  logic         raw_wf_valid,
  input  logic [7:0]   raw_wf_col,
  input  logic [3:0]   raw_wf_group,
  input  logic [63:0]  raw_wf_data,
  input  logic [1:0]   raw_bist_fail,
  input  logic [3:0]   raw_scan_out,
  output logic         job_busy,
  output logic         job_done,
  output logic [15:0]  job_inc,
  output logic [15:0]  job_phase,
  output logic [11:0]  job_amp,
  output logic         ring_req,
  output logic [7:0]   ring_col,
  output logic         ring_rd,
  output logic         ring_wr,
  output logic [4:0]   ring_word,
  output logic [63:0]  ring_wdata,
  output logic         wf_valid,
  output logic [7:0]   wf_col,
  output logic [3:0]   wf_group,
  output logic [63:0]  wf_data,
  output logic [1:0]   bist_fail,
  output logic [3:0]   scan_out
);

  clamp_lo #(.WIDTH(1)) u_job_busy (
    .iso_en (iso_en),
    .d      (raw_job_busy),
    .q      (job_busy)
  );

  clamp_lo #(.WIDTH(1)) u_job_done (
    .iso_en (iso_en),
    .d      (raw_job_done),
    .q      (job_done)
  );

  clamp_lo #(.WIDTH(16)) u_job_inc (
    .iso_en (iso_en),
    .d      (raw_job_inc),
    .q      (job_inc)
  );

  clamp_lo #(.WIDTH(16)) u_job_phase (
    .iso_en (iso_en),
    .d      (raw_job_phase),
    .q      (job_phase)
  );

  clamp_lo #(.WIDTH(12)) u_job_amp (
    .iso_en (iso_en),
    .d      (raw_job_amp),
    .q      (job_amp)
  );

  clamp_lo #(.WIDTH(1)) u_ring_req (
    .iso_en (iso_en),
    .d      (raw_ring_req),
    .q      (ring_req)
  );

  clamp_lo #(.WIDTH(8)) u_ring_col (
    .iso_en (iso_en),
    .d      (raw_ring_col),
    .q      (ring_col)
  );

  clamp_lo #(.WIDTH(1)) u_ring_rd (
    .iso_en (iso_en),
    .d      (raw_ring_rd),
    .q      (ring_rd)
  );

  clamp_lo #(.WIDTH(1)) u_ring_wr (
    .iso_en (iso_en),
    .d      (raw_ring_wr),
    .q      (ring_wr)
  );

  clamp_lo #(.WIDTH(5)) u_ring_word (
    .iso_en (iso_en),
    .d      (raw_ring_word),
    .q      (ring_word)
  );

  clamp_lo #(.WIDTH(64)) u_ring_wdata (
    .iso_en (iso_en),
    .d      (raw_ring_wdata),
    .q      (ring_wdata)
  );

  clamp_lo #(.WIDTH(1)) u_wf_valid (
    .iso_en (iso_en),
    .d      (raw_wf_valid),
    .q      (wf_valid)
  );

  clamp_lo #(.WIDTH(8)) u_wf_col (
    .iso_en (iso_en),
    .d      (raw_wf_col),
    .q      (wf_col)
  );

  clamp_lo #(.WIDTH(4)) u_wf_group (
    .iso_en (iso_en),
    .d      (raw_wf_group),
    .q      (wf_group)
  );

  clamp_lo #(.WIDTH(64)) u_wf_data (
    .iso_en (iso_en),
    .d      (raw_wf_data),
    .q      (wf_data)
  );

  // A switched-off buffer reads as failed.
  clamp_hi #(.WIDTH(2)) u_bist_fail (
    .iso_en (iso_en),
    .d      (raw_bist_fail),
    .q      (bist_fail)
  );

  // Chain outputs are also held low outside test mode, so that the clamp
  // enable has no path to the scan outputs in functional modes.
  logic scan_iso_en;

  assign scan_iso_en = iso_en | ~test_mode;

  clamp_lo #(.WIDTH(4)) u_scan_out (
    .iso_en (scan_iso_en),
    .d      (raw_scan_out),
    .q      (scan_out)
  );

endmodule
