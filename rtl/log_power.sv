// ============================================================================
// log_power.sv : squared magnitude to 8-bit log power
// ============================================================================
module log_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] re,
  input  logic signed [15:0] im,
  output logic               out_valid,
  output logic        [7:0]  power
);

  // ------------------------------------------------------------------ stage 1: byte products
  // Each component is split into a signed high byte and an unsigned low byte.
  logic signed [8:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [8:0]  im_high;
  logic signed [8:0]  im_low;
  logic        [15:0] high_sum;
  logic signed [17:0] cross_sum;
  logic        [16:0] low_sum;

  assign re_high = {re[15], re[15:8]};
  assign re_low  = {1'b0, re[7:0]};
  assign im_high = {im[15], im[15:8]};
  assign im_low  = {1'b0, im[7:0]};

  assign high_sum  = 16'(re_high * re_high) + 16'(im_high * im_high);
  assign cross_sum = 18'(re_high * re_low) + 18'(im_high * im_low);
  assign low_sum   = 17'(re_low * re_low) + 17'(im_low * im_low);

  logic               valid_1;
  logic        [15:0] high_1;
  logic signed [17:0] cross_1;
  logic        [16:0] low_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      high_1  <= '0;
      cross_1 <= '0;
      low_1   <= '0;
    end else begin
      valid_1 <= in_valid;
      high_1  <= high_sum;
      cross_1 <= cross_sum;
      low_1   <= low_sum;
    end
  end

  // ------------------------------------------------------------------ stage 2: power
  // P is at most 2^31, so the sum is taken modulo 2^32.
  logic [31:0] power_sum;

  assign power_sum = {high_1, 16'd0} + {{5{cross_1[17]}}, cross_1, 9'd0} + {15'd0, low_1};

  logic        valid_2;
  logic [31:0] power_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      power_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      power_2 <= power_sum;
    end
  end

  // ------------------------------------------------------------------ stage 3: leading one and fraction
  logic [34:0] padded;
  logic [31:0] leading;
  logic [31:0] seen_above;
  logic [7:0]  level;

  assign padded = {power_2, 3'b000};

  always_comb begin
    logic any_above;
    any_above = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      seen_above[bit_index] = any_above;
      any_above = any_above | power_2[bit_index];
    end
  end

  assign leading = power_2 & ~seen_above;

  always_comb begin
    level = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      level = level | ({8{leading[bit_index]}} & {5'(bit_index), padded[bit_index +: 3]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      power     <= '0;
    end else begin
      out_valid <= valid_2;
      power     <= level;
    end
  end

endmodule
