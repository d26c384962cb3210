// ============================================================================
// cancel_buffers.sv : ping-pong FFT buffers with their BIST comparators
// ============================================================================
module cancel_buffers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        residual_write,
  input  logic [5:0]  residual_address,
  input  logic [63:0] residual_data,

  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic        write_buffer,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] capture_0,
  output logic [63:0] capture_1,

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

  // ------------------------------------------------------------------ port select
  logic        buffer_write [2];
  logic        buffer_read [2];
  logic [5:0]  buffer_address [2];
  logic [63:0] buffer_din [2];
  logic [63:0] buffer_dout [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      buffer_write[index] = write_enable && (write_buffer == 1'(index));
      buffer_read[index]  = read_enable && (read_buffer == 1'(index));
      buffer_address[index] = buffer_write[index] ? write_address : read_address;
      buffer_din[index]     = write_data;
    end
    if (residual_write) begin
      buffer_write[0]   = 1'b1;
      buffer_address[0] = residual_address;
      buffer_din[0]     = residual_data;
    end
  end

  // ------------------------------------------------------------------ BIST input stage
  logic       bist_clear_1;
  logic       bist_en_1;
  logic       bist_men_1;
  logic       bist_wen_1;
  logic       bist_ren_1;
  logic [5:0] bist_addr_1;
  logic       bist_data_1;
  logic       bist_cmp_1;
  logic       bist_cmp_2;
  logic       bist_expect_1;
  logic       bist_expect_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear_1  <= 1'b0;
      bist_en_1     <= 1'b0;
      bist_men_1    <= 1'b0;
      bist_wen_1    <= 1'b0;
      bist_ren_1    <= 1'b0;
      bist_addr_1   <= '0;
      bist_data_1   <= 1'b0;
      bist_cmp_1    <= 1'b0;
      bist_cmp_2    <= 1'b0;
      bist_expect_1 <= 1'b0;
      bist_expect_2 <= 1'b0;
    end else begin
      bist_clear_1  <= bist_clear;
      bist_en_1     <= bist_en;
      bist_men_1    <= bist_men;
      bist_wen_1    <= bist_wen;
      bist_ren_1    <= bist_ren;
      bist_addr_1   <= bist_addr;
      bist_data_1   <= bist_data;
      bist_cmp_1    <= bist_cmp;
      bist_cmp_2    <= bist_cmp_1;
      bist_expect_1 <= bist_expect;
      bist_expect_2 <= bist_expect_1;
    end
  end

  // ------------------------------------------------------------------ macros and comparators
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    sram_64x64 u_sram (
      .clk       (clk),
      .men       (buffer_write[index] || buffer_read[index]),
      .wen       (buffer_write[index]),
      .ren       (buffer_read[index]),
      .addr      (buffer_address[index]),
      .din       (buffer_din[index]),
      .dout      (buffer_dout[index]),
      .bist_en   (bist_en_1),
      .bist_men  (bist_men_1),
      .bist_wen  (bist_wen_1),
      .bist_ren  (bist_ren_1),
      .bist_addr (bist_addr_1),
      .bist_data (bist_data_1)
    );

    mbist_cmp u_compare (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (bist_clear_1),
      .compare    (bist_cmp_2),
      .expect_bit (bist_expect_2),
      .dout       (buffer_dout[index]),
      .fail       (bist_fail[index])
    );
  end

  // ------------------------------------------------------------------ read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_0 <= '0;
      capture_1 <= '0;
    end else begin
      capture_0 <= buffer_dout[0];
      capture_1 <= buffer_dout[1];
    end
  end

endmodule
