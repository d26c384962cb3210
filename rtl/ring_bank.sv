// ============================================================================
// ring_bank.sv : one ring bank with its request and capture registers
// ============================================================================
module ring_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_take,
  input  logic [9:0]  ing_addr,
  input  logic [63:0] ing_data,
  input  logic        lf_take,
  input  logic [9:0]  lf_addr,
  input  logic        be_take,
  input  logic [9:0]  be_addr,
  input  logic        cx_take,
  input  logic        cx_write,
  input  logic [9:0]  cx_addr,
  input  logic [63:0] cx_data,

  output logic [63:0] rdata,
  output logic        rdata_lf,
  output logic        rdata_be,
  output logic        rdata_cx,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // ------------------------------------------------------------------ bank-side request register
  logic        req_men;
  logic        req_wen;
  logic        req_ren;
  logic [9:0]  req_addr;
  logic [63:0] req_din;
  logic        req_lf;
  logic        req_be;
  logic        req_cx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_men  <= 1'b0;
      req_wen  <= 1'b0;
      req_ren  <= 1'b0;
      req_addr <= 10'd0;
      req_din  <= '0;
      req_lf   <= 1'b0;
      req_be   <= 1'b0;
      req_cx   <= 1'b0;
    end else begin
      req_men  <= ing_take | lf_take | be_take | cx_take;
      req_wen  <= ing_take | (cx_take & cx_write);
      req_ren  <= lf_take | be_take | (cx_take & ~cx_write);
      req_addr <= cx_take ? cx_addr : ing_take ? ing_addr : lf_take ? lf_addr : be_addr;
      req_din  <= cx_take ? cx_data : ing_data;
      req_lf   <= lf_take;
      req_be   <= be_take;
      req_cx   <= cx_take & ~cx_write;
    end
  end

  // ------------------------------------------------------------------ macro
  logic [63:0] dout;

  sram_1024x64 u_sram (
    .clk       (clk),
    .men       (req_men),
    .wen       (req_wen),
    .ren       (req_ren),
    .addr      (req_addr),
    .din       (req_din),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // ------------------------------------------------------------------ read capture
  // The macro samples a read one edge after the request register and the
  // capture takes dout one edge later. The capture loads in every cycle so
  // that no enable sits between dout and the flop.
  logic macro_lf;
  logic macro_be;
  logic macro_cx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_lf <= 1'b0;
      macro_be <= 1'b0;
      macro_cx <= 1'b0;
      rdata    <= '0;
      rdata_lf <= 1'b0;
      rdata_be <= 1'b0;
      rdata_cx <= 1'b0;
    end else begin
      macro_lf <= req_lf;
      macro_be <= req_be;
      macro_cx <= req_cx;
      rdata    <= dout;
      rdata_lf <= macro_lf;
      rdata_be <= macro_be;
      rdata_cx <= macro_cx;
    end
  end

  assign busy = req_men | macro_lf | macro_be | rdata_lf | rdata_be;

  // ------------------------------------------------------------------ BIST compare
  // The comparator reads the capture register, one cycle after the macro
  // output, because the 7.7 ns read access leaves no room for the compare.
  mbist_cmp u_cmp (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .compare    (bist_cmp),
    .expect_bit (bist_expect),
    .dout       (rdata),
    .fail       (bist_fail)
  );

endmodule
