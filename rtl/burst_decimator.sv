// ============================================================================
// burst_decimator.sv : block sums and symbol windows
// ============================================================================
module burst_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               fit_mode,
  input  logic               y_valid,
  input  logic signed [14:0] y_re,
  input  logic signed [14:0] y_im,
  output logic               sym_valid,
  output logic [9:0]         sym_block,
  output logic signed [23:0] sym_re,
  output logic signed [23:0] sym_im
);

  // Reference symbol and the first seven bits of the sync word: symbols 4 and 7
  // are sent inverted, so their blocks are subtracted in fit mode.
  localparam logic [7:0] FIT_SIGNS = 8'b1001_0000;

  // ------------------------------------------------------------------ block accumulation
  logic [4:0]         sample;
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;
  logic signed [19:0] next_re;
  logic signed [19:0] next_im;
  logic               block_done;
  logic signed [19:0] block_re;
  logic signed [19:0] block_im;
  logic [9:0]         block_count;

  assign next_re = acc_re + 20'(y_re);
  assign next_im = acc_im + 20'(y_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= '0;
      acc_re      <= '0;
      acc_im      <= '0;
      block_done  <= 1'b0;
      block_re    <= '0;
      block_im    <= '0;
      block_count <= '0;
    end else if (clear) begin
      sample      <= '0;
      acc_re      <= '0;
      acc_im      <= '0;
      block_done  <= 1'b0;
      block_count <= '0;
    end else begin
      block_done <= 1'b0;
      if (y_valid) begin
        sample <= sample + 5'd1;
        if (sample == 5'd31) begin
          acc_re      <= '0;
          acc_im      <= '0;
          block_done  <= 1'b1;
          block_re    <= next_re;
          block_im    <= next_im;
          block_count <= block_count + 10'd1;
        end else begin
          acc_re <= next_re;
          acc_im <= next_im;
        end
      end
    end
  end

  // ------------------------------------------------------------------ block history
  logic signed [19:0] history_re [3];
  logic signed [19:0] history_im [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        history_re[k] <= '0;
        history_im[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < 3; k++) begin
        history_re[k] <= '0;
        history_im[k] <= '0;
      end
    end else if (block_done) begin
      history_re[0] <= block_re;
      history_im[0] <= block_im;
      history_re[1] <= history_re[0];
      history_im[1] <= history_im[0];
      history_re[2] <= history_re[1];
      history_im[2] <= history_im[1];
    end
  end

  // ------------------------------------------------------------------ sliding symbol
  logic signed [21:0] window_re;
  logic signed [21:0] window_im;

  assign window_re = 22'(block_re) + 22'(history_re[0]) + 22'(history_re[1]) + 22'(history_re[2]);
  assign window_im = 22'(block_im) + 22'(history_im[0]) + 22'(history_im[1]) + 22'(history_im[2]);

  // ------------------------------------------------------------------ fit sums, sixteen blocks each
  logic [9:0]         fit_block;
  logic               fit_negate;
  logic signed [23:0] fit_re;
  logic signed [23:0] fit_im;
  logic signed [23:0] fit_next_re;
  logic signed [23:0] fit_next_im;

  assign fit_block   = block_count - 10'd1;
  assign fit_negate  = FIT_SIGNS[fit_block[4:2]];
  assign fit_next_re = fit_negate ? fit_re - 24'(block_re) : fit_re + 24'(block_re);
  assign fit_next_im = fit_negate ? fit_im - 24'(block_im) : fit_im + 24'(block_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_re <= '0;
      fit_im <= '0;
    end else if (clear) begin
      fit_re <= '0;
      fit_im <= '0;
    end else if (block_done && fit_mode) begin
      if (fit_block[3:0] == 4'd15) begin
        fit_re <= '0;
        fit_im <= '0;
      end else begin
        fit_re <= fit_next_re;
        fit_im <= fit_next_im;
      end
    end
  end

  // ------------------------------------------------------------------ output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_block <= '0;
      sym_re    <= '0;
      sym_im    <= '0;
    end else begin
      sym_valid <= 1'b0;
      if (block_done && !clear) begin
        sym_block <= fit_block;
        if (fit_mode) begin
          sym_valid <= fit_block[3:0] == 4'd15;
          sym_re    <= fit_next_re;
          sym_im    <= fit_next_im;
        end else begin
          sym_valid <= 1'b1;
          sym_re    <= 24'(window_re);
          sym_im    <= 24'(window_im);
        end
      end
    end
  end

endmodule
