`timescale 1ns/1ps
// ============================================================================
// unbrx_tb.sv : self-checking top-level testbench of the slice
// ============================================================================
module unbrx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int STIM_MAX       = 1 << 19;
  localparam int FRAME_MAX      = 96;
  localparam int CHECKED_MAX    = 64;
  localparam int RESIDUAL_MAX   = 16;
  localparam int RESIDUAL_TAG   = 1000;
  localparam int NCO_SLACK      = 32;
  localparam int OUTSIDE_MAX    = 16;
  localparam int EXCESS_MAX     = 64;
  localparam int SEEN_MAX       = 512;
  localparam int RECORD_MAX     = 40;
  localparam int COLUMN_LIMIT   = 850;
  localparam int LEASE_CYCLES   = 71;
  localparam int ARRIVAL_SLACK  = 16;
  localparam int ARRIVAL_JITTER = 8;
  localparam int ISSUE_SLACK    = 24;
  localparam int POWER_SETTLE   = 3000;
  localparam int CORE_RESET_MIN = 16;
  localparam int HOST_RESET_MIN = 8;
  localparam int SW_RESET_MIN   = 16;
  localparam int BIST_CYCLES    = 10250;
  localparam int BIST_RESET_AT  = 320;
  localparam int BIST_STOP_AT   = 256;
  localparam int GATE_CYCLES    = 128;
  localparam int GATE_WHOLE     = 10300;
  localparam int STOP_SETTLE    = 20;
  localparam int STALL_LIMIT    = 300000;
  localparam int OFF_COLUMNS    = 260;
  localparam int TRACK_COLUMNS  = 170;
  localparam int HOLD_STALL     = 4000;
  localparam int REWRITE_STOP   = 533;
  localparam int LIVE_CYCLES    = 680;
  localparam int RESCAN_TRACED  = 100;
  localparam int RESCAN_OFF_COL = 259;
  localparam int DECODE_QUIET   = 30000;
  localparam int DEDUP_SPACING  = 8;
  localparam int SPAN_GAP       = 64;
  localparam int SPAN_PAUSE_COL = 168;
  localparam int SPAN_PAUSE     = 200000;
  localparam int SPAN_SPACING   = 32;
  localparam int SPAN_RESCAN    = 900000;
  localparam int SPAN_POLL      = 20000;
  localparam int SPAN_QUIETS    = 3;
  localparam int WINDOW_GAP     = 128;
  localparam int WINDOW_RESUME  = 180;
  localparam int WINDOW_SENT    = 400000;
  localparam int WINDOW_COLUMNS = 256;
  localparam int DECODE_GAP     = 5;
  localparam int COLUMN_SLOTS   = STIM_MAX / 128;
  localparam int JOB_TIMEOUT    = 60000;
  localparam int DRAIN_LIMIT    = 600000;
  localparam int FIRST_JOB_WAIT = 150000;
  localparam int INGEST_TIMEOUT = 60000;
  localparam int CLAMP_LEAD     = 12;
  localparam real HOST_PERIOD   = 20.0;

  localparam int READY_PATTERN = 0;
  localparam int READY_HIGH    = 1;
  localparam int READY_SLOW    = 2;

  localparam int TAG_NONE      = -1;
  localparam int TAG_ZERO      = -2;
  localparam int TAG_KEEP      = -3;
  localparam int TAG_SAME      = -4;

  // ==========================================================================
  // Run options
  // ==========================================================================
  real    period_ns    = 9.765625;
  string  test_name    = "single";
  string  case_option  = "";
  int     seed         = 1;
  int     ready_pct    = 100;
  int     stall_high   = 0;
  int     stall_low    = 0;
  int     max_errors   = 1;
  bit     verbose      = 1'b0;
  longint cycle_budget = 0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  logic        clk_core      = 1'b0;
  logic        clk_host      = 1'b0;
  // The resets start high, so that the power-on reset at time 0 is an edge
  // and clears the synchronizers before the first clock edge.
  logic        rst_core_n    = 1'b1;
  logic        rst_host_n    = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] s_axis_tdata  = 16'h0;
  logic        s_axis_tuser  = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        pwr_req       = 1'b0;
  logic        pwr_ack;
  logic        pwr_iso_en    = 1'b0;
  logic        pwr_sw_rst_n  = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [25:0] scan_in       = 26'h0;
  logic [25:0] scan_out;
  logic        mbist_run     = 1'b0;
  logic        mbist_done;
  logic [14:0] mbist_fail;

  // Delays round to 1 ps, so reset lengths are taken from the period that
  // the clock actually runs at.
  real core_period = 9.766;
  bit  core_stopped = 1'b0;

  // A stop request holds clk_core low from its next fall, and the clock
  // resumes on its own grid of edges.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = 2.0 * real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_stopped)
        clk_core = ~clk_core;
    end
  end

  // The host clock starts 3.7 ns late so that its edges never line up with
  // the core clock's at the start.
  initial begin
    #3.7;
    forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .pwr_iso_en    (pwr_iso_en),
    .pwr_sw_rst_n  (pwr_sw_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Result and cycle count
  // ==========================================================================
  int     errors        = 0;
  longint core_cycle    = 0;
  longint host_cycle    = 0;
  bit     cancel_seen   = 1'b0;
  int     column_cycles = 0;
  bit     finished      = 1'b0;
  string  phase         = "reset";

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_host) host_cycle <= host_cycle + 1;

  // A process may run on after $finish until its next wait, so every report is
  // printed once and later failures are ignored.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (cancel_seen)
      $display("FIGURE cancel_column_cycles %0d", column_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL at %0t ps, core cycle %0d, %s: %s", $time, core_cycle, phase, message);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(input string message);
    if (!finished)
      $display("note at core cycle %0d: %s", core_cycle, message);
  endfunction

  always @(posedge clk_core) begin
    if (cycle_budget != 0 && core_cycle > cycle_budget) begin
      fail($sformatf("watchdog: run exceeded its budget of %0d cycles", cycle_budget));
      finish_run();
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [31:0] meta_mem    [0:7];
  logic [16:0] stim_mem    [0:STIM_MAX-1];
  logic [31:0] frame_mem   [0:FRAME_MAX*8-1];
  logic [31:0] column_mem  [0:CHECKED_MAX*33-1];
  logic [31:0] residual_mem [0:RESIDUAL_MAX*129-1];
  logic [31:0] drops_mem   [0:0];
  string       case_loaded = "";
  int          stim_count  = 0;
  int          frame_count = 0;
  int          check_count = 0;
  int          iter_case   = 1;
  int          power_col   = 0;
  int          hidden_count = 0;
  int          residual_count = 0;
  int          drops_expected = -1;

  bit          frame_found    [0:FRAME_MAX-1];
  int          frame_seen     [0:FRAME_MAX-1];
  int          frame_pass     [0:FRAME_MAX-1];
  int          frame_start    [0:FRAME_MAX-1];
  int          frame_rank     [0:FRAME_MAX-1];
  int          frame_column   [0:FRAME_MAX-1];
  int          frame_rank_last   [0:FRAME_MAX-1];
  int          frame_column_last [0:FRAME_MAX-1];
  int          send_columns   [$];
  bit          frames_checked = 1'b0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "meta.hex"}) || !file_exists({dir, "stim.hex"})) begin
      fail({"case ", name, " is missing (", dir, "meta.hex, stim.hex)"});
      finish_run();
      return;
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    stim_count   = int'(meta_mem[0]);
    frame_count  = int'(meta_mem[1]);
    check_count  = int'(meta_mem[2]);
    iter_case    = int'(meta_mem[4]);
    power_col    = int'(meta_mem[5]);
    hidden_count = int'(meta_mem[6]);
    residual_count = int'(meta_mem[7]);
    if (stim_count <= 0 || stim_count > STIM_MAX || frame_count > FRAME_MAX || check_count > CHECKED_MAX ||
        residual_count > RESIDUAL_MAX) begin
      fail($sformatf("case %s has sizes out of range: %0d beats, %0d frames, %0d columns, %0d residual columns",
                     name, stim_count, frame_count, check_count, residual_count));
      finish_run();
      return;
    end
    $readmemh({dir, "stim.hex"}, stim_mem, 0, stim_count - 1);
    if (frame_count > 0) begin
      if (!file_exists({dir, "frames.hex"})) begin
        fail({"case ", name, " has no frames.hex"});
        finish_run();
        return;
      end
      $readmemh({dir, "frames.hex"}, frame_mem, 0, frame_count * 8 - 1);
    end
    if (check_count > 0) begin
      if (!file_exists({dir, "columns.hex"})) begin
        fail({"case ", name, " has no columns.hex"});
        finish_run();
        return;
      end
      $readmemh({dir, "columns.hex"}, column_mem, 0, check_count * 33 - 1);
    end
    if (residual_count > 0) begin
      if (!file_exists({dir, "residual.hex"})) begin
        fail({"case ", name, " has no residual.hex"});
        finish_run();
        return;
      end
      $readmemh({dir, "residual.hex"}, residual_mem, 0, residual_count * 129 - 1);
    end
    drops_expected = -1;
    if (file_exists({dir, "drops.hex"})) begin
      $readmemh({dir, "drops.hex"}, drops_mem);
      drops_expected = int'(drops_mem[0]);
    end
    for (int i = 0; i < FRAME_MAX; i++) begin
      frame_found[i] = 1'b0;
      frame_seen[i]  = 0;
      frame_pass[i]  = -1;
      frame_start[i] = -1;
      frame_rank[i]  = -1;
      frame_column[i] = -1;
    end
    send_columns.delete();
    frames_checked = 1'b1;
    case_loaded    = name;
    note($sformatf("case %s: %0d beats, %0d frames (%0d hidden), %0d columns, %0d residual columns, iteration limit %0d, power column %0d",
                   name, stim_count, frame_count, hidden_count, check_count, residual_count, iter_case, power_col));
  endtask

  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  // ==========================================================================
  // Bench model of the configuration
  // ==========================================================================
  int     cfg_iter           = 1;
  int     cfg_threshold      = 24;
  bit     cfg_trace          = 1'b0;
  longint iter_change_cycle  = 0;
  longint trace_change_cycle = 0;
  bit     trace_always_on    = 1'b0;

  // ==========================================================================
  // Sample stream driver
  // ==========================================================================
  logic [16:0] insert_q          [$];
  int          insert_tag_q      [$];
  logic [16:0] beat_value        = 17'h0;
  int          beat_tag          = TAG_NONE;
  bit          beat_held         = 1'b0;
  bit          feed_on           = 1'b0;
  int          stim_index        = 0;
  longint      samples_taken     = 0;
  longint      live_caught_up    = 0;
  longint      beats_taken       = 0;
  longint      last_take_cycle   = 0;
  longint      last_record_cycle = 0;
  longint      stall_cycles      = 0;
  longint      stall_total       = 0;
  int          feed_limit        = STIM_MAX;
  int          feed_gap          = 0;
  longint      feed_next         = 0;
  longint      column_taken      [0:COLUMN_SLOTS-1];
  int          status_issued     = 0;
  int          column_issued     = 0;

  int          column_req_col  [$];
  int          column_req_tag  [$];
  int          column_maybe_col[$];
  int          status_req_tag  [$];
  int          status_maybe    = 0;

  function automatic logic [16:0] config_beat(input int opcode, input int value);
    return {1'b1, 4'(opcode), 12'(value)};
  endfunction

  function automatic void push_beat(input logic [16:0] value, input int tag);
    insert_q.push_back(value);
    insert_tag_q.push_back(tag);
  endfunction

  function automatic void beat_taken(input logic [16:0] value, input int tag);
    beats_taken++;
    if (verbose && value[16])
      note($sformatf("configuration beat %04h taken", value[15:0]));
    last_take_cycle = core_cycle;
    if (!value[16]) begin
      samples_taken++;
      if (samples_taken % 128 == 0) begin
        live_caught_up = ((live_caught_up > core_cycle) ? live_caught_up : core_cycle) + LIVE_CYCLES;
        if (samples_taken <= 128 * longint'(COLUMN_SLOTS))
          column_taken[int'(samples_taken / 128) - 1] = core_cycle;
      end
      return;
    end
    case (value[15:12])
      4'h1: cfg_threshold = int'(value[7:0]);
      4'h3: begin
        if (cfg_iter != int'(value[1:0]))
          iter_change_cycle = core_cycle;
        cfg_iter = int'(value[1:0]);
      end
      4'h4: begin
        if (cfg_trace != value[0])
          trace_change_cycle = core_cycle;
        cfg_trace = value[0];
        if (!value[0])
          trace_always_on = 1'b0;
      end
      4'h5: begin
        column_req_col.push_back(int'(value[7:0]));
        column_req_tag.push_back(tag);
        column_issued++;
      end
      4'h6: begin
        status_req_tag.push_back(tag);
        status_issued++;
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_core_n)
        fail("s_axis beat taken while rst_core_n is asserted");
      beat_taken(beat_value, beat_tag);
      beat_held = 1'b0;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      stall_total++;
    end else begin
      stall_cycles = 0;
    end
    // A candidate may hold the ring until the live FFT has closed it 172
    // columns on, so a stall only fails while no record shows progress.
    // Rescans send nothing for the copies they decode, and after six jobs
    // at one start (start_header) ingest waits about 170,000 cycles with no
    // record while they run.
    if (stall_cycles > STALL_LIMIT && core_cycle - last_record_cycle > STALL_LIMIT)
      fail($sformatf("s_axis_tready held low for %0d cycles, the last %0d with no record",
                     stall_cycles, STALL_LIMIT));
    if (!beat_held) begin
      if (insert_q.size() != 0) begin
        beat_value = insert_q.pop_front();
        beat_tag   = insert_tag_q.pop_front();
        beat_held  = 1'b1;
      end else if (feed_on && stim_index < stim_count && stim_index < feed_limit && core_cycle >= feed_next) begin
        beat_value = stim_mem[stim_index];
        beat_tag   = TAG_NONE;
        beat_held  = 1'b1;
        stim_index++;
        if (!beat_value[16])
          feed_next = core_cycle + feed_gap;
      end
    end
    s_axis_tvalid <= beat_held;
    s_axis_tdata  <= beat_value[15:0];
    s_axis_tuser  <= beat_value[16];
  end

  // ==========================================================================
  // Decode time
  // ==========================================================================
  bit     decode_figures  = 1'b0;
  int     decode_reported = 0;

  // A burst of L bytes spans 8L + 41 symbols of 128 samples, and its track
  // cannot close before the column after its last one has been taken.
  function automatic void report_decode(input int e, input longint cycle);
    int first;
    int after;
    if (e < 0)
      return;
    first = 128 * int'(frame_mem[8*e][15:0]) + int'(frame_mem[8*e+1][22:16]);
    after = (first + 128 * (8 * int'(frame_mem[8*e][23:16]) + 41) - 1) / 128 + 1;
    if (after >= COLUMN_SLOTS || samples_taken < 128 * longint'(after) + 128) begin
      fail($sformatf("frame %0d sent before column %0d, the one after its burst, was taken", e, after));
      return;
    end
    if (finished)
      return;
    decode_reported++;
    note($sformatf("frame %0d: column %0d taken at cycle %0d, record at cycle %0d", e, after,
                   column_taken[after], cycle));
    $display("FIGURE decode_cycles %0d", cycle - column_taken[after]);
  endfunction

  // ==========================================================================
  // Reset and power event log
  // ==========================================================================
  longint core_reset_cycle  = -100000;
  longint host_reset_cycle  = -100000;
  longint power_event_cycle = -100000;
  longint core_reset_host   = -100000;
  bit     power_off_seen    = 1'b0;
  bit     vdd_off           = 1'b0;
  int     core_release_edges = 100;
  int     host_release_edges = 100;
  bit     armed_core        = 1'b0;
  bit     armed_host        = 1'b0;
  bit     trace_drop_valid  = 1'b1;
  bit     accounting_valid  = 1'b1;

  always @(pwr_req or pwr_iso_en or pwr_sw_rst_n)
    power_event_cycle = core_cycle;

  // ==========================================================================
  // Record bookkeeping
  // ==========================================================================
  int     records_total     = 0;
  int     frames_total      = 0;
  int     aborts_seen       = 0;
  int     status_rx         = 0;
  int     columns_rx        = 0;

  // frames decoded since the last core reset
  int     seen_count        = 0;
  int     seen_start  [0:SEEN_MAX-1];
  int     seen_length [0:SEEN_MAX-1];
  int     seen_bin    [0:SEEN_MAX-1];
  int     seen_crc    [0:SEEN_MAX-1];
  int     seen_pass   [0:SEEN_MAX-1];

  // cancel jobs since the last core reset
  int     jobs_owed_min     = 0;
  int     jobs_owed_max     = 0;
  int     summaries         = 0;
  int     summaries_dropped = 0;
  int     summaries_aborted = 0;
  int     dropped_last      = 0;
  bit     job_number_used [0:255];
  int     job_status      [0:255];
  int     job_first       [0:255];
  int     job_columns     [0:255];
  int     abort_expected    = 0;
  int     abort_column      = -1;
  int     abort_words       = -1;
  longint abort_cycle       = -100000;
  int     last_summary_status = -1;
  int     frames_first_summary = -1;
  int     last_summary_column = -1;
  longint last_summary_cycle  = -100000;
  bit     replaced_check    = 1'b0;

  // trace records since the last reset
  int     trace_rx          = 0;
  bit     trace_have_last   = 1'b0;
  int     trace_last_seq    = 0;
  int     trace_last_col    = 0;
  longint trace_last_cycle  = 0;
  bit     trace_last_fresh  = 1'b0;
  int     trace_last_record = 0;
  int     chain_excess      = 0;
  int     chain_pairs       = 0;
  int     tight_pairs       = 0;
  int     trace_first_seq   = -1;
  int     trace_gaps        = 0;
  int     trace_pairs       = 0;
  int     job_trace_col [$];
  int     job_trace_cnt [$];
  bit     tail_open         = 1'b0;
  int     tail_job          = 0;
  int     tail_status       = 0;
  int     tail_done         = 0;
  int     tail_column       = 0;
  int     tail_largest      = 0;
  int     tail_in_range     = 0;
  int     tail_max          = 0;
  longint no_trace_after    = 0;
  bit     no_trace_window   = 1'b0;
  longint req_rise_cycle    = 0;
  int     traces_at_req     = 0;

  // status counters since the last core reset
  int     status_last [0:4];

  function automatic void clear_core_state();
    seen_count        = 0;
    jobs_owed_min     = 0;
    jobs_owed_max     = 0;
    summaries         = 0;
    summaries_dropped = 0;
    summaries_aborted = 0;
    dropped_last      = 0;
    abort_expected    = 0;
    abort_column      = -1;
    power_off_seen    = 1'b0;
    trace_have_last   = 1'b0;
    trace_first_seq   = -1;
    trace_gaps        = 0;
    trace_drop_valid  = 1'b1;
    accounting_valid  = 1'b1;
    job_trace_col.delete();
    job_trace_cnt.delete();
    tail_open = 1'b0;
    frames_first_summary = -1;
    for (int i = 0; i < 256; i++) begin
      job_number_used[i] = 1'b0;
      job_status[i]      = -1;
    end
    for (int i = 0; i < 5; i++)
      status_last[i] = 0;
    cfg_iter        = 1;
    cfg_threshold   = 24;
    cfg_trace       = 1'b0;
    trace_always_on = 1'b0;
  endfunction

  function automatic void requests_to_maybe();
    while (column_req_col.size() != 0) begin
      column_maybe_col.push_back(column_req_col.pop_front());
      void'(column_req_tag.pop_front());
    end
    status_maybe += status_req_tag.size();
    status_req_tag.delete();
  endfunction

  // ==========================================================================
  // Record parser
  // ==========================================================================
  logic [31:0] record_beat [0:RECORD_MAX-1];
  bit          in_record     = 1'b0;
  int          record_pos    = 0;
  int          record_length = 0;
  int          record_type   = 0;
  longint      record_cycle  = 0;
  bit          record_fresh  = 1'b0;
  bit          record_cut    = 1'b0;
  longint      record_cut_host = 0;
  bit          host_prev_valid = 1'b0;
  bit          host_prev_ready = 1'b0;
  logic [31:0] host_prev_data  = 32'h0;
  bit          host_prev_last  = 1'b0;

  function automatic int record_beats(input logic [31:0] header);
    case (header[31:28])
      4'h1: begin
        if (header[23:16] < 8'd1 || header[23:16] > 8'd16)
          return -1;
        return 3 + (int'(header[23:16]) + 3) / 4;
      end
      4'h2:    return 3;
      4'h3:    return 2;
      4'h4:    return 33;
      4'h6:    return 3;
      default: return -1;
    endcase
  endfunction

  function automatic void host_beat(input logic [31:0] data, input bit last);
    bit is_abort;
    is_abort = (data == 32'h5000_0000) && last;
    if (!in_record) begin
      if (data[31:28] == 4'h5) begin
        fail($sformatf("abort beat %08h outside a record", data));
        return;
      end
      if (!rst_core_n && host_cycle - core_reset_host > 6)
        fail("record started while rst_core_n is asserted");
      record_length = record_beats(data);
      if (record_length < 0) begin
        fail($sformatf("record header %08h has an unknown type or length", data));
        return;
      end
      record_type  = int'(data[31:28]);
      record_pos   = 0;
      record_cycle = core_cycle;
      record_fresh = !host_prev_valid;
      record_cut   = !rst_core_n || host_cycle - core_reset_host <= 8;
      record_cut_host = core_reset_host;
      in_record    = 1'b1;
    end else if (record_cut && host_cycle - record_cut_host > 6 && !is_abort) begin
      fail($sformatf("beat %08h of a record after a core reset, not an abort beat", data));
    end
    if (in_record && is_abort && record_pos > 0 && record_cut) begin
      in_record = 1'b0;
      aborts_seen++;
      last_record_cycle = core_cycle;
      note($sformatf("abort beat ended a type %0d record after %0d beats", record_type, record_pos));
      return;
    end
    record_beat[record_pos] = data;
    record_pos++;
    if (last) begin
      in_record = 1'b0;
      if (record_pos != record_length) begin
        fail($sformatf("tlast on beat %0d (%08h) of a type %0d record of %0d beats",
                       record_pos, data, record_type, record_length));
        return;
      end
      last_record_cycle = core_cycle;
      records_total++;
      record_done();
    end else if (record_pos >= record_length) begin
      fail($sformatf("tlast missing on beat %0d of a type %0d record", record_pos, record_type));
      in_record = 1'b0;
    end
  endfunction

  function automatic void record_done();
    if (verbose)
      note($sformatf("record type %0d, %0d beats, header %08h", record_type, record_pos, record_beat[0]));
    case (record_type)
      1: check_frame();
      2: check_summary();
      3: check_trace();
      4: check_column();
      6: check_status();
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Frame records
  // ==========================================================================
  function automatic int wrap_distance(input int a, input int b);
    int d;
    d = (a - b) & 16'hffff;
    if (d >= 32768)
      d = 65536 - d;
    return d;
  endfunction

  function automatic void check_frame();
    int          length;
    int          pass;
    int          start;
    int          bin;
    logic [15:0] crc;
    logic [15:0] crc_rx;
    logic [7:0]  byte_value;
    int          words;
    int          match;
    bit          uncertain;
    logic [31:0] mask;
    int          e;
    int          increment;
    int          increment_error;

    frames_total++;
    length = int'(record_beat[0][23:16]);
    pass   = int'(record_beat[0][27:26]);
    start  = int'(record_beat[0][15:0]);
    bin    = int'(record_beat[1][8:2]);
    increment = int'(record_beat[1][31:16]);
    words  = (length + 3) / 4;
    crc_rx = record_beat[2 + words][15:0];
    if (record_beat[0][25:24] != 2'b00 || record_beat[1][15:9] != 7'h0 || record_beat[1][1:0] != 2'b00)
      fail($sformatf("frame record reserved bits set: %08h %08h", record_beat[0], record_beat[1]));
    if (record_beat[2 + words][31:16] != 16'h0)
      fail($sformatf("frame CRC beat %08h has upper bits set", record_beat[2 + words]));

    crc = crc16_update(16'hffff, 8'(length));
    for (int i = 0; i < length; i++) begin
      byte_value = record_beat[2 + i / 4][8 * (i % 4) +: 8];
      crc = crc16_update(crc, byte_value);
    end
    for (int i = length; i < 4 * words; i++)
      if (record_beat[2 + i / 4][8 * (i % 4) +: 8] != 8'h0)
        fail($sformatf("frame at column %0d: padding byte %0d not zero", start, i));
    if (crc != crc_rx)
      fail($sformatf("frame at column %0d: CRC %04h, bench computes %04h", start, crc_rx, crc));

    // duplicate against every frame since reset
    for (int i = 0; i < seen_count && i < SEEN_MAX; i++)
      if (seen_crc[i] == int'(crc_rx) && seen_length[i] == length &&
          wrap_distance(seen_start[i], start) <= 2 && seen_bin[i] - bin <= 2 && bin - seen_bin[i] <= 2)
        fail($sformatf("duplicate frame: column %0d bin %0d CRC %04h pass %0d, first seen pass %0d, %0d frames earlier",
                       start, bin, crc_rx, pass, seen_pass[i], seen_count - i));
    if (seen_count < SEEN_MAX) begin
      seen_start[seen_count]  = start;
      seen_length[seen_count] = length;
      seen_bin[seen_count]    = bin;
      seen_crc[seen_count]    = int'(crc_rx);
      seen_pass[seen_count]   = pass;
      seen_count++;
    end

    send_columns.push_back(int'(samples_taken / 128));

    // expected frame
    match = -1;
    if (frames_checked) begin
      for (e = 0; e < frame_count; e++) begin
        if (int'(frame_mem[8*e][23:16]) != length || frame_mem[8*e+6][15:0] != crc_rx)
          continue;
        if (wrap_distance(int'(frame_mem[8*e][15:0]), start) > 2)
          continue;
        if (int'(frame_mem[8*e+1][7:0]) - bin > 2 || bin - int'(frame_mem[8*e+1][7:0]) > 2)
          continue;
        mask = 32'h0;
        for (int k = 0; k < words; k++) begin
          mask = (length - 4 * k >= 4) ? 32'hffff_ffff : ((32'h1 << (8 * (length - 4 * k))) - 1);
          if ((frame_mem[8*e+2+k] & mask) != (record_beat[2+k] & mask))
            break;
          if (k == words - 1)
            match = e;
        end
        if (match >= 0)
          break;
      end
      if (match < 0) begin
        fail($sformatf("unexpected frame: column %0d bin %0d length %0d CRC %04h pass %0d",
                       start, bin, length, crc_rx, pass));
      end else begin
        frame_seen[match]++;
        frame_found[match] = 1'b1;
        frame_pass[match]  = pass;
        frame_start[match] = start;
        if (frame_rank[match] < 0) begin
          frame_rank[match]   = frames_total;
          frame_column[match] = int'(samples_taken / 128);
        end
        frame_rank_last[match]   = frames_total;
        frame_column_last[match] = int'(samples_taken / 128);
        if (frame_mem[8*match+1][8] && pass < 1)
          fail($sformatf("hidden frame at column %0d decoded with pass 0", start));
        increment_error = wrap_distance(increment, int'(frame_mem[8*match+7][15:0]));
        if (increment_error > NCO_SLACK)
          fail($sformatf("frame at column %0d: NCO increment %04h, the burst starts at %04h (%0d apart, %0d allowed)",
                         start, increment, frame_mem[8*match+7][15:0], increment_error, NCO_SLACK));
      end
    end
    note($sformatf("frame: column %0d bin %0d increment %04h length %0d pass %0d CRC %04h%s", start, bin, increment,
                   length, pass, crc_rx,
                   (match >= 0) ? $sformatf(" = expected frame %0d, increment %0d from the burst", match,
                                            increment_error) : ""));
    if (decode_figures)
      report_decode(match, record_cycle);

    // cancel jobs owed for this decode
    uncertain = pwr_req || vdd_off || (core_cycle - power_event_cycle < POWER_SETTLE) ||
                (core_cycle - iter_change_cycle < POWER_SETTLE);
    if (uncertain || pass < cfg_iter)
      jobs_owed_max++;
    if (!uncertain && pass < cfg_iter)
      jobs_owed_min++;
  endfunction

  // ==========================================================================
  // Cancel summary records
  // ==========================================================================
  function automatic void check_summary();
    int status;
    int job;
    int done;
    int largest;
    int last_col;
    int words;
    int dropped;
    int first_col;
    int in_range;
    int range_max;
    bit matched;

    status   = int'(record_beat[0][27:24]);
    job      = int'(record_beat[0][23:16]);
    done     = int'(record_beat[0][15:0]);
    largest  = int'(record_beat[1][31:16]);
    last_col = int'(record_beat[1][15:0]);
    words    = int'(record_beat[2][23:16]);
    dropped  = int'(record_beat[2][15:0]);
    cancel_seen = 1'b1;
    summaries++;
    if (summaries == 1)
      frames_first_summary = frames_total;
    note($sformatf("summary: job %0d status %0d columns %0d largest %0d last column %0d words %0d dropped %0d",
                   job, status, done, largest, last_col, words, dropped));

    if (record_beat[2][31:24] != 8'h0)
      fail($sformatf("summary beat 2 %08h has upper bits set", record_beat[2]));
    if (job_number_used[job])
      fail($sformatf("second summary record for job %0d", job));
    job_number_used[job] = 1'b1;
    job_status[job]      = status;
    job_first[job]       = (last_col - done + 1) & 16'hffff;
    job_columns[job]     = done;
    if (largest > column_cycles)
      column_cycles = largest;
    if (largest > COLUMN_LIMIT)
      fail($sformatf("job %0d: column took %0d cycles, above %0d", job, largest, COLUMN_LIMIT));
    if (dropped < dropped_last)
      fail($sformatf("jobs dropped fell from %0d to %0d", dropped_last, dropped));
    dropped_last = dropped;

    case (status)
      0: begin
        if (done == 0)
          fail($sformatf("complete job %0d reports no columns", job));
        if (largest < LEASE_CYCLES)
          fail($sformatf("complete job %0d: largest column count %0d below the %0d-cycle lease", job, largest, LEASE_CYCLES));
        first_col = (last_col - done + 1) & 16'hffff;
        matched   = 1'b0;
        for (int i = 0; i < seen_count && i < SEEN_MAX; i++)
          if (wrap_distance(seen_start[i], first_col) <= 2 &&
              done >= 40 + 8 * seen_length[i] && done <= 43 + 8 * seen_length[i])
            matched = 1'b1;
        if (!matched)
          fail($sformatf("complete job %0d (columns %0d to %0d) matches no decoded frame", job, first_col, last_col));
        // The rescan reads the job's columns after this record, so none of
        // them may have been replaced yet. Sample counts run from the case
        // start, which must follow a core reset.
        if (replaced_check && samples_taken >= 128 * longint'(first_col + 256))
          fail($sformatf("complete job %0d (columns %0d to %0d) reported after ingest took %0d samples, up to column %0d, so its rescan reads replaced columns",
                         job, first_col, last_col, samples_taken, (samples_taken - 1) / 128));
      end
      1: begin
        summaries_aborted++;
        if (abort_expected == 0)
          fail($sformatf("job %0d aborted without a domain reset or early clamp", job));
        else begin
          abort_expected--;
          abort_words = words;
          if (words > 32)
            fail($sformatf("aborted job %0d reports %0d words written back", job, words));
          if (abort_column >= 0 && last_col != abort_column)
            fail($sformatf("aborted job %0d: column %0d, the column in flight was %0d", job, last_col, abort_column));
        end
      end
      2: begin
        summaries_dropped++;
        // With VDD_SW on, a job is dropped only when ingest had replaced the
        // column before its first column, the one named in the record, before
        // the job was queued.
        if (!power_off_seen && samples_taken <= 128 * longint'(last_col + 255))
          fail($sformatf("job %0d dropped although VDD_SW was never off and ingest took only %0d samples, up to column %0d",
                         job, samples_taken, (samples_taken - 1) / 128));
        if (dropped < summaries_dropped)
          fail($sformatf("summary counts %0d jobs dropped, %0d dropped summaries seen", dropped, summaries_dropped));
      end
      default:
        fail($sformatf("summary of job %0d has status %0d", job, status));
    endcase

    // trace records of this job
    // The trace record of a job's last column comes after its summary, so
    // the next trace record, when it names that column, is checked in
    // check_trace against this summary and not against the next job.
    if (status <= 1) begin
      in_range  = 0;
      range_max = 0;
      tail_open = 1'b1;
      first_col = (last_col - done + 1) & 16'hffff;
      for (int i = 0; i < job_trace_col.size(); i++) begin
        if (((job_trace_col[i] - first_col) & 16'hffff) < done) begin
          in_range++;
          if (job_trace_cnt[i] > range_max)
            range_max = job_trace_cnt[i];
          if (job_trace_col[i] == last_col)
            tail_open = 1'b0;
        end
      end
      tail_job      = job;
      tail_status   = status;
      tail_done     = done;
      tail_column   = last_col;
      tail_largest  = largest;
      tail_in_range = in_range;
      tail_max      = range_max;
      if (range_max > largest)
        fail($sformatf("job %0d: trace count %0d above the summary's largest %0d", job, range_max, largest));
      if (status == 0 && in_range == done && range_max != largest)
        fail($sformatf("job %0d: every column traced, largest %0d, summary gives %0d", job, range_max, largest));
      job_trace_col.delete();
      job_trace_cnt.delete();
      last_summary_status = status;
      last_summary_column = last_col;
      last_summary_cycle  = core_cycle;
    end
  endfunction

  // ==========================================================================
  // Trace records
  // ==========================================================================
  function automatic void check_trace();
    int seq;
    int col;
    int count;
    int gap;
    longint interval;
    bit back_to_back;

    seq   = int'(record_beat[0][27:16]);
    col   = int'(record_beat[0][15:0]);
    count = int'(record_beat[1][15:0]);
    cancel_seen = 1'b1;
    trace_rx++;
    if (verbose)
      note($sformatf("trace: sequence %0d column %0d count %0d, header at core cycle %0d%s",
                     seq, col, count, record_cycle, record_fresh ? ", idle stream" : ""));

    if (record_beat[1][31:16] != 16'h0)
      fail($sformatf("trace beat 1 %08h has upper bits set", record_beat[1]));
    if (!cfg_trace && core_cycle - trace_change_cycle > POWER_SETTLE)
      fail("trace record while trace is off");
    if (count > COLUMN_LIMIT)
      fail($sformatf("trace: column %0d took %0d cycles, above %0d", col, count, COLUMN_LIMIT));
    if (count < LEASE_CYCLES && core_cycle - abort_cycle > POWER_SETTLE)
      fail($sformatf("trace: column %0d count %0d below the %0d-cycle lease", col, count, LEASE_CYCLES));
    if (count > column_cycles)
      column_cycles = count;
    if (no_trace_window && core_cycle > no_trace_after)
      fail($sformatf("trace record of column %0d while the partition is powered down", col));

    back_to_back = 1'b0;
    if (trace_have_last) begin
      gap = (seq - trace_last_seq) & 12'hfff;
      if (gap == 0)
        fail($sformatf("trace sequence number %0d repeated", seq));
      else
        trace_gaps += gap - 1;

      // A column starts only after the previous one is done, so a count can
      // never exceed the time between two consecutive records, provided the
      // first one was not held behind other records and no power event or
      // reset came in between.
      interval = record_cycle - trace_last_cycle;
      if (gap == 1 && trace_last_fresh &&
          power_event_cycle < trace_last_cycle - 1000 &&
          core_reset_cycle < trace_last_cycle && host_reset_cycle < trace_last_cycle) begin
        trace_pairs++;
        if (count > interval + ARRIVAL_SLACK)
          fail($sformatf("trace: column %0d count %0d exceeds the %0d cycles seen since the previous record",
                         col, count, interval));
        back_to_back = record_fresh && records_total == trace_last_record + 1 &&
                       col == ((trace_last_col + 1) & 16'hffff);
      end

      // Two columns of one job in a row, both records on an idle stream with
      // nothing between them: the interval is the second count plus the issue
      // latency, within the crossing jitter. Over a chain of such pairs the
      // jitter does not add up, so the counts may exceed the time seen by one
      // jitter at most.
      if (back_to_back) begin
        tight_pairs++;
        chain_pairs++;
        chain_excess += int'(interval) - count;
        if (interval - count > ISSUE_SLACK)
          fail($sformatf("trace: column %0d count %0d is more than %0d cycles below the %0d cycles since column %0d",
                         col, count, ISSUE_SLACK, interval, trace_last_col));
        if (chain_excess < -ARRIVAL_JITTER)
          fail($sformatf("trace: the counts of %0d back-to-back columns up to column %0d exceed the time seen by %0d cycles",
                         chain_pairs, col, -chain_excess));
      end
    end else if (trace_first_seq < 0) begin
      trace_first_seq = seq;
    end
    if (!back_to_back) begin
      chain_excess = 0;
      chain_pairs  = 0;
    end
    trace_have_last   = 1'b1;
    trace_last_seq    = seq;
    trace_last_col    = col;
    trace_last_cycle  = record_cycle;
    trace_last_fresh  = record_fresh;
    trace_last_record = records_total;

    // last column of the job summarized before it
    if (tail_open && col == tail_column) begin
      tail_open = 1'b0;
      if (count > tail_max)
        tail_max = count;
      if (tail_max > tail_largest)
        fail($sformatf("job %0d: trace count %0d above the summary's largest %0d", tail_job, tail_max, tail_largest));
      if (tail_status == 0 && tail_in_range + 1 == tail_done && tail_max != tail_largest)
        fail($sformatf("job %0d: every column traced, largest %0d, summary gives %0d", tail_job, tail_max, tail_largest));
      return;
    end
    tail_open = 1'b0;
    job_trace_col.push_back(col);
    job_trace_cnt.push_back(count);
  endfunction

  // ==========================================================================
  // Column and status records
  // ==========================================================================
  logic [31:0] column_kept [0:31];

  function automatic void check_column();
    int col;
    int tag;
    int base;
    col = int'(record_beat[0][7:0]);
    columns_rx++;
    if (record_beat[0][31:8] != 24'h400000)
      fail($sformatf("column record header %08h", record_beat[0]));
    if (column_maybe_col.size() != 0 && column_maybe_col[0] == col) begin
      void'(column_maybe_col.pop_front());
      return;
    end
    column_maybe_col.delete();
    if (column_req_col.size() == 0) begin
      fail($sformatf("column record of column %0d without a column read", col));
      return;
    end
    tag = column_req_tag.pop_front();
    if (column_req_col.pop_front() != col)
      fail($sformatf("column record of column %0d out of order", col));
    if (tag == TAG_KEEP) begin
      for (int k = 0; k < 32; k++)
        column_kept[k] = record_beat[1 + k];
    end else if (tag == TAG_SAME) begin
      for (int k = 0; k < 32; k++)
        if (record_beat[1 + k] !== column_kept[k]) begin
          fail($sformatf("column %0d beat %0d changed across the core reset: %08h, before it %08h",
                         col, 1 + k, record_beat[1 + k], column_kept[k]));
          break;
        end
    end else if (tag >= RESIDUAL_TAG) begin
      check_residual(col, tag - RESIDUAL_TAG);
    end else if (tag >= 0) begin
      base = 33 * tag;
      if (int'(column_mem[base][7:0]) != col)
        fail($sformatf("column record of column %0d answers the read of %0d", col, column_mem[base][7:0]));
      for (int k = 0; k < 32; k++)
        if (record_beat[1 + k] !== column_mem[base + 1 + k]) begin
          fail($sformatf("column %0d (sequence %0d) beat %0d: %08h, expected %08h",
                         col, column_mem[base][15:0], 1 + k, record_beat[1 + k], column_mem[base + 1 + k]));
          break;
        end
    end
  endfunction

  // A bin word with bit 24 set holds the exact level of the bin, which the
  // model computes from the cancel job that the case's jobs.txt records
  // (3.5). Every such bin must match. Other bins hold bounds: a few may
  // leave them, and a burst bin above its ceiling always fails. When bit 24
  // of the sequence word is set, the mean level of the bins flagged by bit
  // 25, those away from every signal, must not exceed bits [23:16] of it.
  function automatic void check_residual(input int col, input int index);
    int base;
    int level;
    int outside;
    int first_bin;
    int excess;
    int worst;
    int worst_bin;
    int exact;
    int differ;
    int differ_bin;
    int away;
    int away_sum;
    logic [31:0] bound;
    base = 129 * index;
    if (int'(residual_mem[base][7:0]) != col)
      fail($sformatf("column record of column %0d answers the residual read of %0d", col, residual_mem[base][7:0]));
    outside    = 0;
    first_bin  = -1;
    worst      = 0;
    worst_bin  = -1;
    exact      = 0;
    differ     = 0;
    differ_bin = -1;
    away       = 0;
    away_sum   = 0;
    for (int k = 0; k < 128; k++) begin
      level = int'(record_beat[1 + k / 4][8 * (k % 4) +: 8]);
      bound = residual_mem[base + 1 + k];
      if ($isunknown(record_beat[1 + k / 4][8 * (k % 4) +: 8])) begin
        fail($sformatf("rewritten column %0d bin %0d unknown", col, k));
        return;
      end
      if (verbose)
        note($sformatf("residual column %0d bin %0d level %0d bounds %0d %0d ceiling %0d%s", col, k, level,
                       bound[7:0], bound[15:8], bound[23:16], bound[24] ? " exact" : ""));
      if (bound[25]) begin
        away++;
        away_sum += level;
      end
      if (bound[24]) begin
        exact++;
        if (level != int'(bound[7:0])) begin
          if (differ_bin < 0)
            differ_bin = k;
          differ++;
        end
        continue;
      end
      // A bin at level 0 (a power of exactly zero) only counts as outside
      // its bounds, because the partition's rounding gives one now and then
      // (the exact columns 3 and 51 of start_boundary each hold one). A
      // column zeroed by a faulty rewrite still fails on the count.
      if (level == 0 && bound[7:0] != 8'h0) begin
        outside++;
        if (first_bin < 0)
          first_bin = k;
        continue;
      end
      if (level > int'(bound[23:16]))
        fail($sformatf("rewritten column %0d (sequence %0d) bin %0d at %0d, above its burst ceiling %0d",
                       col, residual_mem[base][15:0], k, level, bound[23:16]));
      excess = (level < int'(bound[7:0])) ? int'(bound[7:0]) - level : level - int'(bound[15:8]);
      if (excess > 0) begin
        outside++;
        if (first_bin < 0)
          first_bin = k;
      end
      if (excess > worst) begin
        worst     = excess;
        worst_bin = k;
      end
    end
    if (residual_mem[base][24] && away > 0 && away_sum > away * int'(residual_mem[base][23:16]))
      fail($sformatf("rewritten column %0d (sequence %0d): mean level %0.1f over %0d bins away from every signal, above %0d",
                     col, residual_mem[base][15:0], real'(away_sum) / away, away, residual_mem[base][23:16]));
    if (differ > 0)
      fail($sformatf("rewritten column %0d (sequence %0d): %0d of %0d exact bins differ, first bin %0d at %0d, expected %0d",
                     col, residual_mem[base][15:0], differ, exact, differ_bin,
                     int'(record_beat[1 + differ_bin / 4][8 * (differ_bin % 4) +: 8]),
                     int'(residual_mem[base + 1 + differ_bin][7:0])));
    else if (outside > OUTSIDE_MAX)
      fail($sformatf("rewritten column %0d (sequence %0d): %0d bins outside the residual bounds, %0d allowed, first bin %0d",
                     col, residual_mem[base][15:0], outside, OUTSIDE_MAX, first_bin));
    else if (worst > EXCESS_MAX)
      fail($sformatf("rewritten column %0d (sequence %0d) bin %0d lies %0d steps outside its bounds, %0d allowed",
                     col, residual_mem[base][15:0], worst_bin, worst, EXCESS_MAX));
    else if (exact == 128)
      note($sformatf("rewritten column %0d: all 128 bins exact", col));
    else
      note($sformatf("rewritten column %0d: %0d bins exact, %0d bins outside the residual bounds, at most %0d steps",
                     col, exact, outside, worst));
  endfunction

  function automatic void check_status();
    int value [0:4];
    int tag;
    status_rx++;
    if (record_beat[0] != 32'h6000_0000)
      fail($sformatf("status record header %08h", record_beat[0]));
    if (record_beat[2][31:8] != 24'h0)
      fail($sformatf("status beat 2 %08h has upper bits set", record_beat[2]));
    value[0] = int'(record_beat[1][31:24]);
    value[1] = int'(record_beat[1][23:16]);
    value[2] = int'(record_beat[1][15:8]);
    value[3] = int'(record_beat[1][7:0]);
    value[4] = int'(record_beat[2][7:0]);
    note($sformatf("status: ts_drop %0d dup %0d jq_full %0d trace_drop %0d job_drop %0d",
                   value[0], value[1], value[2], value[3], value[4]));
    if (status_maybe > 0 && host_cycle - core_reset_host <= 8) begin
      status_maybe--;
    end else if (status_req_tag.size() != 0) begin
      tag = status_req_tag.pop_front();
      if (tag == TAG_ZERO && (value[0] | value[1] | value[2] | value[3] | value[4]) != 0)
        fail("status counters not cleared by reset");
      for (int i = 0; i < 5; i++)
        if (value[i] < status_last[i])
          fail($sformatf("status counter %0d fell from %0d to %0d", i, status_last[i], value[i]));
      for (int i = 0; i < 5; i++)
        status_last[i] = value[i];
    end else if (status_maybe > 0) begin
      status_maybe--;
    end else begin
      fail("status record without a status read");
    end
  endfunction

  // ==========================================================================
  // Host side: ready pattern, beat capture and port checks
  // ==========================================================================
  int     ready_mode  = READY_PATTERN;
  int     stall_phase = 0;

  // A reset that the bench asserts at a clock edge reaches the flops in the
  // same time step, after the monitor may already have run, so an output
  // seen high then is judged 1 ps later.
  task automatic confirm_host_reset();
    fork
      begin
        #0.001;
        if (!rst_host_n && m_axis_tvalid)
          fail("m_axis_tvalid high while rst_host_n is asserted");
      end
    join_none
  endtask

  task automatic confirm_core_reset();
    fork
      begin
        #0.001;
        if (!rst_core_n && s_axis_tready)
          fail("s_axis_tready high while rst_core_n is asserted");
        if (!rst_core_n && pwr_ack)
          fail("pwr_ack high while rst_core_n is asserted");
      end
    join_none
  endtask

  always @(posedge clk_host) begin
    if (!rst_host_n) begin
      host_release_edges = 0;
      if (armed_host && m_axis_tvalid)
        confirm_host_reset();
      in_record = 1'b0;
    end else begin
      if (host_release_edges < 100)
        host_release_edges++;
      if (host_release_edges <= 2 && m_axis_tvalid)
        fail("m_axis_tvalid high before the host reset synchronizer released");
      if (armed_host && $isunknown({m_axis_tvalid, m_axis_tlast}))
        fail("m_axis_tvalid or m_axis_tlast unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata) && !(in_record && record_type == 4))
        fail("m_axis_tdata unknown while m_axis_tvalid is high");
      if (host_prev_valid && !host_prev_ready && host_cycle - core_reset_host > 8 && rst_core_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid withdrawn before the beat was taken");
        else if (m_axis_tdata != host_prev_data || m_axis_tlast != host_prev_last)
          fail("m_axis beat changed before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready)
        host_beat(m_axis_tdata, m_axis_tlast);
    end
    host_prev_valid = rst_host_n && (m_axis_tvalid === 1'b1);
    host_prev_ready = m_axis_tready;
    host_prev_data  = m_axis_tdata;
    host_prev_last  = m_axis_tlast;

    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_SLOW: m_axis_tready <= (host_cycle % 4) == 0;
      default: begin
        if (stall_high > 0) begin
          stall_phase = (stall_phase + 1) % (stall_high + stall_low);
          m_axis_tready <= stall_phase < stall_high;
        end else begin
          m_axis_tready <= ($urandom % 100) < ready_pct;
        end
      end
    endcase
  end

  // ==========================================================================
  // Core side port checks
  // ==========================================================================
  bit req_prev = 1'b0;
  bit ack_prev = 1'b0;

  // The bench drives pwr_req at clk_core rises, and a driving task may commit
  // its update before an always block at the same rise reads the pin. Both
  // power pins are therefore sampled at the fall, where they are stable.
  always @(negedge clk_core) begin
    if (rst_core_n && armed_core && pwr_ack === 1'b1 && !req_prev)
      fail("pwr_ack high after a clk_core edge that sampled pwr_req low");
    if (verbose && (pwr_req != req_prev || pwr_ack != ack_prev))
      note($sformatf("pwr_req %b pwr_ack %b", pwr_req, pwr_ack));
    req_prev = pwr_req;
    ack_prev = pwr_ack;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_release_edges = 0;
      if (armed_core && (s_axis_tready || pwr_ack))
        confirm_core_reset();
    end else begin
      if (core_release_edges < 100)
        core_release_edges++;
      if (core_release_edges <= 3 && s_axis_tready)
        fail($sformatf("s_axis_tready high at edge %0d after rst_core_n release", core_release_edges));
    end
    if (armed_core && $isunknown({s_axis_tready, pwr_ack, mbist_done, mbist_fail}))
      fail($sformatf("control output unknown: tready %b ack %b done %b fail %b",
                     s_axis_tready, pwr_ack, mbist_done, mbist_fail));
  end

  // ==========================================================================
  // BIST flags after a core reset
  // ==========================================================================
  bit bist_idle     = 1'b1;
  int reset_edges   = 0;
  int iso_low_edges = 0;

  always @(negedge rst_core_n) begin
    bist_idle   = 1'b1;
    reset_edges = 0;
  end

  // Bits 13 and 14 read 1 through the clamps while pwr_iso_en is high, so
  // they are checked only after it has been low for a few edges.
  always @(posedge clk_core) begin
    if (reset_edges < 100)
      reset_edges++;
    iso_low_edges = pwr_iso_en ? 0 : ((iso_low_edges < 100) ? iso_low_edges + 1 : 100);
    if (mbist_run)
      bist_idle = 1'b0;
    if (armed_core && bist_idle && reset_edges >= 4) begin
      if (mbist_done !== 1'b0)
        fail("mbist_done high after a core reset with no BIST run");
      if (mbist_fail[12:0] !== 13'h0 || (iso_low_edges >= 4 && mbist_fail[14:13] !== 2'b00))
        fail($sformatf("mbist_fail %04h after a core reset with no BIST run, pwr_iso_en %b", mbist_fail, pwr_iso_en));
    end
  end

  // ==========================================================================
  // Reset actions
  // ==========================================================================
  always @(negedge rst_core_n) begin
    core_reset_cycle = core_cycle;
    core_reset_host  = host_cycle;
    if (in_record) begin
      record_cut      = 1'b1;
      record_cut_host = host_cycle;
    end
    requests_to_maybe();
    clear_core_state();
  end

  always @(negedge rst_host_n) begin
    host_reset_cycle = core_cycle;
    in_record        = 1'b0;
    requests_to_maybe();
    trace_have_last  = 1'b0;
    trace_drop_valid = 1'b0;
    accounting_valid = 1'b0;
  end

  function automatic real core_phase();
    return core_period * (0.25 + 0.5 * real'($urandom % 1000) / 1000.0);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  // Both resets, with a random gap to the clock edges.
  task automatic reset_both(input int core_cycles, input int host_cycles);
    @(posedge clk_core);
    #(core_phase());
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    fork
      begin
        #(core_period * core_cycles);
        rst_core_n = 1'b1;
      end
      begin
        #(HOST_PERIOD * host_cycles);
        rst_host_n = 1'b1;
      end
    join
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(core_phase());
    rst_core_n = 1'b0;
    #(core_period * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_host(input int cycles);
    @(posedge clk_host);
    #(HOST_PERIOD * 0.35);
    rst_host_n = 1'b0;
    #(HOST_PERIOD * cycles);
    rst_host_n = 1'b1;
  endtask

  // A run that takes several cases powers on again between them, so the
  // port monitors are disarmed until the resets have reached the flops, and
  // frames are counted from the power-on.
  task automatic power_on_reset();
    armed_core   = 1'b0;
    armed_host   = 1'b0;
    frames_total = 0;
    rst_core_n   = 1'b0;
    rst_host_n   = 1'b0;
    pwr_sw_rst_n = 1'b0;
    wait_core(2);
    armed_core = 1'b1;
    wait_host(2);
    armed_host = 1'b1;
    wait_core(40);
    #(core_phase());
    rst_core_n   = 1'b1;
    rst_host_n   = 1'b1;
    @(posedge clk_core);
    pwr_sw_rst_n <= 1'b1;
    wait_core(16);
    clear_core_state();
    ready_mode = READY_PATTERN;
    feed_gap   = 0;
  endtask

  // ==========================================================================
  // Waiting helpers
  // ==========================================================================
  // A read beat leaves insert_q when the driver offers it, and counts as
  // issued only once the slice takes it, so a held configuration beat is
  // waited for too.
  task automatic wait_requests(input int limit, input string what);
    longint deadline;
    deadline = core_cycle + limit;
    while (status_req_tag.size() != 0 || column_req_col.size() != 0 || insert_q.size() != 0 ||
           (beat_held && beat_value[16]) || in_record) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: %0d status and %0d column reads unanswered, %s after %0d cycles",
                       what, status_req_tag.size(), column_req_col.size(),
                       (beat_held && beat_value[16]) ? $sformatf("beat %04h not taken", beat_value[15:0]) :
                       "no beat held", limit));
        return;
      end
    end
  endtask

  task automatic wait_traces(input int count, input longint limit, output bit ok);
    longint deadline;
    deadline = core_cycle + limit;
    ok = 1'b1;
    while (trace_rx < count) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic issue_status(input int tag);
    push_beat(config_beat(6, 0), tag);
  endtask

  // ==========================================================================
  // Power handshake
  // ==========================================================================
  int     power_cycles_done = 0;
  longint up_cycle          = 0;
  bit     background_busy   = 1'b0;

  task automatic power_down();
    longint deadline;
    phase = "power-down";
    @(posedge clk_core);
    pwr_req <= 1'b1;
    req_rise_cycle = core_cycle;
    traces_at_req  = trace_rx;
    deadline = core_cycle + 4000;
    while (!pwr_ack) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("pwr_ack did not rise within 4000 cycles of pwr_req");
        return;
      end
    end
    no_trace_after  = core_cycle + 300;
    no_trace_window = 1'b1;
    @(posedge clk_core);
    pwr_iso_en <= 1'b1;
    @(posedge clk_core);
    pwr_sw_rst_n <= 1'b0;
    vdd_off        = 1'b1;
    power_off_seen = 1'b1;
    note("VDD_SW off");
  endtask

  task automatic power_up();
    phase = "power-up";
    @(posedge clk_core);
    vdd_off = 1'b0;
    wait_core(SW_RESET_MIN + 4);
    pwr_sw_rst_n <= 1'b1;
    wait_core(2);
    pwr_iso_en <= 1'b0;
    wait_core(2);
    if (!pwr_ack)
      fail("pwr_ack fell before pwr_req");
    pwr_req <= 1'b0;
    wait_core(1);
    no_trace_window = 1'b0;
    up_cycle = core_cycle;
    power_cycles_done++;
    note("VDD_SW on");
  endtask

  task automatic check_mbist_clamps();
    wait_core(4);
    if (mbist_fail[14:13] !== 2'b11)
      fail($sformatf("mbist_fail[14:13] = %b while VDD_SW is off", mbist_fail[14:13]));
  endtask

  // Abort one column in flight, by the domain reset or by an early clamp,
  // which leads the domain reset by clamp_lead cycles.
  task automatic abort_in_flight(input bit by_clamp, input int offset, output bit done, input int clamp_lead = 2);
    int     traced;
    longint deadline;
    bit     ok;
    traced = trace_rx;
    phase  = by_clamp ? "early clamp" : "domain reset";
    wait_traces(traced + 1, 60000, ok);
    done = 1'b0;
    if (!ok)
      return;
    wait_core(offset);
    abort_expected++;
    abort_column = (trace_last_col + 1) & 16'hffff;
    abort_cycle  = core_cycle;
    abort_words  = -1;
    @(posedge clk_core);
    if (by_clamp) begin
      pwr_iso_en <= 1'b1;
      wait_core(clamp_lead);
      pwr_sw_rst_n <= 1'b0;
      wait_core(40);
      pwr_sw_rst_n <= 1'b1;
      wait_core(2);
      pwr_iso_en <= 1'b0;
    end else begin
      pwr_sw_rst_n <= 1'b0;
      wait_core(SW_RESET_MIN);
      pwr_sw_rst_n <= 1'b1;
    end
    deadline = core_cycle + 4000;
    while (abort_expected > 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("no summary of status 1 after the %s at offset %0d", by_clamp ? "clamp" : "domain reset", offset));
        return;
      end
    end
    note($sformatf("%s %0d cycles after a trace record: column %0d, %0d words written back",
                   by_clamp ? "early clamp" : "domain reset", offset, abort_column, abort_words));
    done = 1'b1;
  endtask

  // ==========================================================================
  // Case replay
  // ==========================================================================
  bit     frames_required  = 1'b1;
  longint case_start_cycle = 0;
  bit hidden_required = 1'b1;
  bit columns_checked = 1'b1;

  task automatic start_case(input string name);
    phase = {"case ", name};
    load_case(name);
    stim_index = 0;
    push_beat(config_beat(4, 1), TAG_NONE);
    trace_always_on  = 1'b1;
    case_start_cycle = core_cycle;
    samples_taken    = 0;
    live_caught_up   = core_cycle;
    stall_total      = 0;
    feed_on = 1'b1;
  endtask

  task automatic wait_stimulus();
    while (stim_index < stim_count || beat_held || insert_q.size() != 0)
      @(posedge clk_core);
  endtask

  function automatic bit frames_complete();
    for (int e = 0; e < frame_count; e++) begin
      if (frame_mem[8*e+1][9])
        continue;
      if (frame_mem[8*e+1][8] && !hidden_required)
        continue;
      if (!frame_found[e])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ingest may run up to 256 columns ahead of the live FFT, so the stimulus
  // ends long before the columns are processed. Quiet time counts from the
  // moment the live FFT can have caught up at its budget of 640 cycles, also
  // after ingest was held by a cancel job and took the last columns at once.
  // A frame found by the rescan after a long job can come over 60,000
  // cycles after the last trace record, so a case with missing frames
  // waits 150,000 quiet cycles with or without trace records. The limit
  // covers the longest chain of cancel jobs, the workload case's 547
  // rewritten columns at 850 cycles each, and the decodes between them.
  task automatic drain(input longint limit = DRAIN_LIMIT);
    longint quiet;
    longint deadline;
    longint earliest;
    earliest = case_start_cycle + LIVE_CYCLES * (samples_taken / 128);
    if (live_caught_up > earliest)
      earliest = live_caught_up;
    phase    = {"case ", case_loaded, " drain"};
    deadline = core_cycle + limit;
    forever begin
      @(posedge clk_core);
      quiet = core_cycle - ((last_record_cycle > earliest) ? last_record_cycle : earliest);
      if (quiet > 4000 && !background_busy && (!frames_required || frames_complete()) &&
          summaries >= jobs_owed_min && in_record == 1'b0)
        break;
      if (quiet > 150000 && !background_busy)
        break;
      if (core_cycle > deadline) begin
        fail($sformatf("records still arriving %0d cycles after the stimulus, %0d summaries for %0d jobs",
                       limit, summaries, jobs_owed_min));
        break;
      end
    end
  endtask

  // Jobs run one at a time, so a case in which every frame owes a job is
  // given the columns of all its jobs at COLUMN_LIMIT each, and one decode
  // before the first of them.
  function automatic longint jobs_drain_limit();
    longint cycles;
    cycles = DECODE_QUIET;
    for (int e = 0; e < frame_count; e++)
      if (!frame_mem[8*e+1][9] && !frame_mem[8*e+1][8])
        cycles += longint'(8 * int'(frame_mem[8*e][23:16]) + 42) * COLUMN_LIMIT;
    return cycles;
  endfunction

  task automatic final_checks();
    int base;
    int trailing;
    phase = {"case ", case_loaded, " final checks"};

    // frames
    if (frames_required)
      for (int e = 0; e < frame_count; e++) begin
        base = 8 * e;
        if (frame_mem[base+1][9])
          continue;
        if (frame_mem[base+1][8] && !hidden_required)
          continue;
        if (!frame_found[e])
          fail($sformatf("%sframe %0d (column %0d, bin %0d, length %0d, CRC %04h) not decoded",
                         frame_mem[base+1][8] ? "hidden " : "", e, frame_mem[base][15:0],
                         frame_mem[base+1][7:0], frame_mem[base][23:16], frame_mem[base+6][15:0]));
      end

    // status and job accounting
    issue_status(TAG_NONE);
    wait_requests(60000, "final status read");
    // A frame waits for a free queue slot, so only a frame whose record
    // ends around a power request can have its job dropped at a full queue.
    if (accounting_valid) begin
      if (summaries > jobs_owed_max)
        fail($sformatf("%0d summary records for at most %0d jobs", summaries, jobs_owed_max));
      if (summaries < jobs_owed_min)
        fail($sformatf("%0d summary records for %0d jobs (jq_full %0d)", summaries, jobs_owed_min, status_last[2]));
      if (status_last[2] > jobs_owed_max - jobs_owed_min)
        fail($sformatf("jq_full counts %0d, while %0d frames were sent near a power event",
                       status_last[2], jobs_owed_max - jobs_owed_min));
    end
    // Trace records dropped after the last one received leave no gap. When
    // that record names a column of the last complete job, the job's later
    // columns are counted as drops too.
    trailing = 0;
    if (summaries > 0 && tail_status == 0 &&
        ((trace_last_col - (tail_column - tail_done + 1)) & 16'hffff) < tail_done)
      trailing = (tail_column - trace_last_col) & 16'hffff;
    if (trace_drop_valid && trace_always_on && trace_have_last) begin
      if (status_last[3] != ((trace_gaps + trailing > 255) ? 255 : trace_gaps + trailing) &&
          status_last[3] != ((trace_gaps + trailing + trace_first_seq > 255) ? 255 : trace_gaps + trailing + trace_first_seq))
        fail($sformatf("status counts %0d trace drops, the bench sees %0d gaps and %0d after the last record (first sequence %0d)",
                       status_last[3], trace_gaps, trailing, trace_first_seq));
    end
    if (status_last[4] < summaries_dropped)
      fail($sformatf("status counts %0d dropped jobs, %0d dropped summaries seen", status_last[4], summaries_dropped));
    if (drops_expected >= 0 && status_last[0] != drops_expected)
      fail($sformatf("status counts %0d dropped detections, %0d expected", status_last[0], drops_expected));

    // waterfall columns
    if (columns_checked)
      for (int c = 0; c < check_count; c++) begin
        push_beat(config_beat(5, int'(column_mem[33*c][7:0])), c);
        wait_requests(60000, "column read");
      end
    if (columns_checked)
      for (int r = 0; r < residual_count; r++) begin
        push_beat(config_beat(5, int'(residual_mem[129*r][7:0])), RESIDUAL_TAG + r);
        wait_requests(60000, "residual column read");
      end
    note($sformatf("%0d records, %0d frames, %0d summaries, %0d traces (%0d gaps, %0d pairs cross-checked, %0d back to back), largest column %0d cycles",
                   records_total, frames_total, summaries, trace_rx, trace_gaps, trace_pairs, tight_pairs, column_cycles));
    note($sformatf("s_axis stalled %0d cycles while a beat was offered", stall_total));
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_stimulus();
    drain();
    final_checks();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  function automatic string case_for(input string fallback);
    return (case_option != "") ? case_option : fallback;
  endfunction

  task automatic test_plain(input string name, input bit expect_cancel);
    power_on_reset();
    replaced_check = 1'b1;
    run_case(case_for(name));
    if (expect_cancel && !cancel_seen)
      fail("no cancellation in this run");
  endtask

  // Five more cases follow the single case, each after a core reset. The
  // frames of late and late_link start late in a column, so some tracks open
  // a bin beside the burst. The first frame of masked is sent below the
  // threshold, and no rescan may reach it. Each frame of link_pair is found
  // only if its track opens on the stronger of two candidates. The frames of
  // late_edge are found only if the bin beside each burst, across a search
  // step boundary, keeps its floor.
  task automatic test_single();
    test_plain("single", 1'b0);
    if (case_option != "")
      return;
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("late");
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("late_link");
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("masked");
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("link_pair");
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("late_edge");
  endtask

  // The first two cases fill 31 candidate entries with steady tones before
  // a frame and a weaker tone appear in the same column, the tone in a lower
  // bin. The frame must open the last entry, and the tone is dropped in each
  // of its columns, once in open_pair. In link_run a full table meets a run
  // of six rising detections two bins apart, and only the weakest of them
  // may be dropped.
  task automatic test_open_order();
    test_plain("open_order", 1'b0);
    if (case_option != "")
      return;
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("open_pair");
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("link_run");
  endtask

  // Cases whose cancel jobs must start exactly where their bursts do, inside
  // a column or on its boundary. A job that starts a sample early leaves a
  // pulse at every phase flip, which the rescan detects, so ts_drop must
  // also stay near the single-pass figure. That is 0 for every generated
  // case, and the later cases hold it in drops.hex. A job that starts a
  // column early can lose the column before it to ingest and end dropped,
  // so every frame must report its burst's own start column, and every job
  // must complete on the columns that its burst's first sample gives.
  // The bound on ts_drop holds only from threshold 32 up. At 24 the rescans
  // of start_header drop noise detections even after an ideal cancel (4 to
  // 176 in the model's draws), and its starts are checked on the frames and jobs alone.
  localparam int START_TS_DROP_MAX       = 4;
  localparam int START_TS_DROP_THRESHOLD = 32;

  task automatic start_case_checks(input string name);
    run_case(name);
    phase = {"case ", name, " job starts"};
    if (cfg_threshold >= START_TS_DROP_THRESHOLD && status_last[0] > START_TS_DROP_MAX)
      fail($sformatf("case %s: ts_drop %0d, at most %0d allowed", name, status_last[0], START_TS_DROP_MAX));
    for (int e = 0; e < frame_count; e++)
      if (frame_found[e] && frame_start[e] != int'(frame_mem[8*e][15:0]))
        fail($sformatf("frame %0d (bin %0d) sent with start column %0d, its burst starts at sample %0d of column %0d",
                       e, frame_mem[8*e+1][7:0], frame_start[e], frame_mem[8*e+1][22:16], frame_mem[8*e][15:0]));
    for (int j = 0; j < 256; j++)
      if (job_number_used[j] && job_status[j] != 0)
        fail($sformatf("job %0d ends with status %0d, every job of the case must complete", j, job_status[j]));
      else if (job_number_used[j] && !job_spans_burst(j))
        fail($sformatf("job %0d rewrote columns %0d to %0d, which no burst of the case spans from its first sample",
                       j, job_first[j], job_first[j] + job_columns[j] - 1));
  endtask

  // A job has 8L + 41 symbols and one more column when its first sample
  // lies inside its first column (plan, section 14.1).
  function automatic bit job_spans_burst(input int job);
    int columns;
    for (int e = 0; e < frame_count; e++) begin
      columns = 8 * int'(frame_mem[8*e][23:16]) + 41 + ((frame_mem[8*e+1][22:16] != 0) ? 1 : 0);
      if (job_first[job] == int'(frame_mem[8*e][15:0]) && job_columns[job] == columns)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic next_start_case(input string name);
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    start_case_checks(name);
  endtask

  task automatic test_start();
    power_on_reset();
    start_case_checks(case_for("start_inside"));
    if (case_option == "") begin
      next_start_case("start_boundary");
      next_start_case("start_pair");
      next_start_case("start_six");
      next_start_case("start_beside");
      next_start_case("start_strong");
      next_start_case("start_spread");
      next_start_case("start_header");
    end
    if (!cancel_seen)
      fail("no cancellation in this run");
  endtask

  // Twelve frames start together and four more follow outside their jobs'
  // columns. Every frame must be sent once and at pass 0, because the
  // rescan of one job must not take over a track that single pass decodes.
  // The job queue holds four, so most frames wait for a free slot, and
  // every frame's job must complete with none counted in jq_full.
  task automatic test_handover();
    int complete;
    power_on_reset();
    replaced_check = 1'b1;
    start_case(case_for("handover"));
    wait_stimulus();
    drain(jobs_drain_limit());
    final_checks();

    phase = {"case ", case_loaded, " hand-over"};
    for (int e = 0; e < frame_count; e++)
      if (frame_seen[e] != 1 || frame_pass[e] != 0)
        fail($sformatf("frame %0d (column %0d, bin %0d) sent %0d times, last at pass %0d; once at pass 0 expected",
                       e, frame_mem[8*e][15:0], frame_mem[8*e+1][7:0], frame_seen[e], frame_pass[e]));
    complete = 0;
    for (int j = 0; j < 256; j++)
      if (job_number_used[j] && job_status[j] != 0)
        fail($sformatf("job %0d ends with status %0d, 0 expected", j, job_status[j]));
      else if (job_number_used[j])
        complete++;
    if (complete != frame_count || summaries != frame_count || jobs_owed_min != frame_count)
      fail($sformatf("%0d summaries, %0d of status 0, for %0d frames sent at pass 0 of %0d expected",
                     summaries, complete, jobs_owed_min, frame_count));
    if (status_last[2] != 0)
      fail($sformatf("jq_full counts %0d jobs dropped at a full queue, 0 expected", status_last[2]));
    note($sformatf("%0d jobs complete for %0d frames, jq_full %0d, ts_drop %0d, dup %0d",
                   complete, frame_count, status_last[2], status_last[0], status_last[1]));
  endtask

  task automatic power_sequence();
    bit     ok;
    int     traced;
    int     column;
    longint deadline;
    background_busy = 1'b1;

    // request withdrawn before pwr_ack
    phase = "withdrawn power request";
    wait_traces(1, 250000, ok);
    if (!ok) begin
      fail("no trace record, so no column to power down");
      background_busy = 1'b0;
      return;
    end
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    wait_core(20);
    column = trace_last_col;
    @(posedge clk_core);
    pwr_req <= 1'b1;
    wait_core(40);
    if (pwr_ack)
      fail("pwr_ack rose with a column in flight");
    pwr_req <= 1'b0;
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    if (ok && trace_last_col != ((column + 1) & 16'hffff) && last_summary_cycle < req_rise_cycle)
      note($sformatf("after a withdrawn request the next column is %0d, not %0d", trace_last_col, column + 1));

    // power cycle during a subtract
    phase = "power cycle";
    deadline = core_cycle + 400000;
    while (samples_taken / 128 < power_col) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        break;
    end
    traced = trace_rx;
    wait_traces(traced + 1, 60000, ok);
    if (!ok) begin
      fail($sformatf("no cancellation after column %0d to power down", power_col));
      background_busy = 1'b0;
      return;
    end
    wait_core(20);
    column = trace_last_col;
    power_down();
    wait_core(300);
    if (trace_rx - traces_at_req > 1)
      fail($sformatf("%0d columns completed after pwr_req", trace_rx - traces_at_req));
    if (trace_rx == traces_at_req && last_summary_cycle < req_rise_cycle)
      fail("the column in flight at pwr_req did not complete");
    column = trace_last_col;
    wait_core(2000);
    power_up();
    note($sformatf("resumed at cycle %0d", core_cycle));

    // resume
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    if (last_summary_cycle < req_rise_cycle) begin
      if (!ok)
        fail("cancellation did not resume after power-up");
      else if (trace_last_col != ((column + 1) & 16'hffff))
        fail($sformatf("resumed at column %0d, the saved column was %0d", trace_last_col, column + 1));
    end
    background_busy = 1'b0;
  endtask

  task automatic long_off_sequence();
    bit     ok;
    int     traced;
    int     column;
    int     dropped;
    longint off_column;
    longint deadline;
    background_busy = 1'b1;
    while (samples_taken / 128 < power_col)
      @(posedge clk_core);
    traced = trace_rx;
    wait_traces(traced + 1, 200000, ok);
    if (!ok) begin
      fail($sformatf("no cancellation after column %0d to power down", power_col));
      background_busy = 1'b0;
      return;
    end
    wait_core(20);
    power_down();
    wait_core(300);
    column     = trace_last_col;
    dropped    = summaries_dropped;
    off_column = samples_taken / 128;
    note($sformatf("ingest at column %0d at the power-down", off_column));
    while (samples_taken / 128 < off_column + OFF_COLUMNS) begin
      @(posedge clk_core);
      if (stim_index >= stim_count && !beat_held) begin
        fail($sformatf("case ends %0d columns after the power-down, %0d needed",
                       samples_taken / 128 - off_column, OFF_COLUMNS));
        break;
      end
    end
    power_up();
    deadline = core_cycle + 8000;
    while (summaries_dropped == dropped && core_cycle < deadline)
      @(posedge clk_core);
    if (summaries_dropped == dropped)
      fail($sformatf("saved job not reported dropped after VDD_SW was off for %0d columns", OFF_COLUMNS));
    traced = trace_rx;
    wait_traces(traced + 1, 8000, ok);
    if (ok && trace_last_col == ((column + 1) & 16'hffff))
      fail($sformatf("overwritten job resumed at column %0d", trace_last_col));
    background_busy = 1'b0;
  endtask

  task automatic test_power();
    power_on_reset();
    ready_mode = READY_HIGH;
    load_case(case_for("power"));
    if (power_col == 0)
      fail("power case has no power-down column");
    fork
      power_sequence();
    join_none
    run_case(case_for("power"));
    if (power_cycles_done == 0)
      fail("no power cycle made");
  endtask

  task automatic test_longoff();
    power_on_reset();
    ready_mode = READY_HIGH;
    load_case(case_for("longoff"));
    if (power_col == 0)
      fail("longoff case has no power-down column");
    fork
      long_off_sequence();
    join_none
    run_case(case_for("longoff"));
    if (summaries_dropped == 0)
      fail("no dropped job reported");
  endtask

  // ==========================================================================
  // Rescans of replaced columns
  // ==========================================================================
  function automatic int sample_beat_index(input longint sample);
    longint seen;
    seen = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (!stim_mem[i][16]) begin
        if (seen == sample)
          return i;
        seen++;
      end
    end
    return stim_count;
  endfunction

  // Every frame of the case comes exactly once and at pass 0, and job 0, the
  // long frame's, ends with the given status.
  task automatic rescan_checks(input int status);
    phase = {"case ", case_loaded, " rescan checks"};
    for (int e = 0; e < frame_count; e++)
      if (frame_seen[e] != 1 || frame_pass[e] != 0)
        fail($sformatf("frame %0d (column %0d) sent %0d times, last at pass %0d; once at pass 0 expected",
                       e, frame_mem[8*e][15:0], frame_seen[e], frame_pass[e]));
    if (job_status[0] != status)
      fail($sformatf("job 0 of the frame from column %0d ends with status %0d, %0d expected",
                     frame_mem[0][15:0], job_status[0], status));
  endtask

  // The long job's power-down comes after its 100th traced column, with
  // ingest held back to column 258. Columns 259 to the end of the case then
  // arrive while VDD_SW is off, and the later frame is sent before the
  // power-up, so that it queues no job.
  task automatic rescan_power_sequence();
    bit     ok;
    longint deadline;
    int     frames_base;
    frames_base = frames_total;
    background_busy = 1'b1;
    phase = "rescan power cycle";
    wait_traces(RESCAN_TRACED, 400000, ok);
    if (!ok) begin
      fail($sformatf("fewer than %0d trace records of the long job", RESCAN_TRACED));
      feed_limit = STIM_MAX;
      background_busy = 1'b0;
      return;
    end
    power_down();
    wait_core(300);
    note($sformatf("ingest at column %0d at the power-down", samples_taken / 128));
    feed_limit = STIM_MAX;
    deadline = core_cycle + 200000;
    while ((stim_index < stim_count || beat_held || frames_total - frames_base < frame_count) && core_cycle < deadline)
      @(posedge clk_core);
    if (frames_total - frames_base < frame_count)
      fail($sformatf("%0d of %0d frames sent while VDD_SW is off", frames_total - frames_base, frame_count));
    power_up();
    deadline = core_cycle + 8000;
    while (job_status[0] < 0 && core_cycle < deadline)
      @(posedge clk_core);
    note($sformatf("job 0 ends with status %0d after the power-up", job_status[0]));
    background_busy = 1'b0;
  endtask

  task automatic test_rescan_power();
    power_on_reset();
    ready_mode     = READY_HIGH;
    replaced_check = 1'b1;
    load_case(case_for("rescan_power"));
    feed_limit = sample_beat_index(128 * RESCAN_OFF_COL);
    fork
      rescan_power_sequence();
    join_none
    run_case(case_for("rescan_power"));
    rescan_checks(2);
  endtask

  task automatic test_rescan_lap();
    power_on_reset();
    ready_mode     = READY_HIGH;
    replaced_check = 1'b1;
    run_case(case_for("rescan_lap"));
    rescan_checks(0);
  endtask

  task automatic test_resets();
    bit     ok;
    int     offsets [3];
    int     aborts;
    int     frames_before;
    longint deadline;
    power_on_reset();
    ready_mode      = READY_HIGH;
    frames_required = 1'b0;
    hidden_required = 1'b0;
    start_case(case_for("workload"));

    // host reset just after a delivery
    phase    = "host reset after a delivery";
    deadline = core_cycle + 400000;
    while (frames_total == 0 && core_cycle < deadline)
      @(posedge clk_core);
    if (frames_total == 0)
      fail("no frame delivered before the host reset");
    @(posedge clk_host);
    #(HOST_PERIOD * 0.35);
    rst_host_n = 1'b0;
    #(HOST_PERIOD * HOST_RESET_MIN);
    rst_host_n = 1'b1;
    wait_host(10);
    issue_status(TAG_NONE);
    wait_requests(20000, "status read after the host reset");
    note("host reset after a frame delivery done");

    // domain reset and early clamp mid-column
    offsets[0] = 10 + $urandom % 20;
    offsets[1] = 40 + $urandom % 20;
    offsets[2] = 70 + $urandom % 20;
    aborts = 0;
    for (int i = 0; i < 3; i++) begin
      abort_in_flight(i == 2, offsets[i], ok);
      if (ok)
        aborts++;
    end
    if (aborts < 2)
      fail($sformatf("only %0d columns aborted of 3", aborts));

    rewrite_stopped_reset();

    // core reset in mid-record, first-cycle access after it
    phase   = "core reset in mid-record";
    feed_on = 1'b0;
    while (beat_held || insert_q.size() != 0)
      @(posedge clk_core);
    wait_requests(20000, "reads before the core reset");
    ready_mode = READY_SLOW;
    push_beat(config_beat(5, 3), TAG_NONE);
    deadline = core_cycle + 20000;
    while (!(in_record && record_type == 4 && record_pos >= 6) && core_cycle < deadline)
      @(posedge clk_core);
    if (!in_record)
      fail("no column record in flight for the core reset");
    @(posedge clk_core);
    #(core_phase());
    rst_core_n = 1'b0;
    fork
      begin
        #(core_period * CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
      begin
        wait_core(2);
        issue_status(TAG_ZERO);
      end
    join
    ready_mode = READY_HIGH;
    deadline = core_cycle + 100;
    while (insert_q.size() != 0 || beat_held) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("beat held over the core reset not taken within 100 cycles of release");
        break;
      end
    end
    wait_host(40);
    if (in_record)
      fail("record cut by the core reset was not ended");
    if (aborts_seen == 0)
      fail("no abort beat after a core reset in mid-record");
    wait_requests(20000, "status read after the core reset");

    // clean restart
    frames_required = 1'b1;
    frames_before   = frames_total;
    start_case("single");
    deadline = core_cycle + 300000;
    while (!frames_complete() && core_cycle < deadline)
      @(posedge clk_core);
    if (!frames_complete())
      fail("frames of the single case not decoded after the core reset");
    feed_on = 1'b0;
    wait_core(2000);
  endtask

  // A core reset in test mode acts on every register directly. It is given
  // here with clk_core stopped in a cycle in which a bin group read from the
  // FFT buffer waits to enter the waterfall register, so no clock edge falls
  // inside it, and test_mode rises only once the clock has stopped. The
  // pwr_req handshake makes the next column start at a known cycle, and
  // REWRITE_STOP was taken from a simulation of the RTL. The workload case
  // never rewrites or overwrites waterfall column 0, and no sample follows
  // the reset, so the column must read the same before and after it.
  task automatic rewrite_stopped_reset();
    bit     ok;
    int     traced;
    longint deadline;
    longint released;
    phase = "core reset in test mode with clk_core stopped in a rewrite";
    push_beat(config_beat(5, 0), TAG_KEEP);
    wait_requests(20000, "column read before the stopped reset");
    traced = trace_rx;
    wait_traces(traced + 1, 60000, ok);
    if (!ok) begin
      fail("no cancelled column before the stopped reset");
      return;
    end
    wait_core(100);
    @(posedge clk_core);
    pwr_req <= 1'b1;
    deadline = core_cycle + 4000;
    while (!pwr_ack) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("pwr_ack did not rise within 4000 cycles of pwr_req");
        return;
      end
    end
    wait_core(5);
    pwr_req <= 1'b0;
    released = core_cycle;
    feed_on  = 1'b0;
    while (core_cycle < released + REWRITE_STOP)
      @(posedge clk_core);
    core_stopped = 1'b1;
    @(negedge clk_core);
    #(core_period);
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    #(core_period * CORE_RESET_MIN);
    rst_core_n = 1'b1;
    #(core_period);
    core_stopped = 1'b0;
    wait_core(STOP_SETTLE);
    test_mode <= 1'b0;
    wait_core(4);
    push_beat(config_beat(5, 0), TAG_SAME);
    wait_requests(20000, "column read after the stopped reset");
  endtask

  // Status or column record cut by a reset at every core cycle of its transfer.
  task automatic sweep_record(input bit column, input int kinds);
    longint taken;
    longint span;
    int     issued;
    int     kind;

    wait_requests(20000, "sweep start");
    issued = status_rx + columns_rx;
    push_beat(column ? config_beat(5, 17) : config_beat(6, 0), TAG_NONE);
    while (insert_q.size() != 0 || beat_held)
      @(posedge clk_core);
    taken = core_cycle;
    wait_requests(20000, "sweep calibration");
    span = last_record_cycle - taken;
    note($sformatf("%s record transfer takes %0d core cycles", column ? "column" : "status", span));

    for (int offset = 0; offset <= span + 2; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        if (kinds != 3 && kind != (offset % 3))
          continue;
        phase = $sformatf("%s sweep, reset kind %0d at offset %0d", column ? "column" : "status", kind, offset);
        push_beat(column ? config_beat(5, 17) : config_beat(6, 0), TAG_NONE);
        while (insert_q.size() != 0 || beat_held)
          @(posedge clk_core);
        wait_core(offset);
        #(core_phase());
        if (kind != 1)
          rst_core_n = 1'b0;
        if (kind != 0)
          rst_host_n = 1'b0;
        fork
          begin
            if (kind != 1) begin
              wait_core(2);
              issue_status(TAG_ZERO);
            end
          end
          begin
            if (kind != 1) begin
              #(core_period * CORE_RESET_MIN);
              rst_core_n = 1'b1;
            end
          end
          begin
            if (kind != 0) begin
              #(HOST_PERIOD * HOST_RESET_MIN);
              rst_host_n = 1'b1;
            end
          end
        join
        wait_host(12);
        if (kind == 1)
          issue_status(TAG_NONE);
        wait_requests(20000, $sformatf("status read after reset kind %0d at offset %0d", kind, offset));
      end
    end
  endtask

  task automatic test_resets_min();
    int     traffic;
    int     value;
    longint stop;
    power_on_reset();
    ready_mode = READY_PATTERN;
    ready_pct  = 50 + $urandom % 50;

    // random traffic from a random start
    phase   = "random traffic";
    traffic = 4000 + $urandom % 16000;
    stop    = core_cycle + traffic;
    while (core_cycle < stop) begin
      @(posedge clk_core);
      if (insert_q.size() < 4) begin
        value = $urandom;
        case (value % 64)
          0:       push_beat(config_beat(1, 16 + ($urandom % 32)), TAG_NONE);
          1:       push_beat(config_beat(2, 40 + ($urandom % 60)), TAG_NONE);
          2:       push_beat(config_beat(4, $urandom % 2), TAG_NONE);
          3:       push_beat(config_beat(5, $urandom % 256), TAG_NONE);
          4:       push_beat(config_beat(6, 0), TAG_NONE);
          5:       push_beat(config_beat(3, $urandom % 4), TAG_NONE);
          default: push_beat({1'b0, 8'($urandom % 5 - 2), 8'($urandom % 5 - 2)}, TAG_NONE);
        endcase
      end
    end
    note($sformatf("both resets at minimum length after %0d cycles of random traffic", traffic));
    phase = "both resets at minimum length";
    @(posedge clk_core);
    #(core_phase());
    insert_q.delete();
    insert_tag_q.delete();
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    fork
      begin
        #(core_period * CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
      begin
        #(HOST_PERIOD * HOST_RESET_MIN);
        rst_host_n = 1'b1;
      end
      begin
        wait_core(2);
        issue_status(TAG_ZERO);
      end
    join
    ready_mode = READY_HIGH;
    wait_requests(20000, "status read after both resets");
    push_beat(config_beat(5, 200), TAG_NONE);
    wait_requests(20000, "column read after both resets");

    // every cycle of a record transfer
    sweep_record(1'b0, 3);
    sweep_record(1'b1, 1);
    note($sformatf("%0d abort beats seen in the sweeps", aborts_seen));
  endtask

  task automatic backpressure_reads();
    background_busy = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_core(20000);
      issue_status(TAG_NONE);
    end
    background_busy = 1'b0;
  endtask

  task automatic test_backpressure();
    power_on_reset();
    if (stall_high == 0) begin
      stall_high = 1500;
      stall_low  = 9000;
    end
    fork
      backpressure_reads();
    join_none
    run_case(case_for("midcol"));
    if (trace_gaps == 0)
      fail("no trace record dropped under host back-pressure");
    if (status_last[3] == 0)
      fail("status reports no trace drops under host back-pressure");
  endtask

  task automatic config_noise();
    int value;
    background_busy = 1'b1;
    while (stim_index < stim_count) begin
      wait_core(2000 + $urandom % 4000);
      value = $urandom;
      case (value % 4)
        0:       push_beat(config_beat(0, $urandom % 4096), TAG_NONE);
        1:       push_beat(config_beat(6, 0), TAG_NONE);
        default: push_beat(config_beat(7 + $urandom % 9, $urandom % 4096), TAG_NONE);
      endcase
    end
    background_busy = 1'b0;
  endtask

  // The dedup case sends a frame, then a copy of it (frame 0 of the case)
  // that the slice must discard. The duplicate count is read after every
  // frame record, because the order in which the waiting tracks are decoded
  // is set by the candidate table, and the case proves the filter only if
  // at least DEDUP_SPACING frames, more than an eight-entry filter holds,
  // were sent between the frame and its copy.
  // The dedup_late case follows after a core reset. Its second frame has the
  // CRC, bin and column offset of the first, 1024 columns later, and must
  // be sent.
  task automatic test_dedup();
    longint deadline;
    int     seen;
    int     first_rank;
    int     copy_rank;
    power_on_reset();
    start_case(case_for("dedup"));
    wait_stimulus();
    phase      = "case dedup decodes";
    seen       = 0;
    first_rank = -1;
    copy_rank  = -1;
    deadline   = core_cycle + 400000;
    while (!(frames_complete() && core_cycle - last_record_cycle >= DECODE_QUIET) && core_cycle < deadline) begin
      @(posedge clk_core);
      if (frames_total != seen) begin
        seen = frames_total;
        if (first_rank < 0 && frame_found[0])
          first_rank = seen;
        issue_status(TAG_NONE);
        wait_requests(20000, "status read after a frame");
        if (copy_rank < 0 && status_last[1] > 0)
          copy_rank = seen - 1;
      end
    end
    final_checks();
    if (copy_rank < 0 && status_last[1] > 0)
      copy_rank = seen;

    phase = "case dedup duplicate count";
    if (status_last[1] == 0) begin
      fail("the copy of frame 0 is not counted as a duplicate");
    end else begin
      note($sformatf("copy of frame 0 discarded after frame %0d, %0d frames after frame 0 itself",
                     copy_rank, copy_rank - first_rank));
      if (copy_rank - first_rank < DEDUP_SPACING)
        fail($sformatf("only %0d frames between frame 0 and its copy, the case needs %0d",
                       copy_rank - first_rank, DEDUP_SPACING));
    end
    if (case_option != "")
      return;

    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_case("dedup_late");
  endtask

  // The dedup_span case is fed at one sample every SPAN_GAP cycles, so the
  // burst engine sends each short frame soon after its track closes. Once
  // they are all sent, the feed pauses and the iteration limit rises to 1,
  // so only the long frame gets a job. Its rescan decodes the short frames
  // again, and every copy must be counted in dup and never sent. The case
  // proves a filter of the last 256 columns only if more than SPAN_SPACING
  // frames were sent between the earliest frame and the first copy.
  task automatic test_dedup_span();
    longint deadline;
    int     earliest;
    int     quiet;
    int     seen;
    power_on_reset();
    ready_mode     = READY_HIGH;
    replaced_check = 1'b1;
    load_case(case_for("dedup_span"));
    feed_limit = sample_beat_index(128 * SPAN_PAUSE_COL);
    feed_gap   = SPAN_GAP;
    start_case(case_for("dedup_span"));
    while (stim_index < feed_limit || beat_held)
      @(posedge clk_core);
    deadline = core_cycle + SPAN_PAUSE;
    while (frames_total < frame_count - 1 && core_cycle < deadline)
      @(posedge clk_core);
    note($sformatf("%0d frames sent before the iteration limit rises", frames_total));
    push_beat(config_beat(3, 1), TAG_NONE);
    feed_limit = STIM_MAX;
    wait_stimulus();
    drain();

    // Discarded copies leave no record, so the rescan is followed through
    // the dup counter until neither it nor the frame count moves.
    quiet = 0;
    deadline = core_cycle + SPAN_RESCAN;
    while (quiet < SPAN_QUIETS && core_cycle < deadline) begin
      seen = frames_total + status_last[1];
      wait_core(SPAN_POLL);
      issue_status(TAG_NONE);
      wait_requests(20000, "status read during the rescan");
      quiet = (frames_total + status_last[1] == seen) ? quiet + 1 : 0;
    end
    final_checks();
    feed_gap = 0;

    phase = {"case ", case_loaded, " duplicates"};
    earliest = frames_total;
    for (int e = 0; e < frame_count; e++) begin
      if (frame_seen[e] != 1 || frame_pass[e] != 0)
        fail($sformatf("frame %0d (column %0d, bin %0d) sent %0d times, last at pass %0d; once at pass 0 expected",
                       e, frame_mem[8*e][15:0], frame_mem[8*e+1][7:0], frame_seen[e], frame_pass[e]));
      if (frame_rank[e] > 0 && frame_rank[e] < earliest)
        earliest = frame_rank[e];
    end
    if (status_last[1] == 0)
      fail("no decode of the rescan counted as a duplicate");
    if (frames_first_summary < 0)
      fail("the long frame's job never ended");
    else if (frames_first_summary - earliest < SPAN_SPACING)
      fail($sformatf("only %0d frames sent after the earliest one before the rescan, the case needs %0d",
                     frames_first_summary - earliest, SPAN_SPACING));
    else
      note($sformatf("%0d frames sent after the earliest one before the rescan, dup %0d",
                     frames_first_summary - earliest, status_last[1]));
  endtask

  // The dedup_window case follows dedup_span over 258 columns, fed at one
  // sample every WINDOW_GAP cycles. The long frame's job is held by pwr_req,
  // with VDD_SW on, while the later waves are sent, so its rescan decodes
  // the first waves again after more frames than a filter of 64 holds. Every
  // copy must be counted in dup and never sent.
  task automatic test_dedup_window();
    longint deadline;
    int     quiet;
    int     seen;
    int     resent;
    int     crowd;
    int     in_window;
    power_on_reset();
    ready_mode     = READY_HIGH;
    replaced_check = 1'b1;
    load_case(case_for("dedup_window"));
    feed_limit = sample_beat_index(128 * SPAN_PAUSE_COL);
    feed_gap   = WINDOW_GAP;
    start_case(case_for("dedup_window"));
    while (stim_index < feed_limit || beat_held)
      @(posedge clk_core);
    wait_core(SPAN_PAUSE);
    note($sformatf("%0d frames sent before the iteration limit rises", frames_total));
    push_beat(config_beat(3, 1), TAG_NONE);
    feed_limit = sample_beat_index(128 * WINDOW_RESUME);

    // job of the long frame held by pwr_req
    deadline = core_cycle + WINDOW_SENT;
    while (!frame_found[0] && core_cycle < deadline)
      @(posedge clk_core);
    if (!frame_found[0])
      fail("the long frame was not sent before the power request");
    phase = {"case ", case_loaded, " power request"};
    @(posedge clk_core);
    pwr_req <= 1'b1;
    deadline = core_cycle + 4000;
    while (!pwr_ack && core_cycle < deadline)
      @(posedge clk_core);
    if (!pwr_ack)
      fail("pwr_ack did not rise within 4000 cycles of pwr_req");
    note($sformatf("pwr_ack at ingest column %0d, %0d frames sent", samples_taken / 128, frames_total));
    feed_limit = STIM_MAX;
    wait_stimulus();
    deadline = core_cycle + WINDOW_SENT;
    while (!frames_complete() && core_cycle < deadline)
      @(posedge clk_core);
    wait_core(DECODE_QUIET);
    note($sformatf("%0d frames sent with pwr_req high, ingest at column %0d", frames_total, samples_taken / 128));
    @(posedge clk_core);
    pwr_req <= 1'b0;
    drain();

    quiet = 0;
    deadline = core_cycle + SPAN_RESCAN;
    while (quiet < SPAN_QUIETS && core_cycle < deadline) begin
      seen = frames_total + status_last[1];
      wait_core(SPAN_POLL);
      issue_status(TAG_NONE);
      wait_requests(20000, "status read during the rescan");
      quiet = (frames_total + status_last[1] == seen) ? quiet + 1 : 0;
    end
    final_checks();
    feed_gap = 0;

    phase  = {"case ", case_loaded, " duplicates"};
    resent = 0;
    for (int e = 0; e < frame_count; e++) begin
      if (frame_seen[e] > 1) begin
        resent += frame_seen[e] - 1;
        fail($sformatf("frame %0d (column %0d, bin %0d) sent %0d times, at ingest columns %0d and %0d, %0d frames between",
                       e, frame_mem[8*e][15:0], frame_mem[8*e+1][7:0], frame_seen[e], frame_column[e],
                       frame_column_last[e], frame_rank_last[e] - frame_rank[e] - 1));
      end else if (frame_seen[e] != 1 || frame_pass[e] != 0) begin
        fail($sformatf("frame %0d (column %0d, bin %0d) sent %0d times, last at pass %0d; once at pass 0 expected",
                       e, frame_mem[8*e][15:0], frame_mem[8*e+1][7:0], frame_seen[e], frame_pass[e]));
      end
    end
    if (status_last[1] + resent == 0)
      fail("the rescan decoded no frame a second time");
    if (frames_first_summary < 0)
      fail("the long frame's job never ended");

    // frames first sent within any 256 columns of ingest
    crowd = 0;
    for (int i = 0; i < frame_count; i++) begin
      in_window = 0;
      for (int j = 0; j < frame_count; j++)
        if (frame_column[i] >= 0 && frame_column[j] >= frame_column[i] &&
            frame_column[j] < frame_column[i] + WINDOW_COLUMNS)
          in_window++;
      if (in_window > crowd)
        crowd = in_window;
    end
    note($sformatf("%0d copies decoded by the rescan, dup %0d, %0d sent again; at most %0d frames first sent within %0d columns, %0d records",
                   status_last[1] + resent, status_last[1], resent, crowd, WINDOW_COLUMNS, send_columns.size()));
  endtask

  // One burst fed at five cycles a sample, 640 a column, which is the live
  // FFT's budget, so ingest never runs ahead of the transform and the decode
  // time counts from the moment the track can close.
  task automatic test_decode();
    power_on_reset();
    ready_mode      = READY_HIGH;
    feed_gap        = DECODE_GAP;
    decode_figures  = 1'b1;
    decode_reported = 0;
    run_case(case_for("decode"));
    feed_gap       = 0;
    decode_figures = 1'b0;
    phase = {"case ", case_loaded, " decode time"};
    if (decode_reported == 0)
      fail("no decode time reported");
  endtask

  task automatic test_config();
    power_on_reset();
    ready_pct = 80;
    start_case(case_for("config"));
    issue_status(TAG_ZERO);
    fork
      config_noise();
    join_none
    wait_stimulus();
    drain();
    final_checks();
  endtask

  // With reset_at above 0, the domain reset is pulsed that many cycles into
  // the run. The cancel buffers then miss March writes, so their later reads
  // fail and bits 13 and 14 must be set. With held set, the domain reset is
  // asserted from before the run (reset_at 0) or from reset_at on, and is
  // released only after the result has been checked. The buffers are then
  // not tested, and bits 13 and 14 must again be set. With gate_at above 0,
  // pwr_req is raised that many cycles into the run and lowered GATE_CYCLES
  // after pwr_ack, with the domain reset and the clamps left off. The
  // partition clock stops meanwhile, so the buffers miss March operations and
  // bits 13 and 14 must be set.
  task automatic mbist_pass(input logic [14:0] expected, input int reset_at = 0, input bit held = 1'b0,
                            input int gate_at = 0, input int gate_cycles = GATE_CYCLES);
    longint start;
    longint deadline;
    phase = $sformatf("memory BIST, expecting %04h%s%s", expected,
                      held ? $sformatf(", domain reset held from cycle %0d", reset_at) : "",
                      (gate_at > 0) ? $sformatf(", partition clock gated from cycle %0d", gate_at) : "");
    if (held && reset_at == 0) begin
      @(posedge clk_core);
      pwr_sw_rst_n <= 1'b0;
      wait_core(SW_RESET_MIN);
    end
    @(posedge clk_core);
    mbist_run <= 1'b1;
    start = core_cycle;
    wait_core(4);
    mbist_run <= 1'b0;
    wait_core(4);
    if (mbist_done)
      fail("mbist_done still high 8 cycles after a new run started");
    if (reset_at > 8) begin
      wait_core(reset_at - 8);
      pwr_sw_rst_n <= 1'b0;
      if (!held) begin
        wait_core(SW_RESET_MIN);
        pwr_sw_rst_n <= 1'b1;
      end
    end
    if (gate_at > 8) begin
      wait_core(gate_at - 8);
      pwr_req <= 1'b1;
      deadline = core_cycle + 4000;
      while (!pwr_ack) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail("pwr_ack did not rise within 4000 cycles of pwr_req");
          return;
        end
      end
      wait_core(gate_cycles);
      pwr_req <= 1'b0;
    end
    deadline = start + BIST_CYCLES + 400;
    while (!mbist_done) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("mbist_done did not rise");
        return;
      end
    end
    if (core_cycle - start < BIST_CYCLES - 100)
      fail($sformatf("memory BIST done after %0d cycles", core_cycle - start));
    note($sformatf("memory BIST done after %0d cycles, mbist_fail %04h", core_cycle - start, mbist_fail));
    if (mbist_fail !== expected)
      fail($sformatf("mbist_fail %04h, expected %04h", mbist_fail, expected));
    wait_core(200);
    if (!mbist_done || mbist_fail !== expected)
      fail("memory BIST result not held");
    if (held) begin
      pwr_sw_rst_n <= 1'b1;
      wait_core(4);
    end
  endtask

  // With test_mode high the core reset acts on every register directly, so
  // it is given here with clk_core stopped, in the read-1 element of the
  // cancel buffers' March pass, and no clock edge falls inside it. A register
  // that kept its value would surface as a stale compare once the clock runs.
  task automatic mbist_stopped_reset(input int offset);
    phase = $sformatf("core reset in test mode with clk_core stopped %0d cycles into a BIST run", offset);
    @(posedge clk_core);
    mbist_run <= 1'b1;
    test_mode <= 1'b1;
    wait_core(4);
    mbist_run <= 1'b0;
    wait_core(offset - 4);
    core_stopped = 1'b1;
    @(negedge clk_core);
    #(core_period);
    rst_core_n = 1'b0;
    #(core_period * CORE_RESET_MIN);
    rst_core_n = 1'b1;
    #(core_period);
    core_stopped = 1'b0;
    wait_core(STOP_SETTLE);
    if (mbist_done !== 1'b0 || mbist_fail !== 15'h0)
      fail($sformatf("mbist_done %b, mbist_fail %04h after the reset", mbist_done, mbist_fail));
    test_mode <= 1'b0;
    wait_core(4);
  endtask

  task automatic test_mbist();
    power_on_reset();
    ready_mode = READY_HIGH;
    mbist_pass(15'h0000);
    mbist_pass(15'h6000, 0, 1'b0, BIST_RESET_AT);

    // A gate over the whole pass leaves both buffers untested.
    mbist_pass(15'h6000, 0, 1'b0, 12, GATE_WHOLE);
    mbist_pass(15'h6000, BIST_RESET_AT);
    power_down();
    check_mbist_clamps();
    mbist_pass(15'h6000);
    power_up();
    mbist_pass(15'h0000);
    mbist_stopped_reset(BIST_STOP_AT);
    mbist_stopped_reset(BIST_STOP_AT + 1);
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    run_carrier(case_for("carrier"));
    reset_core(CORE_RESET_MIN);
    wait_core(10);
    mbist_pass(15'h6000, 0, 1'b1);
    mbist_pass(15'h6000, BIST_RESET_AT, 1'b1);
    mbist_pass(15'h0000);
  endtask

  // ==========================================================================
  // Domain reset without a power request
  // ==========================================================================
  // The pair case holds two 48-bit frames, and the second job waits in the
  // queue while the first runs. Each run ends with the outcome that section 9
  // of the interface datasheet gives: every job ends with exactly one summary
  // record, a waiting job runs once the partition is out of reset, ingest
  // takes the whole stimulus and pwr_ack answers a later pwr_req.

  // The domain reset pin arrives up to half a period after a clk_core rise.
  task automatic drive_domain_reset(input logic level);
    @(posedge clk_core);
    #(core_period * (0.05 + 0.4 * real'($urandom % 1000) / 1000.0));
    pwr_sw_rst_n = level;
  endtask

  task automatic wait_frames(input int count, input longint limit, output bit ok);
    longint deadline;
    deadline = core_cycle + limit;
    ok = 1'b1;
    while (frames_total < count) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("%0d of %0d frames decoded after %0d cycles", frames_total, count, limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_job(input int job, input int status, input longint limit = JOB_TIMEOUT);
    longint deadline;
    deadline = core_cycle + limit;
    while (job_status[job] < 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("job %0d: no summary record within %0d cycles", job, limit));
        return;
      end
    end
    if (job_status[job] != status)
      fail($sformatf("job %0d ended with status %0d, expected %0d", job, job_status[job], status));
  endtask

  task automatic expect_slice_free(input int jobs);
    longint deadline;
    phase = {phase, ", ingest and pwr_ack"};
    deadline = core_cycle + INGEST_TIMEOUT;
    while (stim_index < stim_count || beat_held) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("ingest stopped in column %0d of %0d, s_axis_tready low for %0d cycles",
                       samples_taken / 128, stim_count / 128, stall_cycles));
        return;
      end
    end
    note($sformatf("stimulus taken, %0d columns", samples_taken / 128));

    @(posedge clk_core);
    pwr_req <= 1'b1;
    deadline = core_cycle + 4000;
    while (!pwr_ack) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("pwr_ack did not rise within 4000 cycles of pwr_req");
        return;
      end
    end
    note("pwr_ack answered pwr_req");
    wait_core(4);
    pwr_req <= 1'b0;
    wait_core(4000);
    if (jobs < 0)
      return;
    if (summaries != jobs)
      fail($sformatf("%0d summary records for %0d jobs", summaries, jobs));
    if (!frames_complete())
      fail("a frame of the case was not decoded");
  endtask

  task automatic start_pair();
    power_on_reset();
    ready_mode = READY_HIGH;
    start_case(case_for("pair"));
  endtask

  // A domain reset of minimum length in the write-back of a column of the
  // first job, while the second job waits.
  task automatic test_reset_waiting();
    bit ok;
    int traced;
    start_pair();
    phase = "domain reset while a job waits";
    wait_frames(2, 200000, ok);
    if (!ok)
      return;
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    wait_core(10 + $urandom % 20);
    abort_expected++;
    abort_column = (trace_last_col + 1) & 16'hffff;
    abort_cycle  = core_cycle;
    drive_domain_reset(1'b0);
    wait_core(SW_RESET_MIN);
    drive_domain_reset(1'b1);
    note($sformatf("domain reset in column %0d of the first job", abort_column));
    expect_job(0, 1);
    expect_job(1, 0);
    expect_slice_free(2);
  endtask

  // The first frame is decoded while the domain reset is asserted and no job runs.
  task automatic test_reset_idle();
    bit ok;
    start_pair();
    phase = "frame decoded during a domain reset";
    wait_core(2000);
    drive_domain_reset(1'b0);
    wait_frames(1, 200000, ok);
    if (!ok)
      return;
    wait_core(200 + $urandom % 200);
    drive_domain_reset(1'b1);
    expect_job(0, 0);
    expect_job(1, 0);
    expect_slice_free(2);
  endtask

  // The domain reset aborts the first job and is held while the second
  // frame is decoded.
  task automatic test_reset_held();
    bit ok;
    int traced;
    start_pair();
    phase = "domain reset held over a decode";
    wait_frames(1, 200000, ok);
    if (!ok)
      return;
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    if (frames_total != 1)
      fail("second frame decoded before the first job ran a column");
    wait_core(10 + $urandom % 20);
    abort_expected++;
    abort_column = (trace_last_col + 1) & 16'hffff;
    abort_cycle  = core_cycle;
    drive_domain_reset(1'b0);
    wait_frames(2, 100000, ok);
    wait_core(200 + $urandom % 200);
    drive_domain_reset(1'b1);
    expect_job(0, 1);
    expect_job(1, 0);
    expect_slice_free(2);
  endtask

  // In test mode with scan_en low the partition follows rst_core_n alone, so
  // the domain reset pin, low over both jobs, changes nothing.
  task automatic test_reset_test_mode();
    start_pair();
    phase = "domain reset in test mode";
    @(posedge clk_core);
    test_mode <= 1'b1;
    wait_core(2000);
    drive_domain_reset(1'b0);
    expect_job(0, 0, FIRST_JOB_WAIT);
    expect_job(1, 0);
    expect_slice_free(2);
    drive_domain_reset(1'b1);
    wait_core(4);
    test_mode <= 1'b0;
    wait_core(4);
  endtask

  // A power request holds the first job between two columns. The domain
  // reset is asserted after pwr_ack and released after pwr_req falls, with
  // no column in flight, so the job goes on with its next column.
  task automatic test_reset_between();
    bit     ok;
    int     traced;
    longint deadline;
    start_pair();
    phase = "domain reset between two columns of a job";
    wait_frames(1, 200000, ok);
    if (!ok)
      return;
    traced = trace_rx;
    wait_traces(traced + 1, 20000, ok);
    wait_core(20);
    // The holds fall while pwr_req is high, so the feed pauses to keep the
    // job's first column in the ring.
    feed_on = 1'b0;
    @(posedge clk_core);
    pwr_req <= 1'b1;
    deadline = core_cycle + 4000;
    while (!pwr_ack) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("pwr_ack did not rise within 4000 cycles of pwr_req");
        return;
      end
    end
    drive_domain_reset(1'b0);
    wait_core(SW_RESET_MIN / 2);
    pwr_req <= 1'b0;
    wait_core(SW_RESET_MIN / 2);
    drive_domain_reset(1'b1);
    feed_on = 1'b1;
    traced = trace_rx;
    wait_traces(traced + 2, 20000, ok);
    if (!ok)
      fail("no column of the first job completed after the domain reset");
    expect_job(0, 0);
    expect_job(1, 0);
    expect_slice_free(2);
  endtask

  // pwr_iso_en leads the domain reset by CLAMP_LEAD cycles near the start of
  // a column, so the partition issues reads that the clamps withhold.
  task automatic test_clamp_early();
    bit ok;
    int aborts;
    power_on_reset();
    ready_mode      = READY_HIGH;
    frames_required = 1'b0;
    hidden_required = 1'b0;
    start_case(case_for("workload"));
    aborts = 0;
    for (int i = 0; i < 3; i++) begin
      abort_in_flight(1'b1, 4 * i + $urandom % 4, ok, CLAMP_LEAD);
      if (ok)
        aborts++;
    end
    if (aborts < 2)
      fail($sformatf("only %0d columns aborted of 3", aborts));
    phase = "early clamps";
    expect_slice_free(-1);
  endtask

  // ==========================================================================
  // Steady carrier
  // ==========================================================================
  // An open track holds the column before its first one, so ingest stops
  // 255 columns after that column until the track has closed and been
  // decoded. A carrier that never ends gives tracks of TRACK_COLUMNS in a
  // row, and ingest stops that many columns further on each time.
  bit carrier_watch  = 1'b0;
  bit carrier_held   = 1'b0;
  int carrier_stop_col [$];

  always @(posedge clk_core) begin
    if (!carrier_watch || stall_cycles < HOLD_STALL) begin
      carrier_held = 1'b0;
    end else if (!carrier_held) begin
      carrier_held = 1'b1;
      carrier_stop_col.push_back(int'(samples_taken / 128));
      note($sformatf("ingest held at column %0d", samples_taken / 128));
    end
  end

  task automatic run_carrier(input string name);
    carrier_stop_col.delete();
    carrier_watch = 1'b1;
    run_case(name);
    carrier_watch = 1'b0;
    phase = {"case ", name, " track lengths"};
    if (carrier_stop_col.size() < 2)
      fail($sformatf("ingest held %0d times by a carrier track, at least 2 expected", carrier_stop_col.size()));
    for (int i = 1; i < carrier_stop_col.size(); i++)
      if (carrier_stop_col[i] - carrier_stop_col[i - 1] != TRACK_COLUMNS)
        fail($sformatf("ingest held at columns %0d and %0d, so a carrier track lasted %0d columns, not %0d",
                       carrier_stop_col[i - 1], carrier_stop_col[i], carrier_stop_col[i] - carrier_stop_col[i - 1],
                       TRACK_COLUMNS));
  endtask

  // Runs that take further cases after their own get the sum of their
  // budgets.
  function automatic longint run_budget(input string name);
    if (case_option != "")
      return (name == "longoff") ? 900000 : (name == "dedup" || name == "collision") ? 1200000 : 700000;
    case (name)
      "collision":  return 4500000;
      "overlap":    return 1400000;
      "midcol":     return 1400000;
      "power":      return 2100000;
      "longoff":    return 1600000;
      "resets":     return 2800000;
      "mbist":      return 1400000;
      "config":     return 1800000;
      "start":      return 1700000;
      "dedup":      return 1200000;
      "dedup_span": return 3000000;
      "dedup_window": return 7000000;
      "handover":   return 900000;
      default:      return 700000;
    endcase
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("stall_high=%d", stall_high));
    void'($value$plusargs("stall_low=%d", stall_low));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("budget=%d", cycle_budget));
    void'($urandom(seed));
    if (cycle_budget == 0)
      cycle_budget = run_budget(test_name);
    phase = test_name;
    note($sformatf("test %s, seed %0d, clk_core %0.6f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":     test_plain("workload", 1'b1);
      "single":       test_single();
      "collision":    begin
                        test_plain("collision", 1'b1);
                        if (case_option == "") begin
                          test_dedup();
                          test_dedup_span();
                        end
                      end
      "overlap":      begin
                        test_plain("overlap", 1'b1);
                        if (case_option == "")
                          test_rescan_lap();
                      end
      "midcol":       begin
                        test_plain("midcol", 1'b1);
                        if (case_option == "") begin
                          test_open_order();
                          test_handover();
                        end
                      end
      "power":        begin
                        test_power();
                        if (case_option == "") begin
                          test_reset_waiting();
                          test_reset_between();
                        end
                      end
      "longoff":      begin
                        test_longoff();
                        if (case_option == "")
                          test_rescan_power();
                      end
      "resets":       begin
                        test_resets();
                        if (case_option == "") begin
                          test_reset_idle();
                          test_reset_held();
                          test_reset_test_mode();
                        end
                      end
      "resets_min":   test_resets_min();
      "backpressure": test_backpressure();
      "config":       begin
                        test_config();
                        if (case_option == "")
                          test_start();
                      end
      "start":        test_start();
      "mbist":        begin
                        test_mbist();
                        if (case_option == "")
                          test_clamp_early();
                      end
      "dedup":        test_dedup();
      "dedup_span":   test_dedup_span();
      "dedup_window": test_dedup_window();
      "handover":     test_handover();
      "decode":       test_decode();
      "open_order":   test_open_order();
      "rescan_power": test_rescan_power();
      "rescan_lap":   test_rescan_lap();
      "reset_waiting":   test_reset_waiting();
      "reset_idle":      test_reset_idle();
      "reset_held":      test_reset_held();
      "reset_test_mode": test_reset_test_mode();
      "reset_between":   test_reset_between();
      "clamp_early":     test_clamp_early();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_requests(20000, "end of run");
    if (pwr_ack || vdd_off)
      fail("run ends with the partition powered down");
    finish_run();
  end

endmodule
