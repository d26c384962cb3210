// ============================================================================
// wf_ctrl.sv : waterfall banks, arbiter and read returns
// ============================================================================
module wf_ctrl
  import unbrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lf_valid,
  output logic                        lf_ready,
  input  logic [7:0]                  lf_col,
  input  logic [3:0]                  lf_group,
  input  logic [63:0]                 lf_data,
  input  logic                        cx_valid,
  output logic                        cx_ready,
  input  logic [7:0]                  cx_col,
  input  logic [3:0]                  cx_group,
  input  logic [63:0]                 cx_data,
  input  logic                        ts_valid,
  output logic                        ts_ready,
  input  logic [7:0]                  ts_col,
  input  logic [3:0]                  ts_group,
  output logic                        ts_data_valid,
  output logic [SEARCH_LANES*8-1:0]   ts_data,
  input  logic                        rb_valid,
  output logic                        rb_ready,
  input  logic [7:0]                  rb_col,
  input  logic [3:0]                  rb_group,
  output logic                        rb_data_valid,
  output logic [63:0]                 rb_data,
  input  logic                        bist_clear,
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [9:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  output logic [3:0]                  bist_fail
);

  localparam int BANKS     = 4;
  localparam int TS_GROUPS = SEARCH_LANES / 8;

  // ------------------------------------------------------------------ client buffers
  logic        lf_head_valid;
  logic        lf_pop;
  logic [75:0] lf_head;
  logic        cx_head_valid;
  logic        cx_pop;
  logic [75:0] cx_head;
  logic        ts_head_valid;
  logic        ts_pop;
  logic [11:0] ts_head;
  logic        rb_head_valid;
  logic        rb_pop;
  logic [11:0] rb_head;

  wf_request_buffer #(.WIDTH(76), .DEPTH(1)) u_lf_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lf_valid),
    .in_ready  (lf_ready),
    .in_data   ({lf_col, lf_group, lf_data}),
    .out_valid (lf_head_valid),
    .out_pop   (lf_pop),
    .out_data  (lf_head)
  );

  wf_request_buffer #(.WIDTH(76), .DEPTH(1)) u_cx_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cx_valid),
    .in_ready  (cx_ready),
    .in_data   ({cx_col, cx_group, cx_data}),
    .out_valid (cx_head_valid),
    .out_pop   (cx_pop),
    .out_data  (cx_head)
  );

  wf_request_buffer #(.WIDTH(12), .DEPTH(2)) u_ts_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ts_valid),
    .in_ready  (ts_ready),
    .in_data   ({ts_col, ts_group}),
    .out_valid (ts_head_valid),
    .out_pop   (ts_pop),
    .out_data  (ts_head)
  );

  wf_request_buffer #(.WIDTH(12), .DEPTH(1)) u_rb_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rb_valid),
    .in_ready  (rb_ready),
    .in_data   ({rb_col, rb_group}),
    .out_valid (rb_head_valid),
    .out_pop   (rb_pop),
    .out_data  (rb_head)
  );

  // ------------------------------------------------------------------ arbitration
  // Group g of column c is word {c, g[3:2]} of bank g[1:0].
  logic [BANKS-1:0] lf_banks;
  logic [BANKS-1:0] cx_banks;
  logic [BANKS-1:0] ts_banks;
  logic [BANKS-1:0] rb_banks;
  logic [9:0]       ts_addr [BANKS];
  logic [BANKS-1:0] taken;

  always_comb begin
    lf_banks = '0;
    cx_banks = '0;
    ts_banks = '0;
    rb_banks = '0;
    for (int bank = 0; bank < BANKS; bank++)
      ts_addr[bank] = '0;

    lf_banks[lf_head[65:64]] = lf_head_valid;
    cx_banks[cx_head[65:64]] = cx_head_valid;
    rb_banks[rb_head[1:0]]   = rb_head_valid;
    for (int lane = 0; lane < TS_GROUPS; lane++) begin
      logic [3:0] group;
      group                 = ts_head[3:0] + 4'(lane);
      ts_banks[group[1:0]]  = ts_head_valid;
      ts_addr[group[1:0]]   = {ts_head[11:4], group[3:2]};
    end
  end

  assign lf_pop = lf_head_valid;
  assign cx_pop = cx_head_valid && ((cx_banks & lf_banks) == '0);
  assign taken  = lf_banks | (cx_pop ? cx_banks : '0);
  assign ts_pop = ts_head_valid && ((ts_banks & taken) == '0);
  assign rb_pop = rb_head_valid && ((rb_banks & (taken | (ts_pop ? ts_banks : '0))) == '0);

  // ------------------------------------------------------------------ bank-side registers
  logic             bank_men  [BANKS];
  logic             bank_wen  [BANKS];
  logic             bank_ren  [BANKS];
  logic [9:0]       bank_addr [BANKS];
  logic [63:0]      bank_din  [BANKS];
  logic [63:0]      bank_dout [BANKS];
  logic [63:0]      bank_read [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_men[bank]  <= 1'b0;
        bank_wen[bank]  <= 1'b0;
        bank_ren[bank]  <= 1'b0;
        bank_addr[bank] <= '0;
        bank_din[bank]  <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lf_banks[bank]) begin
          bank_men[bank]  <= 1'b1;
          bank_wen[bank]  <= 1'b1;
          bank_ren[bank]  <= 1'b0;
          bank_addr[bank] <= {lf_head[75:68], lf_head[67:66]};
          bank_din[bank]  <= lf_head[63:0];
        end else if (cx_pop && cx_banks[bank]) begin
          bank_men[bank]  <= 1'b1;
          bank_wen[bank]  <= 1'b1;
          bank_ren[bank]  <= 1'b0;
          bank_addr[bank] <= {cx_head[75:68], cx_head[67:66]};
          bank_din[bank]  <= cx_head[63:0];
        end else if (ts_pop && ts_banks[bank]) begin
          bank_men[bank]  <= 1'b1;
          bank_wen[bank]  <= 1'b0;
          bank_ren[bank]  <= 1'b1;
          bank_addr[bank] <= ts_addr[bank];
        end else if (rb_pop && rb_banks[bank]) begin
          bank_men[bank]  <= 1'b1;
          bank_wen[bank]  <= 1'b0;
          bank_ren[bank]  <= 1'b1;
          bank_addr[bank] <= {rb_head[11:4], rb_head[3:2]};
        end else begin
          bank_men[bank]  <= 1'b0;
          bank_wen[bank]  <= 1'b0;
          bank_ren[bank]  <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ read tags
  // A read granted in cycle a is at the pins in a+1, on dout in a+2, in the
  // capture register in a+3 and in the return register in a+4.
  logic [2:0] ts_tag;
  logic [1:0] ts_first [3];
  logic [2:0] rb_tag;
  logic [1:0] rb_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_tag <= '0;
      rb_tag <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        ts_first[stage] <= '0;
        rb_bank[stage]  <= '0;
      end
    end else begin
      ts_tag      <= {ts_tag[1:0], ts_pop};
      rb_tag      <= {rb_tag[1:0], rb_pop};
      ts_first[0] <= ts_head[1:0];
      rb_bank[0]  <= rb_head[1:0];
      for (int stage = 1; stage < 3; stage++) begin
        ts_first[stage] <= ts_first[stage - 1];
        rb_bank[stage]  <= rb_bank[stage - 1];
      end
    end
  end

  // ------------------------------------------------------------------ macros
  // The BIST controls are registered once for each strip (banks 0, 1 north
  // and 2, 3 south), so neither strip is driven across the die. One-bit
  // controls are packed vectors, because readers disagree on the bit order of
  // a one-bit unpacked array.
  logic [1:0]  strip_en;
  logic [1:0]  strip_men;
  logic [1:0]  strip_wen;
  logic [1:0]  strip_ren;
  logic [9:0]  strip_addr   [2];
  logic [1:0]  strip_data;
  logic [1:0]  strip_clear;
  logic [2:0]  strip_cmp    [2];
  logic [2:0]  strip_expect [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int strip = 0; strip < 2; strip++) begin
        strip_en[strip]     <= 1'b0;
        strip_men[strip]    <= 1'b0;
        strip_wen[strip]    <= 1'b0;
        strip_ren[strip]    <= 1'b0;
        strip_addr[strip]   <= '0;
        strip_data[strip]   <= 1'b0;
        strip_clear[strip]  <= 1'b0;
        strip_cmp[strip]    <= '0;
        strip_expect[strip] <= '0;
      end
    end else begin
      for (int strip = 0; strip < 2; strip++) begin
        strip_en[strip]     <= bist_en;
        strip_men[strip]    <= bist_men;
        strip_wen[strip]    <= bist_wen;
        strip_ren[strip]    <= bist_ren;
        strip_addr[strip]   <= bist_addr;
        strip_data[strip]   <= bist_data;
        strip_clear[strip]  <= bist_clear;
        strip_cmp[strip]    <= {strip_cmp[strip][1:0], bist_cmp};
        strip_expect[strip] <= {strip_expect[strip][1:0], bist_expect};
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int STRIP = bank / 2;

    sram_1024x64 u_macro (
      .clk       (clk),
      .men       (bank_men[bank]),
      .wen       (bank_wen[bank]),
      .ren       (bank_ren[bank]),
      .addr      (bank_addr[bank]),
      .din       (bank_din[bank]),
      .dout      (bank_dout[bank]),
      .bist_en   (strip_en[STRIP]),
      .bist_men  (strip_men[STRIP]),
      .bist_wen  (strip_wen[STRIP]),
      .bist_ren  (strip_ren[STRIP]),
      .bist_addr (strip_addr[STRIP]),
      .bist_data (strip_data[STRIP])
    );

    // The comparator reads the capture register, one cycle after the macro
    // output, because the 7.7 ns read access leaves no room for the compare.
    mbist_cmp u_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (strip_clear[STRIP]),
      .compare    (strip_cmp[STRIP][2]),
      .expect_bit (strip_expect[STRIP][2]),
      .dout       (bank_read[bank]),
      .fail       (bist_fail[bank])
    );

    // read data is captured at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        bank_read[bank] <= '0;
      else
        bank_read[bank] <= bank_dout[bank];
    end
  end

  // ------------------------------------------------------------------ return registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_data_valid <= 1'b0;
      ts_data       <= '0;
      rb_data_valid <= 1'b0;
      rb_data       <= '0;
    end else begin
      ts_data_valid <= ts_tag[2];
      rb_data_valid <= rb_tag[2];
      if (ts_tag[2]) begin
        for (int lane = 0; lane < TS_GROUPS; lane++)
          ts_data[64*lane +: 64] <= bank_read[2'(ts_first[2] + 2'(lane))];
      end
      if (rb_tag[2])
        rb_data <= bank_read[rb_bank[2]];
    end
  end

endmodule
