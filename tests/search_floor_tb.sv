// ============================================================================
// search_floor_tb.sv : search floors, detections and links against levels
// ============================================================================
`timescale 1ns/1ps

module search_floor_tb;

  localparam int COLUMNS = 200;
  localparam int LANES   = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // ------------------------------------------------------------------ run options
  int    seed       = 1;
  int    ready_pct  = 60;
  int    link_pct   = 40;
  int    preset_at  = -1;
  string level_file = "levels.hex";
  string dump_file  = "floor_dump.txt";

  // ------------------------------------------------------------------ search under test
  logic        cfg_floor_load = 1'b0;
  logic [7:0]  cfg_floor_value = 8'd80;
  logic        lf_done_valid = 1'b0;
  logic [15:0] lf_done_seq = 16'd0;
  logic        wf_valid;
  logic        wf_ready;
  logic [7:0]  wf_col;
  logic [3:0]  wf_group;
  logic        wf_data_valid;
  logic [63:0] wf_data;
  logic        trk_valid;
  logic        trk_ready;
  logic [15:0] trk_first_seq;
  logic [15:0] trk_last_seq;
  logic [6:0]  trk_bin_first;
  logic [6:0]  trk_bin_last;
  logic [1:0]  trk_pass;
  logic [7:0]  trk_peak;
  logic        hold_valid;
  logic [15:0] hold_seq;
  logic [7:0]  drop_count;
  logic        rs_ready;

  track_search dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_threshold   (8'd24),
    .cfg_floor_load  (cfg_floor_load),
    .cfg_floor_value (cfg_floor_value),
    .lf_done_valid   (lf_done_valid),
    .lf_done_seq     (lf_done_seq),
    .rs_valid        (1'b0),
    .rs_ready        (rs_ready),
    .rs_first_seq    (16'd0),
    .rs_last_seq     (16'd0),
    .rs_pass         (2'd0),
    .wf_valid        (wf_valid),
    .wf_ready        (wf_ready),
    .wf_col          (wf_col),
    .wf_group        (wf_group),
    .wf_data_valid   (wf_data_valid),
    .wf_data         (wf_data),
    .trk_valid       (trk_valid),
    .trk_ready       (trk_ready),
    .trk_first_seq   (trk_first_seq),
    .trk_last_seq    (trk_last_seq),
    .trk_bin_first   (trk_bin_first),
    .trk_bin_last    (trk_bin_last),
    .trk_pass        (trk_pass),
    .trk_peak        (trk_peak),
    .hold_valid      (hold_valid),
    .hold_seq        (hold_seq),
    .drop_count      (drop_count)
  );

  // ------------------------------------------------------------------ waterfall responder
  logic [63:0] levels [COLUMNS * 16];
  logic [63:0] pending_data [4];
  int          pending_wait [4];
  int          pending_count = 0;

  always_ff @(posedge clk) begin
    wf_ready      <= ($urandom_range(99) < ready_pct);
    trk_ready     <= ($urandom_range(99) < link_pct);
    wf_data_valid <= 1'b0;
    if (pending_count > 0 && pending_wait[0] == 0) begin
      wf_data_valid <= 1'b1;
      wf_data       <= pending_data[0];
      for (int n = 0; n < 3; n++) begin
        pending_data[n] = pending_data[n + 1];
        pending_wait[n] = pending_wait[n + 1];
      end
      pending_count--;
    end
    for (int n = 0; n < pending_count; n++)
      if (pending_wait[n] > 0)
        pending_wait[n]--;
    if (wf_valid && wf_ready) begin
      pending_data[pending_count] = levels[(wf_col % COLUMNS) * 16 + wf_group];
      pending_wait[pending_count] = $urandom_range(3);
      pending_count++;
    end
  end

  // ------------------------------------------------------------------ dumps
  int fd;
  int column = 0;
  int dumped = 0;
  bit floor_due = 1'b0;

  always @(posedge clk) if (rst_n) begin
    if (dut.preset_start)
      $fdisplay(fd, "P %0d", column);
    if (dut.data_step || dut.final_step)
      for (int i = 0; i < LANES; i++)
        if (dut.detect[i])
          $fdisplay(fd, "D %0d %0d", column,
                    dut.final_step ? 127 : (8 * dut.step_chunk + i + 127) % 128);
    if (floor_due && dut.phase == 0) begin
      $fwrite(fd, "F %0d", dumped);
      for (int bin = 0; bin < 128; bin++) begin
        int place;
        place = (bin + 1) % 128;
        $fwrite(fd, " %0d", dut.u_detect.floor_q[place * 12 +: 12]);
      end
      $fwrite(fd, "\n");
      dumped++;
      floor_due = 1'b0;
    end
    if (dut.final_step) begin
      floor_due = 1'b1;
      column++;
    end
  end

  // ------------------------------------------------------------------ link dumps
  // The open entries are written in the cycle after the last one is aged.
  int          column_drops = 0;
  bit          table_due = 1'b0;
  logic [15:0] table_seq;

  always @(posedge clk) if (rst_n) begin
    if (trk_valid && trk_ready)
      $fdisplay(fd, "T %0d %0d %0d %0d %0d %0d", trk_first_seq, trk_last_seq, trk_bin_first, trk_bin_last,
                trk_pass, trk_peak);
    if (dut.u_link.drop)
      column_drops++;
    if (table_due) begin
      $fwrite(fd, "E %0d", table_seq);
      for (int s = 0; s < 32; s++)
        if (dut.u_link.stage[s].state == search_pkg::ENTRY_OPEN)
          $fwrite(fd, " %0d:%0d:%0d", dut.u_link.stage[s].first_seq, dut.u_link.stage[s].bin_first,
                  dut.u_link.stage[s].bin_last);
      $fwrite(fd, "\n");
    end
    table_due = dut.col_done;
    table_seq = dut.head_token_seq;
    if (dut.col_done) begin
      $fdisplay(fd, "K %0d %0d", dut.head_token_seq, column_drops);
      column_drops = 0;
    end
  end

  // ------------------------------------------------------------------ restore coverage
  int since_step = 0;
  int restores = 0;
  int late_restores = 0;

  always @(posedge clk) if (rst_n) begin
    if (dut.u_detect.restore) begin
      restores++;
      if (since_step > 1)
        late_restores++;
    end
    since_step = (|dut.active) ? 1 : since_step + 1;
  end

  // ------------------------------------------------------------------ sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("link_pct=%d", link_pct));
    void'($value$plusargs("preset_at=%d", preset_at));
    void'($value$plusargs("levels=%s", level_file));
    void'($value$plusargs("dump=%s", dump_file));
    void'($urandom(seed));
    $readmemh(level_file, levels);
    fd = $fopen(dump_file, "w");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    cfg_floor_load <= 1'b1;
    @(posedge clk);
    cfg_floor_load <= 1'b0;
    repeat (40) @(posedge clk);
    lf_done_valid <= 1'b1;
    lf_done_seq   <= COLUMNS - 1;
    while (dumped < COLUMNS) begin
      @(posedge clk);
      if (preset_at >= 0 && column == preset_at) begin
        cfg_floor_value <= 8'd70;
        cfg_floor_load  <= 1'b1;
        preset_at = -1;
        @(posedge clk);
        cfg_floor_load  <= 1'b0;
      end
    end
    repeat (20) @(posedge clk);
    $fclose(fd);
    $display("FLOOR TB DONE %0d columns, %0d restores, %0d after a wait", dumped, restores, late_restores);
    $finish;
  end

  initial begin
    #50ms;
    $display("FLOOR TB TIMEOUT at column %0d", column);
    $finish;
  end

endmodule
