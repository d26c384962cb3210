// ============================================================================
// cancel_regen.sv : burst regenerator with tracked phase and amplitude
// ============================================================================
module cancel_regen (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load,
  input  logic [15:0]        load_phase,
  input  logic [15:0]        load_inc,
  input  logic [11:0]        load_amp,
  input  logic [6:0]         sym_split,
  input  logic               sym_a,
  input  logic               sym_b,

  input  logic               active,
  input  logic               step,
  input  logic               step_second,
  input  logic [4:0]         step_word,

  input  logic               correction_valid,
  input  logic signed [23:0] phase_correction,
  input  logic signed [23:0] inc_correction,
  input  logic signed [17:0] amp_correction,

  output logic [79:0]        regen_word,
  output logic [31:0]        reference_pair,
  output logic [15:0]        amp_state,
  output logic [15:0]        phase_out,
  output logic [15:0]        inc_out,
  output logic [11:0]        amp_out
);

  // ------------------------------------------------------------------ tracking state
  // Phase and increment carry 8 fraction bits, amplitude 4 more than the 12-bit descriptor.
  logic [23:0] phase_state;
  logic [23:0] inc_state;
  logic [23:0] phase_pending;
  logic [23:0] inc_pending;

  logic [23:0] word_base;
  logic [23:0] odd_phase;
  logic [23:0] next_phase;
  logic        consume;
  logic [23:0] phase_pending_kept;
  logic [23:0] inc_pending_kept;

  assign word_base  = phase_state + (step_second ? {inc_state[22:0], 1'b0} : 24'd0);
  assign odd_phase  = word_base + inc_state;
  assign next_phase = word_base + {inc_state[22:0], 1'b0} + phase_pending;

  // Pending corrections are folded in at the second step of a word, and at once outside the column.
  assign consume            = (step && step_second) || !active;
  assign phase_pending_kept = consume ? 24'd0 : phase_pending;
  assign inc_pending_kept   = consume ? 24'd0 : inc_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_state   <= '0;
      inc_state     <= '0;
      phase_pending <= '0;
      inc_pending   <= '0;
    end else if (load) begin
      phase_state   <= {load_phase, 8'd0};
      inc_state     <= {load_inc, 8'd0};
      phase_pending <= '0;
      inc_pending   <= '0;
    end else begin
      if (step && step_second) begin
        phase_state <= next_phase;
        inc_state   <= inc_state + inc_pending;
      end else if (!active) begin
        phase_state <= phase_state + phase_pending;
        inc_state   <= inc_state + inc_pending;
      end
      if (correction_valid) begin
        phase_pending <= phase_pending_kept + phase_correction;
        inc_pending   <= inc_pending_kept + inc_correction;
      end else begin
        phase_pending <= phase_pending_kept;
        inc_pending   <= inc_pending_kept;
      end
    end
  end

  // ------------------------------------------------------------------ amplitude loop
  logic signed [18:0] amp_sum;

  assign amp_sum = $signed({3'b000, amp_state}) + 19'(amp_correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      amp_state <= '0;
    else if (load)
      amp_state <= {load_amp, 4'd0};
    else if (correction_valid) begin
      if (amp_sum < 0)
        amp_state <= '0;
      else if (amp_sum > 19'sd65535)
        amp_state <= 16'hFFFF;
      else
        amp_state <= amp_sum[15:0];
    end
  end

  // ------------------------------------------------------------------ sample phases and signs
  logic [6:0] even_time;
  logic [6:0] odd_time;
  logic       even_negate;
  logic       odd_negate;

  assign even_time   = {step_word, step_second, 1'b0};
  assign odd_time    = {step_word, step_second, 1'b1};
  assign even_negate = (even_time < sym_split) ? sym_a : sym_b;
  assign odd_negate  = (odd_time < sym_split) ? sym_a : sym_b;

  logic        nco_valid;
  logic [15:0] nco_phase_even;
  logic [15:0] nco_phase_odd;
  logic [1:0]  negate_0;
  logic        second_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid      <= 1'b0;
      nco_phase_even <= '0;
      nco_phase_odd  <= '0;
      negate_0       <= '0;
      second_0       <= 1'b0;
    end else begin
      nco_valid <= step;
      if (step) begin
        nco_phase_even <= word_base[23:8];
        nco_phase_odd  <= odd_phase[23:8];
        negate_0       <= {odd_negate, even_negate};
        second_0       <= step_second;
      end
    end
  end

  // ------------------------------------------------------------------ carrier
  logic               carrier_valid;
  logic               carrier_valid_odd;
  logic signed [11:0] cos_even;
  logic signed [11:0] sin_even;
  logic signed [11:0] cos_odd;
  logic signed [11:0] sin_odd;

  nco_sincos u_nco_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (nco_valid),
    .phase     (nco_phase_even),
    .out_valid (carrier_valid),
    .cos_out   (cos_even),
    .sin_out   (sin_even)
  );

  nco_sincos u_nco_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (nco_valid),
    .phase     (nco_phase_odd),
    .out_valid (carrier_valid_odd),
    .cos_out   (cos_odd),
    .sin_out   (sin_odd)
  );

  logic [1:0] negate_1;
  logic [1:0] negate_2;
  logic       second_1;
  logic       second_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_1 <= '0;
      negate_2 <= '0;
      second_1 <= 1'b0;
      second_2 <= 1'b0;
    end else begin
      negate_1 <= negate_0;
      negate_2 <= negate_1;
      second_1 <= second_0;
      second_2 <= second_1;
    end
  end

  // ------------------------------------------------------------------ signed carrier
  logic signed [11:0] carrier [4];

  assign carrier[0] = negate_2[0] ? -cos_even : cos_even;
  assign carrier[1] = negate_2[0] ? -sin_even : sin_even;
  assign carrier[2] = negate_2[1] ? -cos_odd : cos_odd;
  assign carrier[3] = negate_2[1] ? -sin_odd : sin_odd;

  // ------------------------------------------------------------------ multiply stage 1: partial products
  // The 12x12 product is split on the amplitude's halves to fit one clock a stage.
  logic [11:0]        amp_sample;
  logic signed [6:0]  amp_high;
  logic signed [6:0]  amp_low;
  logic signed [18:0] partial_high [4];
  logic signed [18:0] partial_low [4];
  logic               product_valid;
  logic               product_second;

  assign amp_sample = amp_state[15:4];
  assign amp_high   = $signed({1'b0, amp_sample[11:6]});
  assign amp_low    = $signed({1'b0, amp_sample[5:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        partial_high[lane] <= '0;
        partial_low[lane]  <= '0;
      end
    end else begin
      product_valid  <= carrier_valid && carrier_valid_odd;
      product_second <= second_2;
      for (int lane = 0; lane < 4; lane++) begin
        partial_high[lane] <= carrier[lane] * amp_high;
        partial_low[lane]  <= carrier[lane] * amp_low;
      end
    end
  end

  // ------------------------------------------------------------------ multiply stage 2: sum and round
  logic signed [25:0] product_sum [4];
  logic signed [9:0]  sample_value [4];
  logic               sample_valid;
  logic               sample_second;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      product_sum[lane] = (26'(partial_high[lane]) <<< 6) + 26'(partial_low[lane]) + 26'sd16384;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_second <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        sample_value[lane] <= '0;
    end else begin
      sample_valid  <= product_valid;
      sample_second <= product_second;
      for (int lane = 0; lane < 4; lane++)
        sample_value[lane] <= product_sum[lane][24:15];
    end
  end

  // ------------------------------------------------------------------ regenerated word
  // Sample k of the word holds I in bits [20k+9:20k] and Q in bits [20k+19:20k+10].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      regen_word <= '0;
    else if (sample_valid && !sample_second)
      regen_word[39:0] <= {sample_value[3], sample_value[2], sample_value[1], sample_value[0]};
    else if (sample_valid && sample_second)
      regen_word[79:40] <= {sample_value[3], sample_value[2], sample_value[1], sample_value[0]};
  end

  // ------------------------------------------------------------------ unit reference for the correlator
  // The top byte of each signed carrier is delayed to meet the ring samples of its pair.
  logic [31:0] reference_delay [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++)
        reference_delay[stage] <= '0;
    end else begin
      reference_delay[0] <= {carrier[3][11:4], carrier[2][11:4], carrier[1][11:4], carrier[0][11:4]};
      for (int stage = 1; stage < 4; stage++)
        reference_delay[stage] <= reference_delay[stage-1];
    end
  end

  assign reference_pair = reference_delay[3];

  // ------------------------------------------------------------------ state for the next column
  logic [23:0] phase_rounded;
  logic [23:0] inc_rounded;
  logic [16:0] amp_rounded;

  assign phase_rounded = phase_state + 24'd128;
  assign inc_rounded   = inc_state + 24'd128;
  assign amp_rounded   = {1'b0, amp_state} + 17'd8;

  assign phase_out = phase_rounded[23:8];
  assign inc_out   = inc_rounded[23:8];
  assign amp_out   = amp_rounded[16] ? 12'hFFF : amp_rounded[15:4];

endmodule
