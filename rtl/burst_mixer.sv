// ============================================================================
// burst_mixer.sv : carrier NCO and complex down-mixer
// ============================================================================
module burst_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_clear,
  input  logic [15:0]        inc,
  input  logic               kick_valid,
  input  logic [15:0]        kick,
  input  logic               sample_valid,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  output logic               y_valid,
  output logic signed [14:0] y_re,
  output logic signed [14:0] y_im
);

  // ------------------------------------------------------------------ phase accumulator
  logic [15:0] phase;
  logic [15:0] step;
  logic [15:0] nudge;

  assign step  = sample_valid ? inc : 16'd0;
  assign nudge = kick_valid ? kick : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_clear) begin
      phase <= '0;
    end else begin
      phase <= phase + step + nudge;
    end
  end

  // ------------------------------------------------------------------ carrier table
  logic               carrier_valid;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  nco_sincos u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .phase     (phase),
    .out_valid (carrier_valid),
    .cos_out   (cosine),
    .sin_out   (sine)
  );

  // ------------------------------------------------------------------ sample delay to match the table
  logic signed [7:0] i_1;
  logic signed [7:0] q_1;
  logic signed [7:0] i_2;
  logic signed [7:0] q_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_1 <= '0;
      q_1 <= '0;
      i_2 <= '0;
      q_2 <= '0;
    end else begin
      i_1 <= sample_i;
      q_1 <= sample_q;
      i_2 <= i_1;
      q_2 <= q_1;
    end
  end

  // ------------------------------------------------------------------ products
  logic               prod_valid;
  logic signed [19:0] i_cos;
  logic signed [19:0] q_sin;
  logic signed [19:0] q_cos;
  logic signed [19:0] i_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      i_cos      <= '0;
      q_sin      <= '0;
      q_cos      <= '0;
      i_sin      <= '0;
    end else begin
      prod_valid <= carrier_valid;
      i_cos      <= i_2 * cosine;
      q_sin      <= q_2 * sine;
      q_cos      <= q_2 * cosine;
      i_sin      <= i_2 * sine;
    end
  end

  // ------------------------------------------------------------------ sums, x times e^-j phase
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;

  assign sum_re = i_cos + q_sin;
  assign sum_im = q_cos - i_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_re    <= '0;
      y_im    <= '0;
    end else begin
      y_valid <= prod_valid;
      y_re    <= 15'(sum_re >>> 5);
      y_im    <= 15'(sum_im >>> 5);
    end
  end

endmodule
