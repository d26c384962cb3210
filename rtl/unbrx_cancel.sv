// ============================================================================
// unbrx_cancel.sv : cancellation partition top on VDD_SW
// ============================================================================
module unbrx_cancel
  import unbrx_pkg::*;
(
  input  logic        clk_core,
  // rst_n also disables the lease latency assertion, which reads it as a sampled signal.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        job_start,
  input  logic [7:0]  job_col,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] job_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]  job_mask_first,
  input  logic [6:0]  job_mask_last,
  input  logic [6:0]  job_sym_split,
  input  logic        job_sym_a,
  input  logic        job_sym_b,
  input  logic [15:0] job_inc,
  input  logic [15:0] job_phase,
  input  logic [11:0] job_amp,
  output logic        job_busy,
  output logic        job_done,
  output logic [15:0] job_inc_out,
  output logic [15:0] job_phase_out,
  output logic [11:0] job_amp_out,

  output logic        ring_req,
  output logic [7:0]  ring_col,
  output logic        ring_rd,
  output logic        ring_wr,
  output logic [4:0]  ring_word,
  output logic [63:0] ring_wdata,
  input  logic        ring_gnt,
  input  logic        ring_rvalid,
  input  logic [63:0] ring_rdata,

  output logic        wf_valid,
  output logic [7:0]  wf_col,
  output logic [3:0]  wf_group,
  output logic [63:0] wf_data,
  input  logic        wf_ready,

  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  // Scan chains are stitched after placement, and the partition needs no clock gate,
  // so the test inputs and the sequence number are not used here.
  assign scan_out = '0;

  // ------------------------------------------------------------------ job control
  logic       take_job;
  logic [7:0] column;
  logic [6:0] mask_first;
  logic [6:0] mask_last;
  logic [6:0] sym_split;
  logic       sym_a;
  logic       sym_b;
  logic       subtract_done;
  logic       last_accept;

  assign take_job = job_start && !job_busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      column     <= '0;
      mask_first <= '0;
      mask_last  <= '0;
      sym_split  <= '0;
      sym_a      <= 1'b0;
      sym_b      <= 1'b0;
    end else if (take_job) begin
      column     <= job_col;
      mask_first <= job_mask_first;
      mask_last  <= job_mask_last;
      sym_split  <= job_sym_split;
      sym_a      <= job_sym_a;
      sym_b      <= job_sym_b;
    end
  end

  logic [15:0] phase_next;
  logic [15:0] inc_next;
  logic [11:0] amp_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job_busy      <= 1'b0;
      job_done      <= 1'b0;
      job_inc_out   <= '0;
      job_phase_out <= '0;
      job_amp_out   <= '0;
    end else begin
      job_done <= job_busy && last_accept;
      if (take_job)
        job_busy <= 1'b1;
      else if (last_accept)
        job_busy <= 1'b0;
      if (job_busy && last_accept) begin
        job_inc_out   <= inc_next;
        job_phase_out <= phase_next;
        job_amp_out   <= amp_next;
      end
    end
  end

  // ------------------------------------------------------------------ subtract
  logic        active;
  logic        step;
  logic        step_second;
  logic [4:0]  step_word;
  logic [71:0] regen_word;
  logic        pair_valid;
  logic        pair_second;
  logic [15:0] ring_sample;
  logic        mask_sample;
  logic        residual_write;
  logic [5:0]  residual_address;
  logic [63:0] residual_data;

  cancel_subtract u_subtract (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .lease_request  (take_job),
    .column         (job_col),
    .mask_first     (mask_first),
    .mask_last      (mask_last),
    .ring_req       (ring_req),
    .ring_col       (ring_col),
    .ring_rd        (ring_rd),
    .ring_wr        (ring_wr),
    .ring_word      (ring_word),
    .ring_wdata     (ring_wdata),
    .ring_gnt       (ring_gnt),
    .ring_rvalid    (ring_rvalid),
    .ring_rdata     (ring_rdata),
    .active         (active),
    .step           (step),
    .step_second    (step_second),
    .step_word      (step_word),
    .regen_word     (regen_word),
    .pair_valid     (pair_valid),
    .pair_second    (pair_second),
    .ring_sample    (ring_sample),
    .mask_sample    (mask_sample),
    .buffer_write   (residual_write),
    .buffer_address (residual_address),
    .buffer_data    (residual_data),
    .done           (subtract_done)
  );

  // ------------------------------------------------------------------ regenerator and tracking
  logic               correction_valid;
  logic signed [23:0] phase_correction;
  logic signed [23:0] inc_correction;
  logic signed [17:0] amp_correction;
  logic [15:0]        reference;
  logic [15:0]        amp_state;

  cancel_regen u_regen (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .load             (take_job),
    .load_phase       (job_phase),
    .load_inc         (job_inc),
    .load_amp         (job_amp),
    .sym_split        (sym_split),
    .sym_a            (sym_a),
    .sym_b            (sym_b),
    .active           (active),
    .step             (step),
    .step_second      (step_second),
    .step_word        (step_word),
    .correction_valid (correction_valid),
    .phase_correction (phase_correction),
    .inc_correction   (inc_correction),
    .amp_correction   (amp_correction),
    .regen_word       (regen_word),
    .reference        (reference),
    .amp_state        (amp_state),
    .phase_out        (phase_next),
    .inc_out          (inc_next),
    .amp_out          (amp_next)
  );

  cancel_track u_track (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sample_valid     (pair_valid),
    .sample_second    (pair_second),
    .ring_sample      (ring_sample),
    .reference        (reference),
    .mask_sample      (mask_sample),
    .amp_state        (amp_state),
    .correction_valid (correction_valid),
    .phase_correction (phase_correction),
    .inc_correction   (inc_correction),
    .amp_correction   (amp_correction)
  );

  // ------------------------------------------------------------------ recompute FFT
  logic        read_enable;
  logic        read_buffer;
  logic [5:0]  read_address;
  logic        write_enable;
  logic        write_buffer;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] capture_0;
  logic [63:0] capture_1;

  logic               last_valid;
  logic [5:0]         last_index;
  logic signed [15:0] last_x_re;
  logic signed [15:0] last_x_im;
  logic signed [15:0] last_y_re;
  logic signed [15:0] last_y_im;
  logic               group_write;
  logic [5:0]         group_address;
  logic [63:0]        group_data;
  logic               group_read;
  logic [5:0]         group_read_address;
  logic               read_busy;

  cancel_buffers u_buffers (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .residual_write   (residual_write),
    .residual_address (residual_address),
    .residual_data    (residual_data),
    .read_enable      (read_enable),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .write_enable     (write_enable),
    .write_buffer     (write_buffer),
    .write_address    (write_address),
    .write_data       (write_data),
    .capture_0        (capture_0),
    .capture_1        (capture_1),
    .bist_clear       (bist_clear),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_cmp         (bist_cmp),
    .bist_expect      (bist_expect),
    .bist_fail        (bist_fail)
  );

  cancel_fft u_fft (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .start              (subtract_done),
    .read_enable        (read_enable),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .write_enable       (write_enable),
    .write_buffer       (write_buffer),
    .write_address      (write_address),
    .write_data         (write_data),
    .capture_0          (capture_0),
    .capture_1          (capture_1),
    .last_valid         (last_valid),
    .last_index         (last_index),
    .last_x_re          (last_x_re),
    .last_x_im          (last_x_im),
    .last_y_re          (last_y_re),
    .last_y_im          (last_y_im),
    .group_write        (group_write),
    .group_address      (group_address),
    .group_data         (group_data),
    .group_read         (group_read),
    .group_read_address (group_read_address),
    .read_busy          (read_busy)
  );

  // ------------------------------------------------------------------ waterfall rewrite
  cancel_rewrite u_rewrite (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .start              (subtract_done),
    .column             (column),
    .last_valid         (last_valid),
    .last_index         (last_index),
    .last_x_re          (last_x_re),
    .last_x_im          (last_x_im),
    .last_y_re          (last_y_re),
    .last_y_im          (last_y_im),
    .group_write        (group_write),
    .group_address      (group_address),
    .group_data         (group_data),
    .group_read         (group_read),
    .group_read_address (group_read_address),
    .read_busy          (read_busy),
    .capture_1          (capture_1),
    .wf_valid           (wf_valid),
    .wf_col             (wf_col),
    .wf_group           (wf_group),
    .wf_data            (wf_data),
    .wf_ready           (wf_ready),
    .last_accept        (last_accept)
  );

endmodule
