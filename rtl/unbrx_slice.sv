// ============================================================================
// unbrx_slice.sv : burst receiver slice top level
// ============================================================================
module unbrx_slice
  import unbrx_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,

  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        pwr_req,
  output logic        pwr_ack,
  input  logic        pwr_iso_en,
  input  logic        pwr_sw_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [14:0] mbist_fail
);

  localparam int LANE_BITS = SEARCH_LANES * 8;

  // ------------------------------------------------------------------ resets
  logic core_rst_n;
  logic host_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // ------------------------------------------------------------------ configuration
  logic [7:0]  cfg_threshold;
  logic        cfg_floor_load;
  logic [7:0]  cfg_floor_value;
  logic [1:0]  cfg_iter_limit;
  logic        cfg_trace;
  logic        cfg_wf_read;
  logic [7:0]  cfg_wf_col;
  logic        cfg_status_read;
  logic        cfg_read_ready;

  // ------------------------------------------------------------------ ingest to ring
  logic        ing_wr_valid;
  logic        ing_wr_ready;
  logic [7:0]  ing_wr_col;
  logic [4:0]  ing_wr_word;
  logic [63:0] ing_wr_data;
  logic [15:0] ing_wr_seq;
  logic        ing_guard;
  logic        ing_done_valid;
  logic [15:0] ing_done_seq;
  logic        col_open_valid;
  logic [15:0] col_open_seq;

  // ------------------------------------------------------------------ ring readers
  logic        lf_rd_valid;
  logic        lf_rd_ready;
  logic [7:0]  lf_rd_col;
  logic [4:0]  lf_rd_word;
  logic        lf_rd_data_valid;
  logic [63:0] lf_rd_data;

  logic        be_rd_valid;
  logic        be_rd_ready;
  logic [7:0]  be_rd_col;
  logic [4:0]  be_rd_word;
  logic        be_rd_data_valid;
  logic [63:0] be_rd_data;

  // ------------------------------------------------------------------ overwrite guard holds
  logic        lf_hold_valid;
  logic [15:0] lf_hold_seq;
  logic        ts_hold_valid;
  logic [15:0] ts_hold_seq;
  logic        be_hold_valid;
  logic [15:0] be_hold_seq;
  logic        jq_hold_valid;
  logic [15:0] jq_hold_seq;
  logic        cx_hold_valid;
  logic [15:0] cx_hold_seq;

  // ------------------------------------------------------------------ waterfall clients
  logic        lf_wf_valid;
  logic        lf_wf_ready;
  logic [7:0]  lf_wf_col;
  logic [3:0]  lf_wf_group;
  logic [63:0] lf_wf_data;
  logic        lf_done_valid;
  logic [15:0] lf_done_seq;

  logic                 ts_wf_valid;
  logic                 ts_wf_ready;
  logic [7:0]           ts_wf_col;
  logic [3:0]           ts_wf_group;
  logic                 ts_wf_data_valid;
  logic [LANE_BITS-1:0] ts_wf_data;

  logic        rb_wf_valid;
  logic        rb_wf_ready;
  logic [7:0]  rb_wf_col;
  logic [3:0]  rb_wf_group;
  logic        rb_wf_data_valid;
  logic [63:0] rb_wf_data;

  // ------------------------------------------------------------------ tracks, rescans and jobs
  logic        trk_valid;
  logic        trk_ready;
  logic [15:0] trk_first_seq;
  logic [15:0] trk_last_seq;
  logic [6:0]  trk_bin_first;
  logic [6:0]  trk_bin_last;
  logic [1:0]  trk_pass;
  logic [7:0]  trk_peak;

  logic        rs_valid;
  logic        rs_ready;
  logic [15:0] rs_first_seq;
  logic [15:0] rs_last_seq;
  logic [1:0]  rs_pass;

  logic                   jq_valid;
  logic                   jq_ready;
  logic [7:0]             jq_id;
  logic [15:0]            jq_first_seq;
  logic [6:0]             jq_first_sample;
  logic [7:0]             jq_nsym;
  logic [MAX_SYMBOLS-1:0] jq_syms;
  logic [15:0]            jq_inc;
  logic [15:0]            jq_phase;
  logic [11:0]            jq_amp;
  logic [1:0]             jq_pass;
  logic                   jq_dropped;
  logic                   jobs_enable;

  logic [7:0]  ts_drop_count;
  logic [7:0]  be_dup_count;
  logic [7:0]  jq_full_count;
  logic [7:0]  tr_drop_count;
  logic [7:0]  job_drop_count;

  // ------------------------------------------------------------------ records
  logic        fr_valid;
  logic        fr_ready;
  logic [31:0] fr_data;
  logic        fr_last;
  logic        pc_valid;
  logic        pc_ready;
  logic [31:0] pc_data;
  logic        pc_last;
  logic        tr_valid;
  logic        tr_ready;
  logic [31:0] tr_data;
  logic        tr_last;
  logic        rb_valid;
  logic        rb_ready;
  logic [31:0] rb_data;
  logic        rb_last;

  // ------------------------------------------------------------------ memory BIST broadcast
  logic        bist_clear;
  logic        bist_l_en;
  logic        bist_l_men;
  logic        bist_l_wen;
  logic        bist_l_ren;
  logic [9:0]  bist_l_addr;
  logic        bist_l_data;
  logic        bist_l_cmp;
  logic        bist_l_expect;
  logic        bist_s_en;
  logic        bist_s_men;
  logic        bist_s_wen;
  logic        bist_s_ren;
  logic [5:0]  bist_s_addr;
  logic        bist_s_data;
  logic        bist_s_cmp;
  logic        bist_s_expect;
  logic [7:0]  ring_bist_fail;
  logic [3:0]  wf_bist_fail;
  logic        lf_bist_fail;
  logic [1:0]  cx_bist_fail;

  // ------------------------------------------------------------------ partition, unclamped side
  logic        cx_clk;
  logic        cx_rst_n;
  logic        job_start;
  logic [7:0]  job_col;
  logic [15:0] job_seq;
  logic [6:0]  job_mask_first;
  logic [6:0]  job_mask_last;
  logic [6:0]  job_sym_split;
  logic        job_sym_a;
  logic        job_sym_b;
  logic [15:0] job_inc;
  logic [15:0] job_phase;
  logic [11:0] job_amp;
  logic        cx_ring_gnt;
  logic        cx_ring_rvalid;
  logic [63:0] cx_ring_rdata;
  logic        cx_wf_ready;
  logic        cx_wr_strobe;

  // partition outputs before the clamps
  logic        raw_job_busy;
  logic        raw_job_done;
  logic [15:0] raw_job_inc;
  logic [15:0] raw_job_phase;
  logic [11:0] raw_job_amp;
  logic        raw_ring_req;
  logic [7:0]  raw_ring_col;
  logic        raw_ring_rd;
  logic        raw_ring_wr;
  logic [4:0]  raw_ring_word;
  logic [63:0] raw_ring_wdata;
  logic        raw_wf_valid;
  logic [7:0]  raw_wf_col;
  logic [3:0]  raw_wf_group;
  logic [63:0] raw_wf_data;
  logic [1:0]  raw_bist_fail;
  logic [3:0]  raw_scan_out;

  // partition outputs after the clamps
  logic        cx_job_busy;
  logic        cx_job_done;
  logic [15:0] cx_job_inc;
  logic [15:0] cx_job_phase;
  logic [11:0] cx_job_amp;
  logic        cx_ring_req;
  logic [7:0]  cx_ring_col;
  logic        cx_ring_rd;
  logic        cx_ring_wr;
  logic [4:0]  cx_ring_word;
  logic [63:0] cx_ring_wdata;
  logic        cx_wf_valid;
  logic [7:0]  cx_wf_col;
  logic [3:0]  cx_wf_group;
  logic [63:0] cx_wf_data;
  logic [3:0]  cx_scan_out;

  // ------------------------------------------------------------------ sample ingest
  ingest u_ingest (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .wr_valid        (ing_wr_valid),
    .wr_ready        (ing_wr_ready),
    .wr_col          (ing_wr_col),
    .wr_word         (ing_wr_word),
    .wr_data         (ing_wr_data),
    .wr_seq          (ing_wr_seq),
    .guard           (ing_guard),
    .done_valid      (ing_done_valid),
    .done_seq        (ing_done_seq),
    .open_valid      (col_open_valid),
    .open_seq        (col_open_seq),
    .cfg_threshold   (cfg_threshold),
    .cfg_floor_load  (cfg_floor_load),
    .cfg_floor_value (cfg_floor_value),
    .cfg_iter_limit  (cfg_iter_limit),
    .cfg_trace       (cfg_trace),
    .cfg_wf_read     (cfg_wf_read),
    .cfg_wf_col      (cfg_wf_col),
    .cfg_status_read (cfg_status_read),
    .cfg_read_ready  (cfg_read_ready)
  );

  // ------------------------------------------------------------------ sample ring
  ring_ctrl u_ring (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_wr_valid),
    .ing_ready      (ing_wr_ready),
    .ing_col        (ing_wr_col),
    .ing_word       (ing_wr_word),
    .ing_data       (ing_wr_data),
    .ing_seq        (ing_wr_seq),
    .ing_guard      (ing_guard),
    .lf_valid       (lf_rd_valid),
    .lf_ready       (lf_rd_ready),
    .lf_col         (lf_rd_col),
    .lf_word        (lf_rd_word),
    .lf_data_valid  (lf_rd_data_valid),
    .lf_data        (lf_rd_data),
    .be_valid       (be_rd_valid),
    .be_ready       (be_rd_ready),
    .be_col         (be_rd_col),
    .be_word        (be_rd_word),
    .be_data_valid  (be_rd_data_valid),
    .be_data        (be_rd_data),
    .cx_req         (cx_ring_req),
    .cx_col         (cx_ring_col),
    .cx_rd          (cx_ring_rd),
    .cx_wr          (cx_ring_wr),
    .cx_word        (cx_ring_word),
    .cx_wdata       (cx_ring_wdata),
    .cx_gnt         (cx_ring_gnt),
    .cx_rvalid      (cx_ring_rvalid),
    .cx_rdata       (cx_ring_rdata),
    .cx_wr_strobe   (cx_wr_strobe),
    .lf_hold_valid  (lf_hold_valid),
    .lf_hold_seq    (lf_hold_seq),
    .ts_hold_valid  (ts_hold_valid),
    .ts_hold_seq    (ts_hold_seq),
    .be_hold_valid  (be_hold_valid),
    .be_hold_seq    (be_hold_seq),
    .cx_hold_valid  (cx_hold_valid),
    .cx_hold_seq    (cx_hold_seq),
    .bist_clear     (bist_clear),
    .bist_en        (bist_l_en),
    .bist_men       (bist_l_men),
    .bist_wen       (bist_l_wen),
    .bist_ren       (bist_l_ren),
    .bist_addr      (bist_l_addr),
    .bist_data      (bist_l_data),
    .bist_cmp       (bist_l_cmp),
    .bist_expect    (bist_l_expect),
    .bist_fail      (ring_bist_fail)
  );

  // ------------------------------------------------------------------ live FFT
  live_fft u_live_fft (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ing_done_valid(ing_done_valid),
    .ing_done_seq  (ing_done_seq),
    .rd_valid      (lf_rd_valid),
    .rd_ready      (lf_rd_ready),
    .rd_col        (lf_rd_col),
    .rd_word       (lf_rd_word),
    .rd_data_valid (lf_rd_data_valid),
    .rd_data       (lf_rd_data),
    .wf_valid      (lf_wf_valid),
    .wf_ready      (lf_wf_ready),
    .wf_col        (lf_wf_col),
    .wf_group      (lf_wf_group),
    .wf_data       (lf_wf_data),
    .done_valid    (lf_done_valid),
    .done_seq      (lf_done_seq),
    .hold_valid    (lf_hold_valid),
    .hold_seq      (lf_hold_seq),
    .bist_clear    (bist_clear),
    .bist_en       (bist_s_en),
    .bist_men      (bist_s_men),
    .bist_wen      (bist_s_wen),
    .bist_ren      (bist_s_ren),
    .bist_addr     (bist_s_addr),
    .bist_data     (bist_s_data),
    .bist_cmp      (bist_s_cmp),
    .bist_expect   (bist_s_expect),
    .bist_fail     (lf_bist_fail)
  );

  // ------------------------------------------------------------------ waterfall
  wf_ctrl u_waterfall (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .lf_valid      (lf_wf_valid),
    .lf_ready      (lf_wf_ready),
    .lf_col        (lf_wf_col),
    .lf_group      (lf_wf_group),
    .lf_data       (lf_wf_data),
    .cx_valid      (cx_wf_valid),
    .cx_ready      (cx_wf_ready),
    .cx_col        (cx_wf_col),
    .cx_group      (cx_wf_group),
    .cx_data       (cx_wf_data),
    .ts_valid      (ts_wf_valid),
    .ts_ready      (ts_wf_ready),
    .ts_col        (ts_wf_col),
    .ts_group      (ts_wf_group),
    .ts_data_valid (ts_wf_data_valid),
    .ts_data       (ts_wf_data),
    .rb_valid      (rb_wf_valid),
    .rb_ready      (rb_wf_ready),
    .rb_col        (rb_wf_col),
    .rb_group      (rb_wf_group),
    .rb_data_valid (rb_wf_data_valid),
    .rb_data       (rb_wf_data),
    .bist_clear    (bist_clear),
    .bist_en       (bist_l_en),
    .bist_men      (bist_l_men),
    .bist_wen      (bist_l_wen),
    .bist_ren      (bist_l_ren),
    .bist_addr     (bist_l_addr),
    .bist_data     (bist_l_data),
    .bist_cmp      (bist_l_cmp),
    .bist_expect   (bist_l_expect),
    .bist_fail     (wf_bist_fail)
  );

  // ------------------------------------------------------------------ waterfall and status readback
  wf_readback u_readback (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_wf_read    (cfg_wf_read),
    .cfg_wf_col     (cfg_wf_col),
    .cfg_status_read(cfg_status_read),
    .cfg_read_ready (cfg_read_ready),
    .ts_drop_count  (ts_drop_count),
    .be_dup_count   (be_dup_count),
    .jq_full_count  (jq_full_count),
    .tr_drop_count  (tr_drop_count),
    .job_drop_count (job_drop_count),
    .wf_valid       (rb_wf_valid),
    .wf_ready       (rb_wf_ready),
    .wf_col         (rb_wf_col),
    .wf_group       (rb_wf_group),
    .wf_data_valid  (rb_wf_data_valid),
    .wf_data        (rb_wf_data),
    .rec_valid      (rb_valid),
    .rec_ready      (rb_ready),
    .rec_data       (rb_data),
    .rec_last       (rb_last)
  );

  // ------------------------------------------------------------------ track search
  track_search u_search (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_threshold  (cfg_threshold),
    .cfg_floor_load (cfg_floor_load),
    .cfg_floor_value(cfg_floor_value),
    .lf_done_valid  (lf_done_valid),
    .lf_done_seq    (lf_done_seq),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_first_seq   (rs_first_seq),
    .rs_last_seq    (rs_last_seq),
    .rs_pass        (rs_pass),
    .wf_valid       (ts_wf_valid),
    .wf_ready       (ts_wf_ready),
    .wf_col         (ts_wf_col),
    .wf_group       (ts_wf_group),
    .wf_data_valid  (ts_wf_data_valid),
    .wf_data        (ts_wf_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_first_seq  (trk_first_seq),
    .trk_last_seq   (trk_last_seq),
    .trk_bin_first  (trk_bin_first),
    .trk_bin_last   (trk_bin_last),
    .trk_pass       (trk_pass),
    .trk_peak       (trk_peak),
    .hold_valid     (ts_hold_valid),
    .hold_seq       (ts_hold_seq),
    .drop_count     (ts_drop_count)
  );

  // ------------------------------------------------------------------ burst engine
  burst_engine u_burst (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_iter_limit  (cfg_iter_limit),
    .jobs_enable     (jobs_enable),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready),
    .trk_first_seq   (trk_first_seq),
    .trk_last_seq    (trk_last_seq),
    .trk_bin_first   (trk_bin_first),
    .trk_bin_last    (trk_bin_last),
    .trk_pass        (trk_pass),
    .trk_peak        (trk_peak),
    .rd_valid        (be_rd_valid),
    .rd_ready        (be_rd_ready),
    .rd_col          (be_rd_col),
    .rd_word         (be_rd_word),
    .rd_data_valid   (be_rd_data_valid),
    .rd_data         (be_rd_data),
    .col_open_valid  (col_open_valid),
    .col_open_seq    (col_open_seq),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_data         (fr_data),
    .fr_last         (fr_last),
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
    .hold_valid      (be_hold_valid),
    .hold_seq        (be_hold_seq),
    .jq_hold_valid   (jq_hold_valid),
    .jq_hold_seq     (jq_hold_seq),
    .dup_count       (be_dup_count),
    .jq_full_count   (jq_full_count)
  );

  // ------------------------------------------------------------------ power control and job issue
  pwr_ctrl u_power (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .pwr_iso_en      (pwr_iso_en),
    .pwr_sw_rst_n    (pwr_sw_rst_n),
    .cfg_trace       (cfg_trace),
    .jobs_enable     (jobs_enable),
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
    .jq_hold_valid   (jq_hold_valid),
    .jq_hold_seq     (jq_hold_seq),
    .col_open_valid  (col_open_valid),
    .col_open_seq    (col_open_seq),
    .cx_clk          (cx_clk),
    .cx_rst_n        (cx_rst_n),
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
    .cx_wf_valid     (cx_wf_valid),
    .cx_wf_ready     (cx_wf_ready),
    .cx_hold_valid   (cx_hold_valid),
    .cx_hold_seq     (cx_hold_seq),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_first_seq    (rs_first_seq),
    .rs_last_seq     (rs_last_seq),
    .rs_pass         (rs_pass),
    .pc_valid        (pc_valid),
    .pc_ready        (pc_ready),
    .pc_data         (pc_data),
    .pc_last         (pc_last),
    .tr_valid        (tr_valid),
    .tr_ready        (tr_ready),
    .tr_data         (tr_data),
    .tr_last         (tr_last),
    .tr_drop_count   (tr_drop_count),
    .job_drop_count  (job_drop_count)
  );

  // ------------------------------------------------------------------ cancellation partition (VDD_SW)
  unbrx_cancel u_cancel (
    .clk_core       (cx_clk),
    .rst_n          (cx_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[22:19]),
    .scan_out       (raw_scan_out),
    .job_start      (job_start),
    .job_col        (job_col),
    .job_seq        (job_seq),
    .job_mask_first (job_mask_first),
    .job_mask_last  (job_mask_last),
    .job_sym_split  (job_sym_split),
    .job_sym_a      (job_sym_a),
    .job_sym_b      (job_sym_b),
    .job_inc        (job_inc),
    .job_phase      (job_phase),
    .job_amp        (job_amp),
    .job_busy       (raw_job_busy),
    .job_done       (raw_job_done),
    .job_inc_out    (raw_job_inc),
    .job_phase_out  (raw_job_phase),
    .job_amp_out    (raw_job_amp),
    .ring_req       (raw_ring_req),
    .ring_col       (raw_ring_col),
    .ring_rd        (raw_ring_rd),
    .ring_wr        (raw_ring_wr),
    .ring_word      (raw_ring_word),
    .ring_wdata     (raw_ring_wdata),
    .ring_gnt       (cx_ring_gnt),
    .ring_rvalid    (cx_ring_rvalid),
    .ring_rdata     (cx_ring_rdata),
    .wf_valid       (raw_wf_valid),
    .wf_col         (raw_wf_col),
    .wf_group       (raw_wf_group),
    .wf_data        (raw_wf_data),
    .wf_ready       (cx_wf_ready),
    .bist_clear     (bist_clear),
    .bist_en        (bist_s_en),
    .bist_men       (bist_s_men),
    .bist_wen       (bist_s_wen),
    .bist_ren       (bist_s_ren),
    .bist_addr      (bist_s_addr),
    .bist_data      (bist_s_data),
    .bist_cmp       (bist_s_cmp),
    .bist_expect    (bist_s_expect),
    .bist_fail      (raw_bist_fail)
  );

  // ------------------------------------------------------------------ clamps on every partition output
  partition_clamps u_clamps (
    .iso_en         (pwr_iso_en),
    .test_mode      (test_mode),
    .raw_job_busy   (raw_job_busy),
    .raw_job_done   (raw_job_done),
    .raw_job_inc    (raw_job_inc),
    .raw_job_phase  (raw_job_phase),
    .raw_job_amp    (raw_job_amp),
    .raw_ring_req   (raw_ring_req),
    .raw_ring_col   (raw_ring_col),
    .raw_ring_rd    (raw_ring_rd),
    .raw_ring_wr    (raw_ring_wr),
    .raw_ring_word  (raw_ring_word),
    .raw_ring_wdata (raw_ring_wdata),
    .raw_wf_valid   (raw_wf_valid),
    .raw_wf_col     (raw_wf_col),
    .raw_wf_group   (raw_wf_group),
    .raw_wf_data    (raw_wf_data),
    .raw_bist_fail  (raw_bist_fail),
    .raw_scan_out   (raw_scan_out),
    .job_busy       (cx_job_busy),
    .job_done       (cx_job_done),
    .job_inc        (cx_job_inc),
    .job_phase      (cx_job_phase),
    .job_amp        (cx_job_amp),
    .ring_req       (cx_ring_req),
    .ring_col       (cx_ring_col),
    .ring_rd        (cx_ring_rd),
    .ring_wr        (cx_ring_wr),
    .ring_word      (cx_ring_word),
    .ring_wdata     (cx_ring_wdata),
    .wf_valid       (cx_wf_valid),
    .wf_col         (cx_wf_col),
    .wf_group       (cx_wf_group),
    .wf_data        (cx_wf_data),
    .bist_fail      (cx_bist_fail),
    .scan_out       (cx_scan_out)
  );

  // ------------------------------------------------------------------ host interface
  host_if u_host (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_host      (clk_host),
    .host_rst_n    (host_rst_n),
    .test_mode     (test_mode),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_data       (fr_data),
    .fr_last       (fr_last),
    .pc_valid      (pc_valid),
    .pc_ready      (pc_ready),
    .pc_data       (pc_data),
    .pc_last       (pc_last),
    .tr_valid      (tr_valid),
    .tr_ready      (tr_ready),
    .tr_data       (tr_data),
    .tr_last       (tr_last),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data),
    .rb_last       (rb_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ------------------------------------------------------------------ memory BIST
  mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .bist_clear    (bist_clear),
    .bist_l_en     (bist_l_en),
    .bist_l_men    (bist_l_men),
    .bist_l_wen    (bist_l_wen),
    .bist_l_ren    (bist_l_ren),
    .bist_l_addr   (bist_l_addr),
    .bist_l_data   (bist_l_data),
    .bist_l_cmp    (bist_l_cmp),
    .bist_l_expect (bist_l_expect),
    .bist_s_en     (bist_s_en),
    .bist_s_men    (bist_s_men),
    .bist_s_wen    (bist_s_wen),
    .bist_s_ren    (bist_s_ren),
    .bist_s_addr   (bist_s_addr),
    .bist_s_data   (bist_s_data),
    .bist_s_cmp    (bist_s_cmp),
    .bist_s_expect (bist_s_expect),
    .ring_fail     (ring_bist_fail),
    .wf_fail       (wf_bist_fail),
    .lf_fail       (lf_bist_fail),
    .cx_fail       (cx_bist_fail)
  );

  // ------------------------------------------------------------------ scan outputs
  // The always-on chains are stitched after placement; until then their outputs are held low.
  assign scan_out[18:0]  = '0;
  assign scan_out[22:19] = cx_scan_out;

endmodule
