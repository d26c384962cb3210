// ============================================================================
// mbist.sv : memory BIST control and fail flags
// ============================================================================
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [14:0] mbist_fail,

  output logic        bist_clear,
  output logic        bist_l_en,
  output logic        bist_l_men,
  output logic        bist_l_wen,
  output logic        bist_l_ren,
  output logic [9:0]  bist_l_addr,
  output logic        bist_l_data,
  output logic        bist_l_cmp,
  output logic        bist_l_expect,
  output logic        bist_s_en,
  output logic        bist_s_men,
  output logic        bist_s_wen,
  output logic        bist_s_ren,
  output logic [5:0]  bist_s_addr,
  output logic        bist_s_data,
  output logic        bist_s_cmp,
  output logic        bist_s_expect,

  input  logic [7:0]  ring_fail,
  input  logic [3:0]  wf_fail,
  input  logic        lf_fail,
  input  logic [1:0]  cx_fail
);

  // The last compare of a large macro reaches its fail flag five cycles after
  // the read leaves here, and the flags take one more register to reach
  // mbist_fail.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic       run_sampled;
  logic       run_previous;
  logic       start;
  logic       running;
  logic       large_finished;
  logic       small_finished;
  logic [2:0] drain_count;
  logic       stop;

  // ------------------------------------------------------------------ run edge
  assign start = run_sampled && !run_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sampled  <= 1'b0;
      run_previous <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      run_sampled  <= mbist_run;
      run_previous <= run_sampled;
      bist_clear   <= start;
    end
  end

  // ------------------------------------------------------------------ sequencers
  mbist_march #(.ADDR_BITS(10)) u_large (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .stop       (stop),
    .en         (bist_l_en),
    .men        (bist_l_men),
    .wen        (bist_l_wen),
    .ren        (bist_l_ren),
    .addr       (bist_l_addr),
    .data       (bist_l_data),
    .cmp        (bist_l_cmp),
    .expect_bit (bist_l_expect),
    .finished   (large_finished)
  );

  mbist_march #(.ADDR_BITS(6)) u_small (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .stop       (stop),
    .en         (bist_s_en),
    .men        (bist_s_men),
    .wen        (bist_s_wen),
    .ren        (bist_s_ren),
    .addr       (bist_s_addr),
    .data       (bist_s_data),
    .cmp        (bist_s_cmp),
    .expect_bit (bist_s_expect),
    .finished   (small_finished)
  );

  // ------------------------------------------------------------------ completion
  assign stop = running && (drain_count == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      drain_count <= '0;
      mbist_done  <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      drain_count <= DRAIN_CYCLES;
      mbist_done  <= 1'b0;
    end else if (running && large_finished && small_finished) begin
      if (drain_count != 3'd1) begin
        drain_count <= drain_count - 3'd1;
      end else begin
        running    <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------ fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mbist_fail <= '0;
    else
      mbist_fail <= {cx_fail, lf_fail, wf_fail, ring_fail};
  end

endmodule
