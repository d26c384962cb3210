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

  output logic [71:0]        regen_word,
  output logic [15:0]        reference,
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

  logic        advance;
  logic        consume;
  logic [23:0] double_inc;
  logic [23:0] word_base;
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] odd_phase;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] next_phase;
  logic [23:0] phase_pending_kept;
  logic [23:0] inc_pending_kept;

  // The second step of a word moves the phase on by four samples. Outside the column the
  // same adders fold pending corrections in at once.
  assign advance    = step && step_second;
  assign consume    = advance || !active;
  assign double_inc = {inc_state[22:0], 1'b0};
  assign word_base  = phase_state + (advance ? double_inc : 24'd0);
  assign odd_phase  = word_base + inc_state;
  assign next_phase = word_base + (advance ? double_inc : 24'd0) + phase_pending;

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
      if (consume) begin
        phase_state <= next_phase;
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
  // Only the top 9 bits of the table values are used, see the signed carrier below.
  logic               carrier_valid;
  logic               carrier_valid_odd;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [11:0] cos_even;
  logic signed [11:0] sin_even;
  logic signed [11:0] cos_odd;
  logic signed [11:0] sin_odd;
  // verilator lint_on UNUSEDSIGNAL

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
  // The carrier is cut to 9 bits (scale 256), and the symbol sign is taken as a ones' complement
  // whose missing unit is added back in the product below.
  logic [8:0] carrier [4];
  logic [3:0] carrier_negate;
  logic       carrier_ready;
  logic       carrier_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_ready  <= 1'b0;
      carrier_second <= 1'b0;
      carrier_negate <= '0;
      for (int lane = 0; lane < 4; lane++)
        carrier[lane] <= '0;
    end else begin
      carrier_ready  <= carrier_valid && carrier_valid_odd;
      carrier_second <= second_2;
      carrier_negate <= {negate_2[1], negate_2[1], negate_2[0], negate_2[0]};
      carrier[0]     <= cos_even[11:3] ^ {9{negate_2[0]}};
      carrier[1]     <= sin_even[11:3] ^ {9{negate_2[0]}};
      carrier[2]     <= cos_odd[11:3] ^ {9{negate_2[1]}};
      carrier[3]     <= sin_odd[11:3] ^ {9{negate_2[1]}};
    end
  end

  // ------------------------------------------------------------------ amplitude product
  logic [11:0]        amp_sample;
  logic signed [21:0] product [4];
  logic signed [8:0]  sample_value [4];
  logic               sample_valid;
  logic               sample_second;

  assign amp_sample = amp_state[15:4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      product[lane] = 22'($signed(carrier[lane])) * $signed({1'b0, amp_sample})
                    + (carrier_negate[lane] ? $signed({10'd0, amp_sample}) : 22'sd0) + 22'sd2048;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_second <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        sample_value[lane] <= '0;
    end else begin
      sample_valid  <= carrier_ready;
      sample_second <= carrier_second;
      for (int lane = 0; lane < 4; lane++)
        sample_value[lane] <= product[lane][20:12];
    end
  end

  // ------------------------------------------------------------------ regenerated word
  // Sample k of the word holds I in bits [18k+8:18k] and Q in bits [18k+17:18k+9].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      regen_word <= '0;
    else if (sample_valid && !sample_second)
      regen_word[35:0] <= {sample_value[3], sample_value[2], sample_value[1], sample_value[0]};
    else if (sample_valid && sample_second)
      regen_word[71:36] <= {sample_value[3], sample_value[2], sample_value[1], sample_value[0]};
  end

  // ------------------------------------------------------------------ unit reference for the correlator
  // The correlator takes the first sample of each pair, at scale 128, delayed to meet its ring sample.
  logic [15:0] reference_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++)
        reference_delay[stage] <= '0;
    end else begin
      reference_delay[0] <= {carrier[1][8:1], carrier[0][8:1]};
      for (int stage = 1; stage < 3; stage++)
        reference_delay[stage] <= reference_delay[stage-1];
    end
  end

  assign reference = reference_delay[2];

  // ------------------------------------------------------------------ state for the next column
  // Phase and amplitude are truncated, which is far below a step of the carrier table.
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] inc_rounded;
  // verilator lint_on UNUSEDSIGNAL

  assign inc_rounded = inc_state + 24'd128;

  assign phase_out = phase_state[23:8];
  assign inc_out   = inc_rounded[23:8];
  assign amp_out   = amp_state[15:4];

endmodule
