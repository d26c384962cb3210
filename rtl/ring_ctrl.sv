// ============================================================================
// ring_ctrl.sv : sample ring banks, arbitration, lease and overwrite guard
// ============================================================================
module ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [7:0]  ing_col,
  input  logic [4:0]  ing_word,
  input  logic [63:0] ing_data,
  input  logic [15:0] ing_seq,
  output logic        ing_guard,

  input  logic        lf_valid,
  output logic        lf_ready,
  input  logic [7:0]  lf_col,
  input  logic [4:0]  lf_word,
  output logic        lf_data_valid,
  output logic [63:0] lf_data,

  input  logic        be_valid,
  output logic        be_ready,
  input  logic [7:0]  be_col,
  input  logic [4:0]  be_word,
  output logic        be_data_valid,
  output logic [63:0] be_data,

  input  logic        cx_req,
  input  logic [7:0]  cx_col,
  input  logic        cx_rd,
  input  logic        cx_wr,
  input  logic [4:0]  cx_word,
  input  logic [63:0] cx_wdata,
  output logic        cx_gnt,
  output logic        cx_rvalid,
  output logic [63:0] cx_rdata,
  output logic        cx_wr_strobe,

  input  logic        lf_hold_valid,
  input  logic [15:0] lf_hold_seq,
  input  logic        ts_hold_valid,
  input  logic [15:0] ts_hold_seq,
  input  logic        be_hold_valid,
  input  logic [15:0] be_hold_seq,
  input  logic        cx_hold_valid,
  input  logic [15:0] cx_hold_seq,

  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [7:0]  bist_fail
);

  localparam int BANKS = 8;

  // ------------------------------------------------------------------ read request queues
  logic       lf_head_valid;
  logic [7:0] lf_head_col;
  logic [4:0] lf_head_word;
  logic       lf_take_any;
  logic       be_head_valid;
  logic [7:0] be_head_col;
  logic [4:0] be_head_word;
  logic       be_take_any;

  ring_rdq u_lf_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lf_valid),
    .in_ready  (lf_ready),
    .in_col    (lf_col),
    .in_word   (lf_word),
    .out_valid (lf_head_valid),
    .out_col   (lf_head_col),
    .out_word  (lf_head_word),
    .out_take  (lf_take_any)
  );

  ring_rdq u_be_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (be_valid),
    .in_ready  (be_ready),
    .in_col    (be_col),
    .in_word   (be_word),
    .out_valid (be_head_valid),
    .out_col   (be_head_col),
    .out_word  (be_head_word),
    .out_take  (be_take_any)
  );

  // ------------------------------------------------------------------ lease request and grant
  logic [BANKS-1:0] lease_now;
  logic [BANKS-1:0] lease_bank;
  logic [BANKS-1:0] lease_gnt;
  logic [BANKS-1:0] lease_gnt_next;
  logic [BANKS-1:0] bank_busy;
  logic             cx_access;

  assign cx_access = cx_rd | cx_wr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lease_now[b]      = cx_req && cx_col[7:5] == b[2:0];
      lease_gnt_next[b] = lease_now[b] & (lease_gnt[b] | (lease_bank[b] & ~bank_busy[b]));
    end
  end

  // lease_bank blocks the other clients from the cycle after the request
  // is seen, and the grant follows once the bank has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lease_bank   <= '0;
      lease_gnt    <= '0;
      cx_gnt       <= 1'b0;
      cx_wr_strobe <= 1'b0;
    end else begin
      lease_bank   <= lease_now;
      lease_gnt    <= lease_gnt_next;
      cx_gnt       <= |lease_gnt_next;
      cx_wr_strobe <= (|lease_gnt) & cx_wr;
    end
  end

  // ------------------------------------------------------------------ bank arbitration
  logic [BANKS-1:0] ing_hit;
  logic [BANKS-1:0] lf_hit;
  logic [BANKS-1:0] be_hit;
  logic [BANKS-1:0] ing_take;
  logic [BANKS-1:0] lf_take;
  logic [BANKS-1:0] be_take;
  logic [BANKS-1:0] cx_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ing_hit[b]  = ing_valid && ing_col[7:5] == b[2:0];
      lf_hit[b]   = lf_head_valid && lf_head_col[7:5] == b[2:0];
      be_hit[b]   = be_head_valid && be_head_col[7:5] == b[2:0];
      cx_take[b]  = lease_gnt[b] & cx_access;
      ing_take[b] = ing_hit[b] & ~lease_bank[b];
      lf_take[b]  = lf_hit[b] & ~lease_bank[b] & ~ing_hit[b];
      be_take[b]  = be_hit[b] & ~lease_bank[b] & ~ing_hit[b] & ~lf_hit[b];
    end
  end

  assign ing_ready   = ~lease_bank[ing_col[7:5]];
  assign lf_take_any = |lf_take;
  assign be_take_any = |be_take;

  // ------------------------------------------------------------------ BIST broadcast, local stages
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [9:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clear_q;
  logic [2:0] bist_cmp_q;
  logic [2:0] bist_expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= 10'd0;
      bist_data_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
      bist_cmp_q    <= 3'b000;
      bist_expect_q <= 3'b000;
    end else begin
      bist_en_q     <= bist_en;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_clear_q  <= bist_clear;
      bist_cmp_q    <= {bist_cmp_q[1:0], bist_cmp};
      bist_expect_q <= {bist_expect_q[1:0], bist_expect};
    end
  end

  // ------------------------------------------------------------------ banks
  logic [63:0]      bank_rdata [BANKS];
  logic [BANKS-1:0] bank_rdata_lf;
  logic [BANKS-1:0] bank_rdata_be;
  logic [BANKS-1:0] bank_rdata_cx;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ring_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .ing_take    (ing_take[b]),
      .ing_addr    ({ing_col[4:0], ing_word}),
      .ing_data    (ing_data),
      .lf_take     (lf_take[b]),
      .lf_addr     ({lf_head_col[4:0], lf_head_word}),
      .be_take     (be_take[b]),
      .be_addr     ({be_head_col[4:0], be_head_word}),
      .cx_take     (cx_take[b]),
      .cx_write    (cx_wr),
      .cx_addr     ({cx_col[4:0], cx_word}),
      .cx_data     (cx_wdata),
      .rdata       (bank_rdata[b]),
      .rdata_lf    (bank_rdata_lf[b]),
      .rdata_be    (bank_rdata_be[b]),
      .rdata_cx    (bank_rdata_cx[b]),
      .busy        (bank_busy[b]),
      .bist_en     (bist_en_q),
      .bist_men    (bist_men_q),
      .bist_wen    (bist_wen_q),
      .bist_ren    (bist_ren_q),
      .bist_addr   (bist_addr_q),
      .bist_data   (bist_data_q),
      .bist_clear  (bist_clear_q),
      .bist_cmp    (bist_cmp_q[2]),
      .bist_expect (bist_expect_q[2]),
      .bist_fail   (bist_fail[b])
    );
  end

  // ------------------------------------------------------------------ return paths
  // At most one bank holds data for each client in a cycle, so an AND-OR
  // tree does as a multiplexer.
  logic [63:0] lf_return;
  logic [63:0] be_return;
  logic [63:0] cx_return;

  always_comb begin
    lf_return = '0;
    be_return = '0;
    cx_return = '0;
    for (int b = 0; b < BANKS; b++) begin
      lf_return = lf_return | (bank_rdata[b] & {64{bank_rdata_lf[b]}});
      be_return = be_return | (bank_rdata[b] & {64{bank_rdata_be[b]}});
      cx_return = cx_return | (bank_rdata[b] & {64{bank_rdata_cx[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lf_data_valid <= 1'b0;
      lf_data       <= '0;
      be_data_valid <= 1'b0;
      be_data       <= '0;
      cx_rvalid     <= 1'b0;
      cx_rdata      <= '0;
    end else begin
      lf_data_valid <= |bank_rdata_lf;
      lf_data       <= lf_return;
      be_data_valid <= |bank_rdata_be;
      be_data       <= be_return;
      cx_rvalid     <= |bank_rdata_cx;
      cx_rdata      <= cx_return;
    end
  end

  // ------------------------------------------------------------------ overwrite guard
  // Every input of the guard is registered here, so only the subtract and
  // the compare lie between these flops and s_axis_tready's register.
  logic [15:0] seq_q;
  logic [3:0]  hold_valid_q;
  logic [15:0] hold_seq_q [4];
  logic [3:0]  hold_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q         <= 16'd0;
      hold_valid_q  <= 4'b0000;
      hold_seq_q[0] <= 16'd0;
      hold_seq_q[1] <= 16'd0;
      hold_seq_q[2] <= 16'd0;
      hold_seq_q[3] <= 16'd0;
    end else begin
      seq_q         <= ing_seq;
      hold_valid_q  <= {cx_hold_valid, be_hold_valid, ts_hold_valid, lf_hold_valid};
      hold_seq_q[0] <= lf_hold_seq;
      hold_seq_q[1] <= ts_hold_seq;
      hold_seq_q[2] <= be_hold_seq;
      hold_seq_q[3] <= cx_hold_seq;
    end
  end

  // The burst engine reads its window from one column before a track's first
  // column, so the candidate hold of search also covers that column.
  always_comb begin
    for (int h = 0; h < 4; h++)
      hold_hit[h] = hold_valid_q[h] && (seq_q - hold_seq_q[h]) >= (h == 1 ? 16'd255 : 16'd256);
  end

  assign ing_guard = |hold_hit;

endmodule
