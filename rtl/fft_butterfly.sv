// ============================================================================
// fft_butterfly.sv : radix-2 DIF butterfly, three-clock pipeline
// ============================================================================
module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic        [5:0]  twiddle,
  input  logic               bypass,
  output logic               out_valid,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // ------------------------------------------------------------------ stage 1: sum, difference, twiddle
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] rom_cos;
  logic        [14:0] rom_sin;

  assign sum_re  = {a_re[15], a_re} + {b_re[15], b_re};
  assign sum_im  = {a_im[15], a_im} + {b_im[15], b_im};
  assign diff_re = {a_re[15], a_re} - {b_re[15], b_re};
  assign diff_im = {a_im[15], a_im} - {b_im[15], b_im};

  fft_twiddle_rom u_rom (
    .index   (twiddle),
    .cos_q15 (rom_cos),
    .sin_q15 (rom_sin)
  );

  logic               valid_1;
  logic signed [15:0] x_re_1;
  logic signed [15:0] x_im_1;
  logic signed [15:0] d_re_1;
  logic signed [15:0] d_im_1;
  logic signed [16:0] cos_1;
  logic        [14:0] sin_1;

  // Bypass uses the weight 1.0 (32768), which the Q15 table cannot hold, so the
  // multiplier returns d unchanged after rounding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      x_re_1  <= '0;
      x_im_1  <= '0;
      d_re_1  <= '0;
      d_im_1  <= '0;
      cos_1   <= '0;
      sin_1   <= '0;
    end else begin
      valid_1 <= in_valid;
      x_re_1  <= sum_re[16:1];
      x_im_1  <= sum_im[16:1];
      d_re_1  <= diff_re[16:1];
      d_im_1  <= diff_im[16:1];
      cos_1   <= bypass ? 17'sd32768 : {rom_cos[15], rom_cos};
      sin_1   <= bypass ? 15'd0 : rom_sin;
    end
  end

  // ------------------------------------------------------------------ stage 2: partial products
  // Each weight is split into a signed high byte and an unsigned low byte. The
  // high sums are kept modulo 2^23 because they are shifted left by 8 below.
  logic signed [8:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [22:0] re_high;
  logic signed [24:0] re_low;
  logic signed [22:0] im_high;
  logic signed [24:0] im_low;

  assign cos_high = cos_1[16:8];
  assign cos_low  = {1'b0, cos_1[7:0]};
  assign sin_high = {2'b00, sin_1[14:8]};
  assign sin_low  = {1'b0, sin_1[7:0]};

  assign re_high = 23'(d_re_1 * cos_high) + 23'(d_im_1 * sin_high);
  assign re_low  = 25'(d_re_1 * cos_low)  + 25'(d_im_1 * sin_low);
  assign im_high = 23'(d_im_1 * cos_high) - 23'(d_re_1 * sin_high);
  assign im_low  = 25'(d_im_1 * cos_low)  - 25'(d_re_1 * sin_low);

  logic               valid_2;
  logic signed [15:0] x_re_2;
  logic signed [15:0] x_im_2;
  logic signed [22:0] re_high_2;
  logic signed [24:0] re_low_2;
  logic signed [22:0] im_high_2;
  logic signed [24:0] im_low_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2   <= 1'b0;
      x_re_2    <= '0;
      x_im_2    <= '0;
      re_high_2 <= '0;
      re_low_2  <= '0;
      im_high_2 <= '0;
      im_low_2  <= '0;
    end else begin
      valid_2   <= valid_1;
      x_re_2    <= x_re_1;
      x_im_2    <= x_im_1;
      re_high_2 <= re_high;
      re_low_2  <= re_low;
      im_high_2 <= im_high;
      im_low_2  <= im_low;
    end
  end

  // ------------------------------------------------------------------ stage 3: sum and round
  // Only bits [30:15] of the full product are kept, so the sums are 31 bits wide.
  localparam logic signed [30:0] HALF_LSB = 31'sd16384;

  logic signed [30:0] re_full;
  logic signed [30:0] im_full;

  assign re_full = {re_high_2, 8'd0} + {{6{re_low_2[24]}}, re_low_2} + HALF_LSB;
  assign im_full = {im_high_2, 8'd0} + {{6{im_low_2[24]}}, im_low_2} + HALF_LSB;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      x_re      <= '0;
      x_im      <= '0;
      y_re      <= '0;
      y_im      <= '0;
    end else begin
      out_valid <= valid_2;
      x_re      <= x_re_2;
      x_im      <= x_im_2;
      y_re      <= re_full[30:15];
      y_im      <= im_full[30:15];
    end
  end

endmodule
