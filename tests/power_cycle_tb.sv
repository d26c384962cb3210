`timescale 1ns/1ps
// ============================================================================
// power_cycle_tb.sv : VDD_SW power cycle of the slice netlist
// ============================================================================
module power_cycle_tb;

  localparam string CASE_DIR     = "tests/cases/power_cycle/";
  localparam int CYCLE_LIMIT     = 50000;
  localparam int STIM_MAX        = 8192;
  localparam int FRAME_MAX       = 4;
  localparam int COLUMN_MAX      = 8;
  localparam int RESIDUAL_MAX    = 8;
  localparam int STREAM_MAX      = 64;
  localparam int RECORD_MAX      = 40;
  localparam int LEASE_CYCLES    = 71;
  localparam int COLUMN_LIMIT    = 850;
  localparam int NCO_SLACK       = 32;
  localparam int OUTSIDE_MAX     = 16;
  localparam int EXCESS_MAX      = 64;
  localparam int SW_RESET_CYCLES = 20;
  localparam int OFF_CYCLES      = 2000;
  localparam int ACK_TIMEOUT     = 4000;
  localparam int RESUME_TIMEOUT  = 3000;
  localparam int RECORD_TIMEOUT  = 4000;
  localparam int TRACE_QUIET     = 300;
  localparam int NAMES_SHOWN     = 6;
  localparam real CORE_PERIOD    = 9.766;   // 9.765625 ns on the 1 ps grid
  localparam real HOST_PERIOD    = 20.0;

  // ------------------------------------------------------------------ clocks and ports
  logic        clk_core      = 1'b0;
  logic        clk_host      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_host_n    = 1'b0;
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
  logic        pwr_sw_rst_n  = 1'b0;
  logic [25:0] scan_out;
  logic        mbist_done;
  logic [14:0] mbist_fail;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (26'h0),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Partition output nets at the top, always-on registers, partition flops
  // and the task that makes the partition's storage unknown, written from
  // the netlists at run time.
  `include "power_cycle_nets.svh"

  // ------------------------------------------------------------------ result
  int     errors     = 0;
  int     max_errors = 10;
  longint cycle      = 0;
  bit     finished   = 1'b0;
  string  step       = "reset";

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("POWER PASS");
    else
      $error("POWER FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("POWER FAIL at cycle %0d, %s: %s", cycle, step, message);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void note(input string message);
    if (!finished)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk_core)
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("the run took more than %0d clk_core cycles", CYCLE_LIMIT));
      finish_run();
    end

  // ------------------------------------------------------------------ case files
  logic [31:0] meta_mem     [0:12];
  logic [16:0] stim_mem     [0:STIM_MAX-1];
  logic [31:0] frame_mem    [0:FRAME_MAX*8-1];
  logic [31:0] column_mem   [0:COLUMN_MAX*33-1];
  logic [31:0] residual_mem [0:RESIDUAL_MAX*129-1];
  logic [31:0] stream_mem   [0:STREAM_MAX-1];
  int          stim_count;
  int          frame_count;
  int          column_count;
  int          residual_count;
  int          stream_count;
  int          first_column;
  int          columns_before_off;
  int          columns_before_abort;
  int          abort_words;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string files [6] = '{"meta.hex", "stim.hex", "frames.hex", "columns.hex", "residual.hex", "records.hex"};
    string missing;
    missing = "";
    foreach (files[i])
      if (!file_exists({CASE_DIR, files[i]}))
        missing = {missing, " ", files[i]};
    if (missing != "") begin
      fail({"case files missing in ", CASE_DIR, ":", missing});
      finish_run();
      return;
    end
    $readmemh({CASE_DIR, "meta.hex"}, meta_mem);
    stim_count           = int'(meta_mem[0]);
    frame_count          = int'(meta_mem[1]);
    column_count         = int'(meta_mem[2]);
    residual_count       = int'(meta_mem[7]);
    stream_count         = int'(meta_mem[8]);
    first_column         = int'(meta_mem[9]);
    columns_before_off   = int'(meta_mem[10]);
    columns_before_abort = int'(meta_mem[11]);
    abort_words          = int'(meta_mem[12]);
    if (stim_count <= 0 || stim_count > STIM_MAX || frame_count <= 0 || frame_count > FRAME_MAX ||
        column_count > COLUMN_MAX || residual_count > RESIDUAL_MAX || stream_count <= 0 ||
        stream_count > STREAM_MAX || columns_before_abort <= columns_before_off || abort_words <= 0) begin
      fail("case sizes out of range");
      finish_run();
      return;
    end
    $readmemh({CASE_DIR, "stim.hex"}, stim_mem, 0, stim_count - 1);
    $readmemh({CASE_DIR, "frames.hex"}, frame_mem, 0, frame_count * 8 - 1);
    $readmemh({CASE_DIR, "columns.hex"}, column_mem, 0, column_count * 33 - 1);
    $readmemh({CASE_DIR, "residual.hex"}, residual_mem, 0, residual_count * 129 - 1);
    $readmemh({CASE_DIR, "records.hex"}, stream_mem, 0, stream_count - 1);
    note($sformatf("case: %0d beats, job from column %0d, VDD_SW off after %0d columns, domain reset after word %0d of column %0d",
                   stim_count, first_column, columns_before_off, abort_words, first_column + columns_before_abort));
  endtask

  // ------------------------------------------------------------------ sample stream
  logic [16:0] insert_q [$];
  logic [16:0] beat_value = 17'h0;
  bit          beat_held  = 1'b0;
  bit          feed_on    = 1'b0;
  int          stim_index = 0;
  longint      fed_cycle  = 0;

  // The netlist's flops and the bench see the same rising edge, so the
  // outputs are sampled at the fall before it, where they are stable.
  bit beat_taken = 1'b0;

  always @(negedge clk_core)
    beat_taken = s_axis_tvalid && s_axis_tready === 1'b1;

  always @(posedge clk_core) begin
    if (beat_taken)
      beat_held = 1'b0;
    if (!beat_held) begin
      if (insert_q.size() != 0) begin
        beat_value = insert_q.pop_front();
        beat_held  = 1'b1;
      end else if (feed_on && stim_index < stim_count) begin
        beat_value = stim_mem[stim_index];
        beat_held  = 1'b1;
        stim_index++;
        if (stim_index == stim_count)
          fed_cycle = cycle;
      end
    end
    s_axis_tvalid <= beat_held;
    s_axis_tdata  <= beat_value[15:0];
    s_axis_tuser  <= beat_value[16];
  end

  // ------------------------------------------------------------------ record parser
  logic [31:0] record_beat [0:RECORD_MAX-1];
  bit          in_record     = 1'b0;
  int          record_pos    = 0;
  int          record_length = 0;
  int          stream_pos    = 0;
  int          traces_seen   = 0;
  int          largest_count = 0;
  bit          summary_seen  = 1'b0;
  longint      summary_cycle = 0;
  longint      trace_cycle [$];
  int          read_column [$];
  int          read_index  [$];
  bit          read_live   [$];
  int          reads_answered = 0;

  function automatic int record_beats(input logic [31:0] header);
    case (header[31:28])
      4'h1:    return (header[23:16] >= 8'd1 && header[23:16] <= 8'd16) ? 3 + (int'(header[23:16]) + 3) / 4 : -1;
      4'h2:    return 3;
      4'h3:    return 2;
      4'h4:    return 33;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk_host)
    m_axis_tready <= rst_host_n;

  always @(negedge clk_host) begin
    if (rst_host_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!in_record) begin
        record_length = record_beats(m_axis_tdata);
        record_pos    = 0;
        in_record     = 1'b1;
        if (record_length < 0) begin
          fail($sformatf("record header %08h of no expected type", m_axis_tdata));
          in_record = 1'b0;
        end
      end
      if (in_record) begin
        record_beat[record_pos] = m_axis_tdata;
        record_pos++;
        if (m_axis_tlast !== (record_pos == record_length)) begin
          fail($sformatf("tlast %b on beat %0d of a %0d-beat record", m_axis_tlast, record_pos, record_length));
          in_record = 1'b0;
        end else if (m_axis_tlast) begin
          in_record = 1'b0;
          record_done();
        end
      end
    end
  end

  function automatic void record_done();
    if (record_beat[0][31:28] == 4'h4) begin
      check_column();
      return;
    end
    if (stream_pos + record_length > stream_count) begin
      fail($sformatf("record %08h after the last expected record", record_beat[0]));
      return;
    end
    if (record_beat[0][31:28] != stream_mem[stream_pos][31:28]) begin
      fail($sformatf("record %08h where the model expects %08h", record_beat[0], stream_mem[stream_pos]));
      return;
    end
    case (record_beat[0][31:28])
      4'h1: check_frame();
      4'h2: check_summary();
      default: check_trace();
    endcase
    stream_pos += record_length;
  endfunction

  // ------------------------------------------------------------------ frame, trace and summary records
  // Beat 1 of a frame carries the increment that the slice measured, which
  // is compared with the true start frequency. The model gives 512 a bin.
  function automatic void check_frame();
    int increment;
    int expected;
    int distance;
    for (int k = 0; k < record_length; k++) begin
      if (k == 1)
        continue;
      if (record_beat[k] !== stream_mem[stream_pos + k])
        fail($sformatf("frame record beat %0d: %08h, the model gives %08h", k, record_beat[k], stream_mem[stream_pos + k]));
    end
    if (record_beat[1][15:0] !== stream_mem[stream_pos + 1][15:0])
      fail($sformatf("frame record bin beat %08h, the model gives %08h", record_beat[1], stream_mem[stream_pos + 1]));
    increment = int'(record_beat[1][31:16]);
    expected  = int'(frame_mem[7][15:0]);
    distance  = (increment - expected) & 16'hffff;
    if (distance >= 32768)
      distance = 65536 - distance;
    if (distance > NCO_SLACK)
      fail($sformatf("frame NCO increment %04h, the burst starts at %04h", increment, expected));
    note($sformatf("frame record: column %0d bin %0d length %0d CRC %04h", record_beat[0][15:0],
                   record_beat[1][8:2], record_beat[0][23:16], record_beat[record_length - 1][15:0]));
  endfunction

  function automatic void check_trace();
    int count;
    count = int'(record_beat[1][15:0]);
    traces_seen++;
    trace_cycle.push_back(cycle);
    if (record_beat[0] !== stream_mem[stream_pos])
      fail($sformatf("trace record %08h, the model gives %08h", record_beat[0], stream_mem[stream_pos]));
    if (record_beat[1][31:16] !== 16'h0 || count < LEASE_CYCLES || count > COLUMN_LIMIT)
      fail($sformatf("trace beat 1 %08h, the count must lie in %0d to %0d", record_beat[1], LEASE_CYCLES, COLUMN_LIMIT));
    if (count > largest_count)
      largest_count = count;
    note($sformatf("trace record %0d: column %0d, %0d cycles", record_beat[0][27:16], record_beat[0][15:0], count));
  endfunction

  // Every column of the job was traced, so the summary's largest count is
  // the largest trace count.
  function automatic void check_summary();
    summary_seen  = 1'b1;
    summary_cycle = cycle;
    if (record_beat[0] !== stream_mem[stream_pos] || record_beat[2] !== stream_mem[stream_pos + 2] ||
        record_beat[1][15:0] !== stream_mem[stream_pos + 1][15:0])
      fail($sformatf("summary record %08h %08h %08h, the model gives %08h %08h %08h",
                     record_beat[0], record_beat[1], record_beat[2],
                     stream_mem[stream_pos], stream_mem[stream_pos + 1], stream_mem[stream_pos + 2]));
    if (int'(record_beat[1][31:16]) != largest_count)
      fail($sformatf("summary gives a largest count of %0d, the trace records %0d", record_beat[1][31:16], largest_count));
    note($sformatf("summary record: status %0d, job %0d, %0d columns, last column %0d, %0d words, largest count %0d",
                   record_beat[0][27:24], record_beat[0][23:16], record_beat[0][15:0], record_beat[1][15:0],
                   record_beat[2][23:16], record_beat[1][31:16]));
  endfunction

  // ------------------------------------------------------------------ column records
  function automatic void check_column();
    int column;
    int index;
    bit live;
    column = int'(record_beat[0][7:0]);
    if (read_column.size() == 0) begin
      fail($sformatf("column record of column %0d without a read", column));
      return;
    end
    index = read_index.pop_front();
    live  = read_live.pop_front();
    if (read_column.pop_front() != column || record_beat[0][31:8] !== 24'h400000)
      fail($sformatf("column record header %08h out of order", record_beat[0]));
    else if (live)
      check_live(column, index);
    else
      check_residual(column, index);
    reads_answered++;
  endfunction

  function automatic void check_live(input int column, input int index);
    for (int k = 0; k < 32; k++)
      if (record_beat[1 + k] !== column_mem[33 * index + 1 + k]) begin
        fail($sformatf("live column %0d beat %0d: %08h, the model gives %08h", column, 1 + k,
                       record_beat[1 + k], column_mem[33 * index + 1 + k]));
        return;
      end
    note($sformatf("live column %0d equal to the model", column));
  endfunction

  // A rewritten column is checked within the bounds of the bench, because
  // the slice re-tracks the burst with loops of its own.
  function automatic void check_residual(input int column, input int index);
    int level;
    int excess;
    int outside;
    int worst;
    logic [31:0] bound;
    outside = 0;
    worst   = 0;
    for (int k = 0; k < 128; k++) begin
      bound = residual_mem[129 * index + 1 + k];
      if ($isunknown(record_beat[1 + k / 4][8 * (k % 4) +: 8])) begin
        fail($sformatf("rewritten column %0d bin %0d unknown", column, k));
        return;
      end
      level = int'(record_beat[1 + k / 4][8 * (k % 4) +: 8]);
      if (level > int'(bound[23:16]) || (level == 0 && bound[7:0] != 8'h0))
        fail($sformatf("rewritten column %0d bin %0d at %0d, bounds %0d to %0d, ceiling %0d", column, k, level,
                       bound[7:0], bound[15:8], bound[23:16]));
      excess = (level < int'(bound[7:0])) ? int'(bound[7:0]) - level : level - int'(bound[15:8]);
      if (excess > 0)
        outside++;
      if (excess > worst)
        worst = excess;
    end
    if (outside > OUTSIDE_MAX || worst > EXCESS_MAX)
      fail($sformatf("rewritten column %0d: %0d bins outside the bounds, worst by %0d steps", column, outside, worst));
    else
      note($sformatf("rewritten column %0d: %0d bins outside the bounds, worst by %0d steps", column, outside, worst));
  endfunction

  task automatic read_columns(input bit live);
    int count;
    int column;
    count = live ? column_count : residual_count;
    for (int i = 0; i < count; i++) begin
      column = live ? int'(column_mem[33 * i][7:0]) : int'(residual_mem[129 * i][7:0]);
      read_column.push_back(column);
      read_index.push_back(i);
      read_live.push_back(live);
      insert_q.push_back({1'b1, 4'h5, 4'h0, 8'(column)});
    end
  endtask

  // ------------------------------------------------------------------ monitor
  // The monitor samples at the clk_core fall, where every netlist update of
  // the rise has settled. Each kind of hit is reported once and counted.
  bit     armed       = 1'b0;
  bit     vdd_sw      = 1'b1;
  bit     baseline    = 1'b0;
  int     iso_low_edges  = 0;
  int     iso_high_edges = 0;
  int     hits [0:3]  = '{0, 0, 0, 0};
  longint checked     = 0;
  logic [ALWAYS_ON_BITS-1:0] known_at_request = '0;

  localparam int CLAMPS    = 0;
  localparam int OUTPUTS   = 1;
  localparam int WATCHED   = 2;
  localparam int ALWAYS_ON = 3;

  function automatic string unknown_names(input logic [ALWAYS_ON_BITS-1:0] bits, input int kind);
    string names;
    int    shown;
    names = "";
    shown = 0;
    for (int i = 0; i < ALWAYS_ON_BITS && shown < NAMES_SHOWN; i++)
      if (bits[i] !== 1'b0) begin
        case (kind)
          CLAMPS:  names = {names, " ", partition_outputs_names[i]};
          WATCHED: names = {names, " ", watched_state_names[i]};
          default: names = {names, " ", always_on_state_names[i]};
        endcase
        shown++;
      end
    return names;
  endfunction

  function automatic void monitor_hit(input int kind, input string message);
    if (hits[kind]++ == 0 && !finished) begin
      errors++;
      $display("POWER FAIL monitor at cycle %0d, %s: %s", cycle, step, message);
      if (errors >= max_errors)
        finish_run();
    end
  endfunction

  always @(negedge clk_core) begin
    logic [ALWAYS_ON_BITS-1:0] unknown;
    if (armed) begin
      checked++;
      iso_low_edges  = (pwr_iso_en === 1'b0) ? iso_low_edges + 1 : 0;
      iso_high_edges = (pwr_iso_en === 1'b1) ? iso_high_edges + 1 : 0;

      // clamps, which pass their input while pwr_iso_en is low
      if (pwr_iso_en === 1'b0 && $isunknown(partition_outputs)) begin
        unknown = '0;
        unknown[OUTPUT_BITS-1:0] = partition_outputs ^ partition_outputs;
        monitor_hit(CLAMPS, {"unknown at the clamps with pwr_iso_en low:", unknown_names(unknown, CLAMPS)});
      end

      // always-on state
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_ack, mbist_done, mbist_fail, scan_out[24:21]}) ||
          (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)))
        monitor_hit(OUTPUTS, $sformatf("unknown at the outputs: tready %b tvalid %b tlast %b tdata %h ack %b done %b fail %b scan %b",
                                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, pwr_ack, mbist_done,
                                 mbist_fail, scan_out[24:21]));
      if ($isunknown(watched_state)) begin
        unknown = '0;
        unknown[WATCHED_BITS-1:0] = watched_state ^ watched_state;
        monitor_hit(WATCHED, {"unknown in always-on registers:", unknown_names(unknown, WATCHED)});
      end
      if (baseline && (((always_on_state ^ always_on_state) & known_at_request) !== '0)) begin
        unknown = (always_on_state ^ always_on_state) & known_at_request;
        monitor_hit(ALWAYS_ON, {"always-on registers known at pwr_req now unknown:", unknown_names(unknown, ALWAYS_ON)});
      end

      // BIST flags stay clear without a BIST run, and the switched
      // buffers' flags read 1 through the clamps, a few edges after they
      // close because the flags are registered.
      if (mbist_done !== 1'b0 || mbist_fail[12:0] !== 13'h0)
        fail($sformatf("mbist_done %b mbist_fail %04h without a BIST run", mbist_done, mbist_fail));
      else if (iso_high_edges >= 4 && mbist_fail[14:13] !== 2'b11)
        fail($sformatf("mbist_fail[14:13] %b while the clamps are closed", mbist_fail[14:13]));
      else if (iso_low_edges >= 4 && mbist_fail[14:13] !== 2'b00)
        fail($sformatf("mbist_fail[14:13] %b with the clamps open", mbist_fail[14:13]));
    end
  end

  // ------------------------------------------------------------------ partition columns
  // Columns are counted from job_start at the partition's input, and write
  // strobes from its ring_wr output, which the bank side takes at the next
  // rise while a lease is granted.
  int     columns_started = 0;
  int     column_words    = 0;
  bit     powered_up      = 1'b0;
  longint resume_cycle    = -1;
  bit     abort_due       = 1'b0;

  always @(negedge clk_core) begin
    if (armed && vdd_sw && pwr_iso_en === 1'b0 && pwr_sw_rst_n) begin
      if (dut.u_cancel.job_start === 1'b1) begin
        columns_started++;
        column_words = 0;
        if (powered_up && resume_cycle < 0) begin
          resume_cycle = cycle;
          $display("resumed at cycle %0d", cycle);
        end
      end
      if (dut.u_cancel.ring_wr === 1'b1)
        column_words++;
      if (columns_started == columns_before_abort + 1 && column_words == abort_words)
        abort_due = 1'b1;
    end
  end

  // ------------------------------------------------------------------ VDD_SW
  // While VDD_SW is off every partition output is forced unknown. At
  // power-up the kit's own cell tables make every partition flop unknown
  // (a change of the notifier), and both buffers lose their words and read
  // registers, so nothing of the old state survives. A flop whose reset is
  // asserted goes to 0 at once, because the table's reset row has priority.
  task automatic supply_off();
    vdd_sw = 1'b0;
    force dut.u_cancel.job_busy      = 'x;
    force dut.u_cancel.job_done      = 'x;
    force dut.u_cancel.job_inc_out   = 'x;
    force dut.u_cancel.job_phase_out = 'x;
    force dut.u_cancel.job_amp_out   = 'x;
    force dut.u_cancel.ring_req      = 'x;
    force dut.u_cancel.ring_col      = 'x;
    force dut.u_cancel.ring_rd       = 'x;
    force dut.u_cancel.ring_wr       = 'x;
    force dut.u_cancel.ring_word     = 'x;
    force dut.u_cancel.ring_wdata    = 'x;
    force dut.u_cancel.wf_valid      = 'x;
    force dut.u_cancel.wf_col        = 'x;
    force dut.u_cancel.wf_group      = 'x;
    force dut.u_cancel.wf_data       = 'x;
    force dut.u_cancel.bist_fail     = 'x;
    force dut.u_cancel.scan_out      = 'x;
    #0.1;
    for (int i = 0; i < OUTPUT_BITS; i++)
      if (partition_outputs[i] !== 1'bx) begin
        fail($sformatf("%s reads %b at the top with VDD_SW off", partition_outputs_names[i], partition_outputs[i]));
        break;
      end
    note("VDD_SW off, partition outputs unknown");
  endtask

  task automatic supply_on();
    int unknown;
    int in_reset;
    partition_storage_unknown();
    release dut.u_cancel.job_busy;
    release dut.u_cancel.job_done;
    release dut.u_cancel.job_inc_out;
    release dut.u_cancel.job_phase_out;
    release dut.u_cancel.job_amp_out;
    release dut.u_cancel.ring_req;
    release dut.u_cancel.ring_col;
    release dut.u_cancel.ring_rd;
    release dut.u_cancel.ring_wr;
    release dut.u_cancel.ring_word;
    release dut.u_cancel.ring_wdata;
    release dut.u_cancel.wf_valid;
    release dut.u_cancel.wf_col;
    release dut.u_cancel.wf_group;
    release dut.u_cancel.wf_data;
    release dut.u_cancel.bist_fail;
    release dut.u_cancel.scan_out;
    vdd_sw = 1'b1;
    #0.1;
    unknown  = $countbits(partition_state, 1'bx, 1'bz);
    in_reset = $countbits(partition_resets, 1'b0);
    if (unknown != PARTITION_FLOPS - in_reset)
      fail($sformatf("%0d partition flops unknown at power-up, %0d of %0d are out of reset", unknown,
                     PARTITION_FLOPS - in_reset, PARTITION_FLOPS));
    note($sformatf("VDD_SW on, %0d of %0d partition flops unknown and %0d held by the domain reset, %0d SRAMs unknown",
                   unknown, PARTITION_FLOPS, in_reset, PARTITION_SRAMS));
  endtask

  // ------------------------------------------------------------------ power handshake
  longint req_cycle  = 0;
  longint ack_cycle  = 0;
  longint off_cycle  = 0;
  longint on_cycle   = 0;
  longint open_cycle = 0;
  longint up_cycle   = 0;

  task automatic power_down();
    longint deadline;
    step = "power-down";
    @(posedge clk_core);
    pwr_req <= 1'b1;
    req_cycle = cycle;
    for (int i = 0; i < ALWAYS_ON_BITS; i++)
      known_at_request[i] = !$isunknown(always_on_state[i]);
    baseline = 1'b1;
    note($sformatf("pwr_req high, %0d of %0d always-on registers known", $countones(known_at_request), ALWAYS_ON_BITS));
    deadline = cycle + ACK_TIMEOUT;
    while (pwr_ack !== 1'b1) begin
      @(posedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("no pwr_ack within %0d cycles of pwr_req", ACK_TIMEOUT));
        return;
      end
    end
    ack_cycle = cycle;
    note("pwr_ack high");
    @(posedge clk_core);
    pwr_iso_en <= 1'b1;
    @(posedge clk_core);
    pwr_sw_rst_n <= 1'b0;
    @(posedge clk_core);
    step = "VDD_SW off";
    off_cycle = cycle;
    supply_off();
  endtask

  task automatic power_up();
    step = "power-up";
    @(posedge clk_core);
    on_cycle = cycle;
    supply_on();
    repeat (SW_RESET_CYCLES) @(posedge clk_core);
    pwr_sw_rst_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    pwr_iso_en <= 1'b0;
    open_cycle = cycle;
    repeat (2) @(posedge clk_core);
    if (pwr_ack !== 1'b1)
      fail("pwr_ack fell before pwr_req");
    pwr_req <= 1'b0;
    up_cycle   = cycle;
    powered_up = 1'b1;
    step       = "resume";
    @(posedge clk_core);
    @(negedge clk_core);
    if (pwr_ack !== 1'b0)
      fail("pwr_ack still high a cycle after pwr_req fell");
    note($sformatf("clamps open, pwr_req low, %0d partition flops unknown", $countbits(partition_state, 1'bx, 1'bz)));
  endtask

  // ------------------------------------------------------------------ waiting
  task automatic wait_until(input string what, input int limit, ref bit condition);
    longint deadline;
    deadline = cycle + limit;
    while (!condition) begin
      @(posedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("%s not seen within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_traces(input int count);
    while (traces_seen < count)
      @(posedge clk_core);
  endtask

  task automatic wait_reads(input int count);
    longint deadline;
    deadline = cycle + RECORD_TIMEOUT;
    while (reads_answered < count) begin
      @(posedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("%0d of %0d column reads answered", reads_answered, count));
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------ run
  initial begin
    load_case();

    repeat (40) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge clk_core);
    pwr_sw_rst_n <= 1'b1;
    repeat (16) @(posedge clk_core);
    armed   = 1'b1;
    feed_on = 1'b1;
    step    = "workload";

    // VDD_SW goes off with the third job column in flight.
    wait_traces(columns_before_off - 1);
    repeat (20) @(posedge clk_core);
    power_down();

    // Always-on columns are read while the partition is off. The drained
    // column's trace record may still be on its way when VDD_SW goes off.
    read_columns(1'b1);
    repeat (OFF_CYCLES) @(posedge clk_core);
    if (traces_seen != columns_before_off)
      fail($sformatf("%0d trace records before the power-up, %0d expected", traces_seen, columns_before_off));
    else if (trace_cycle[columns_before_off - 1] > ack_cycle + TRACE_QUIET)
      fail($sformatf("the drained column's trace record came %0d cycles after pwr_ack",
                     trace_cycle[columns_before_off - 1] - ack_cycle));
    if (reads_answered != column_count)
      fail($sformatf("%0d of %0d column reads answered while VDD_SW was off", reads_answered, column_count));
    power_up();

    while (resume_cycle < 0) begin
      @(posedge clk_core);
      if (cycle > up_cycle + RESUME_TIMEOUT) begin
        fail("cancellation did not resume after power-up");
        finish_run();
      end
    end

    // A domain reset aborts the sixth column at a fixed word, so the job
    // ends with the summary that the model gives. The pin falls at the rise
    // that takes that word and is sampled at the next one, so the write
    // request that follows is not taken.
    step = "domain reset";
    wait_until("the aborted column", 3 * COLUMN_LIMIT + RESUME_TIMEOUT, abort_due);
    pwr_sw_rst_n <= 1'b0;
    note($sformatf("domain reset after word %0d of column %0d", abort_words, first_column + columns_started - 1));
    repeat (SW_RESET_CYCLES) @(posedge clk_core);
    pwr_sw_rst_n <= 1'b1;
    wait_until("the summary record", RECORD_TIMEOUT, summary_seen);

    step = "rewritten columns";
    read_columns(1'b0);
    wait_reads(column_count + residual_count);
    repeat (20) @(posedge clk_core);

    if (stream_pos != stream_count)
      fail($sformatf("%0d of %0d expected record words received", stream_pos, stream_count));
    $display("timeline: stimulus fed at %0d, pwr_req %0d, pwr_ack %0d, VDD_SW off %0d to %0d, clamps open %0d, pwr_req low %0d, resumed %0d, summary %0d, end %0d",
             fed_cycle, req_cycle, ack_cycle, off_cycle, on_cycle, open_cycle, up_cycle, resume_cycle, summary_cycle, cycle);
    $display("monitor: %0d cycles checked, %0d partition output bits, %0d watched and %0d always-on registers, hits %0d %0d %0d %0d",
             checked, OUTPUT_BITS, WATCHED_BITS, ALWAYS_ON_BITS, hits[0], hits[1], hits[2], hits[3]);
    finish_run();
  end

endmodule
