`timescale 1ns/1ps
// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================
module reset_x_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE       = 16;
  localparam int RUN_CYCLES   = 400;

  // ------------------------------------------------------------------ clocks and resets
  logic clk_core   = 1'b0;
  logic clk_host   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_sw_n   = 1'b0;

  always #4.883 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #10 clk_host = ~clk_host;
  end

  // ------------------------------------------------------------------ design
`ifdef PARTITION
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
  logic [1:0]  bist_fail;
  logic [3:0]  scan_out;

  unbrx_cancel dut (
    .clk_core       (clk_core),
    .rst_n          (rst_sw_n),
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
    .bist_clear     (1'b0),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (6'd0),
    .bist_data      (1'b0),
    .bist_cmp       (1'b0),
    .bist_expect    (1'b0),
    .bist_fail      (bist_fail)
  );

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(job_busy))      names = {names, " job_busy"};
    if ($isunknown(job_done))      names = {names, " job_done"};
    if ($isunknown(job_inc_out))   names = {names, " job_inc_out"};
    if ($isunknown(job_phase_out)) names = {names, " job_phase_out"};
    if ($isunknown(job_amp_out))   names = {names, " job_amp_out"};
    if ($isunknown(ring_req))      names = {names, " ring_req"};
    if ($isunknown(ring_col))      names = {names, " ring_col"};
    if ($isunknown(ring_rd))       names = {names, " ring_rd"};
    if ($isunknown(ring_wr))       names = {names, " ring_wr"};
    if ($isunknown(ring_word))     names = {names, " ring_word"};
    if ($isunknown(ring_wdata))    names = {names, " ring_wdata"};
    if ($isunknown(wf_valid))      names = {names, " wf_valid"};
    if ($isunknown(wf_col))        names = {names, " wf_col"};
    if ($isunknown(wf_group))      names = {names, " wf_group"};
    if ($isunknown(wf_data))       names = {names, " wf_data"};
    if ($isunknown(bist_fail))     names = {names, " bist_fail"};
    if ($isunknown(scan_out))      names = {names, " scan_out"};
    return names;
  endfunction
`else
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        pwr_ack;
  logic [25:0] scan_out;
  logic        mbist_done;
  logic [14:0] mbist_fail;

  unbrx_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (1'b0),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pwr_req       (1'b0),
    .pwr_ack       (pwr_ack),
    .pwr_iso_en    (1'b0),
    .pwr_sw_rst_n  (rst_sw_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (26'd0),
    .scan_out      (scan_out),
    .mbist_run     (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // The partition's outputs are read at its instance, ahead of the clamps.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_axis_tready))            names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid))            names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))             names = {names, " m_axis_tlast"};
    if ($isunknown(pwr_ack))                  names = {names, " pwr_ack"};
    if ($isunknown(mbist_done))               names = {names, " mbist_done"};
    if ($isunknown(mbist_fail))               names = {names, " mbist_fail"};
    if ($isunknown(dut.u_cancel.job_busy))      names = {names, " u_cancel.job_busy"};
    if ($isunknown(dut.u_cancel.job_done))      names = {names, " u_cancel.job_done"};
    if ($isunknown(dut.u_cancel.job_inc_out))   names = {names, " u_cancel.job_inc_out"};
    if ($isunknown(dut.u_cancel.job_phase_out)) names = {names, " u_cancel.job_phase_out"};
    if ($isunknown(dut.u_cancel.job_amp_out))   names = {names, " u_cancel.job_amp_out"};
    if ($isunknown(dut.u_cancel.ring_req))      names = {names, " u_cancel.ring_req"};
    if ($isunknown(dut.u_cancel.ring_col))      names = {names, " u_cancel.ring_col"};
    if ($isunknown(dut.u_cancel.ring_rd))       names = {names, " u_cancel.ring_rd"};
    if ($isunknown(dut.u_cancel.ring_wr))       names = {names, " u_cancel.ring_wr"};
    if ($isunknown(dut.u_cancel.ring_word))     names = {names, " u_cancel.ring_word"};
    if ($isunknown(dut.u_cancel.ring_wdata))    names = {names, " u_cancel.ring_wdata"};
    if ($isunknown(dut.u_cancel.wf_valid))      names = {names, " u_cancel.wf_valid"};
    if ($isunknown(dut.u_cancel.wf_col))        names = {names, " u_cancel.wf_col"};
    if ($isunknown(dut.u_cancel.wf_group))      names = {names, " u_cancel.wf_group"};
    if ($isunknown(dut.u_cancel.wf_data))       names = {names, " u_cancel.wf_data"};
    if ($isunknown(dut.u_cancel.bist_fail))     names = {names, " u_cancel.bist_fail"};
    if ($isunknown(dut.u_cancel.scan_out))      names = {names, " u_cancel.scan_out"};
    return names;
  endfunction
`endif

  // ------------------------------------------------------------------ sequence
  // The check starts once the shortest legal reset has passed, because the
  // host half is cleared through a synchronizer.
  int    cycle   = 0;
  bit    armed   = 1'b0;
  int    checked = 0;
  int    flagged = 0;
  string first_names;
  int    first_cycle;

  always @(negedge clk_core) begin
    string names;
    cycle++;
    if (armed) begin
      checked++;
      names = unknown_outputs();
      if (names != "") begin
        if (flagged == 0) begin
          first_names = names;
          first_cycle = cycle;
        end
        flagged++;
      end
    end
  end

  initial begin
    repeat (SETTLE) @(posedge clk_core);
    armed = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge clk_core);
    #2.0;
    rst_sw_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);

    if (flagged == 0) begin
      $display("RESET PASS: every output known in %0d cycles from cycle %0d, resets released at cycle %0d",
               checked, SETTLE, RESET_CYCLES);
    end else begin
      $display("unknown at cycle %0d:%s", first_cycle, first_names);
      $error("RESET FAIL: outputs unknown in %0d of %0d checked cycles", flagged, checked);
    end
    $finish;
  end

endmodule
