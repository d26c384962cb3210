// ============================================================================
// burst_pll.sv : decision-directed carrier loop with frequency aid
// ============================================================================
module burst_pll #(
  parameter int ACQ_FREQ_SHIFT    = 7,
  parameter int TRACK_PHASE_SHIFT = 3,
  parameter int TRACK_INTEG_SHIFT = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        preset,
  input  logic [15:0] preset_inc,
  input  logic        restart,
  input  logic        enable,
  input  logic        acquire,
  input  logic [4:0]  gate_shift,
  input  logic        meas_valid,
  input  logic [14:0] meas_angle,
  input  logic [25:0] meas_magnitude,
  output logic [15:0] inc,
  output logic        kick_valid,
  output logic [15:0] kick
);

  // ------------------------------------------------------------------ window level
  // A window across a phase flip has a skewed angle, so the frequency
  // detector takes only windows at or above the running mean magnitude.
  logic        gated;
  logic        full_window;
  logic [25:0] level;

  assign gated       = (meas_magnitude >> gate_shift) != 26'd0;
  assign full_window = gated && meas_magnitude >= level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (restart) begin
      level <= '0;
    end else if (meas_valid && gated) begin
      level <= level + (meas_magnitude >> 3) - (level >> 3);
    end
  end

  // ------------------------------------------------------------------ phase and frequency detectors
  // Every angle is folded into +-90 degrees, which is the hard decision on the
  // window's own sign. Acquisition runs the frequency detector alone, because
  // phase kicks would read as a frequency error on the overlapping windows.
  logic [14:0]        delta;
  logic [14:0]        prev_angle;
  logic               prev_full;
  logic               err_valid;
  logic               err_freq_ok;
  logic signed [15:0] err_phase;
  logic signed [15:0] err_freq;

  assign delta = meas_angle - prev_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_angle  <= '0;
      prev_full   <= 1'b0;
      err_valid   <= 1'b0;
      err_freq_ok <= 1'b0;
      err_phase   <= '0;
      err_freq    <= '0;
    end else if (restart) begin
      prev_full <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      err_valid <= 1'b0;
      if (meas_valid) begin
        prev_angle  <= meas_angle;
        prev_full   <= full_window;
        err_valid   <= gated & enable;
        err_freq_ok <= full_window & prev_full;
        err_phase   <= {meas_angle[14], meas_angle};
        err_freq    <= {delta[14], delta};
      end
    end
  end

  // ------------------------------------------------------------------ gain schedule
  // The frequency gain halves after every eight updates, down to 1/32 of the
  // first, which comes close to a running mean of the detector output.
  logic [5:0] updates;
  logic [2:0] gear;

  assign gear = updates[5:3] > 3'd5 ? 3'd5 : updates[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
    end else if (preset) begin
      updates <= '0;
    end else if (err_valid && err_freq_ok && acquire && updates != 6'd63) begin
      updates <= updates + 6'd1;
    end
  end

  // ------------------------------------------------------------------ loop filter, increment in 16.8 format
  logic signed [23:0] freq;
  logic signed [23:0] phase_scaled;
  logic signed [23:0] freq_scaled;
  logic signed [23:0] integ_term;
  logic signed [23:0] freq_term;
  logic signed [15:0] prop_term;

  assign phase_scaled = {err_phase, 8'd0};
  assign freq_scaled  = {err_freq, 8'd0};
  assign integ_term   = acquire ? 24'sd0 : phase_scaled >>> TRACK_INTEG_SHIFT;
  assign prop_term    = acquire ? 16'sd0 : err_phase >>> TRACK_PHASE_SHIFT;
  assign freq_term    = (acquire && err_freq_ok) ? freq_scaled >>> (ACQ_FREQ_SHIFT + int'(gear)) : 24'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq       <= '0;
      kick_valid <= 1'b0;
      kick       <= '0;
    end else if (preset) begin
      freq       <= {preset_inc, 8'd0};
      kick_valid <= 1'b0;
    end else begin
      kick_valid <= 1'b0;
      if (err_valid) begin
        freq       <= freq + integ_term + freq_term;
        kick_valid <= 1'b1;
        kick       <= prop_term;
      end
    end
  end

  assign inc = freq[23:8];

endmodule
