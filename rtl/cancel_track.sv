// ============================================================================
// cancel_track.sv : decision-directed phase and amplitude error detector
// ============================================================================
// The loops settle in a few hertz. That still follows warm-up drift, but not the beat of a
// weaker burst a fraction of a bin away, which would otherwise be subtracted with the strong one.
module cancel_track #(
  parameter int PHASE_SHIFT = 10,
  parameter int INC_SHIFT   = 9,
  parameter int AMP_SHIFT   = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sample_valid,
  input  logic               sample_second,
  input  logic [15:0]        ring_sample,
  input  logic [15:0]        reference,
  input  logic               mask_sample,
  input  logic [15:0]        amp_state,

  output logic               correction_valid,
  output logic signed [23:0] phase_correction,
  output logic signed [23:0] inc_correction,
  output logic signed [17:0] amp_correction
);

  // ------------------------------------------------------------------ products with the reference
  // z = r conj(u) on the first sample of each pair (samples 0 and 2 of a word), which halves
  // the multipliers at 3 dB of detector signal-to-noise ratio.
  logic signed [7:0]  ring_i;
  logic signed [7:0]  ring_q;
  logic signed [7:0]  unit_c;
  logic signed [7:0]  unit_s;
  logic signed [16:0] real_term;
  logic signed [16:0] imag_term;

  assign ring_i    = ring_sample[7:0];
  assign ring_q    = ring_sample[15:8];
  assign unit_c    = reference[7:0];
  assign unit_s    = reference[15:8];
  assign real_term = 17'(ring_i * unit_c) + 17'(ring_q * unit_s);
  assign imag_term = 17'(ring_q * unit_c) - 17'(ring_i * unit_s);

  logic               term_valid;
  logic               term_second;
  logic signed [16:0] real_1;
  logic signed [16:0] imag_1;
  logic               count_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      term_second <= 1'b0;
      count_1     <= 1'b0;
      real_1      <= '0;
      imag_1      <= '0;
    end else begin
      term_valid  <= sample_valid;
      term_second <= sample_second;
      count_1     <= mask_sample;
      real_1      <= mask_sample ? real_term : 17'sd0;
      imag_1      <= mask_sample ? imag_term : 17'sd0;
    end
  end

  // ------------------------------------------------------------------ word sums
  logic signed [16:0] real_first;
  logic signed [16:0] imag_first;
  logic               count_first;
  logic signed [17:0] real_word;
  logic signed [17:0] imag_word;
  logic [1:0]         count_word;
  logic               word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_first  <= '0;
      imag_first  <= '0;
      count_first <= 1'b0;
      real_word   <= '0;
      imag_word   <= '0;
      count_word  <= '0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= term_valid && term_second;
      if (term_valid && !term_second) begin
        real_first  <= real_1;
        imag_first  <= imag_1;
        count_first <= count_1;
      end
      if (term_valid && term_second) begin
        real_word  <= 18'(real_first) + 18'(real_1);
        imag_word  <= 18'(imag_first) + 18'(imag_1);
        count_word <= 2'(count_first) + 2'(count_1);
      end
    end
  end

  // ------------------------------------------------------------------ amplitude error
  // With the reference at 128 and amplitude A times 256 in amp_state, 2 z_re matches count times amp_state.
  localparam logic signed [20:0] AMP_HALF = 21'sd1 <<< (AMP_SHIFT - 1);

  logic [17:0]        amp_times_count;
  logic signed [20:0] amp_error;

  always_comb begin
    case (count_word)
      2'd1    : amp_times_count = {2'b00, amp_state};
      2'd2    : amp_times_count = {1'b0, amp_state, 1'b0};
      default : amp_times_count = '0;
    endcase
  end

  // Half a step of the correction is added here so that the shift below rounds. A floor
  // would leave the amplitude about one percent low.
  assign amp_error = (21'(real_word) <<< 1) - $signed({3'b000, amp_times_count}) + AMP_HALF;

  // ------------------------------------------------------------------ phase error
  // The imaginary sum is divided by the amplitude's leading power of two, so the loop gain
  // stays within a factor of two of its design value for every burst level.
  logic [3:0]         amp_order;
  logic signed [35:0] phase_scaled;
  logic signed [35:0] phase_normal;
  logic signed [23:0] phase_limited;

  always_comb begin
    amp_order = '0;
    for (int bit_index = 5; bit_index < 16; bit_index++) begin
      if (amp_state[bit_index])
        amp_order = 4'(bit_index - 4);
    end
  end

  assign phase_scaled = 36'(imag_word) <<< PHASE_SHIFT;
  assign phase_normal = phase_scaled >>> amp_order;

  always_comb begin
    if (phase_normal > 36'sd4194303)
      phase_limited = 24'sd4194303;
    else if (phase_normal < -36'sd4194303)
      phase_limited = -24'sd4194303;
    else
      phase_limited = phase_normal[23:0];
  end

  // ------------------------------------------------------------------ corrections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      phase_correction <= '0;
      inc_correction   <= '0;
      amp_correction   <= '0;
    end else begin
      correction_valid <= word_valid;
      phase_correction <= phase_limited;
      inc_correction   <= phase_limited >>> INC_SHIFT;
      amp_correction   <= 18'(amp_error >>> AMP_SHIFT);
    end
  end

endmodule
