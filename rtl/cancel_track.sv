// ============================================================================
// cancel_track.sv : decision-directed phase and amplitude error detector
// ============================================================================
module cancel_track #(
  parameter int PHASE_SHIFT = 12,
  parameter int INC_SHIFT   = 8,
  parameter int AMP_SHIFT   = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pair_valid,
  input  logic               pair_second,
  input  logic [31:0]        ring_pair,
  input  logic [31:0]        reference_pair,
  input  logic [1:0]         mask_pair,
  input  logic [15:0]        amp_state,

  output logic               correction_valid,
  output logic signed [23:0] phase_correction,
  output logic signed [23:0] inc_correction,
  output logic signed [17:0] amp_correction
);

  // ------------------------------------------------------------------ products with the reference
  // z = r conj(u): real part rI c + rQ s, imaginary part rQ c - rI s.
  logic signed [7:0]  ring_i [2];
  logic signed [7:0]  ring_q [2];
  logic signed [7:0]  unit_c [2];
  logic signed [7:0]  unit_s [2];
  logic signed [16:0] real_term [2];
  logic signed [16:0] imag_term [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ring_i[lane]    = ring_pair[16*lane +: 8];
      ring_q[lane]    = ring_pair[16*lane+8 +: 8];
      unit_c[lane]    = reference_pair[16*lane +: 8];
      unit_s[lane]    = reference_pair[16*lane+8 +: 8];
      real_term[lane] = 17'(ring_i[lane] * unit_c[lane]) + 17'(ring_q[lane] * unit_s[lane]);
      imag_term[lane] = 17'(ring_q[lane] * unit_c[lane]) - 17'(ring_i[lane] * unit_s[lane]);
    end
  end

  logic               term_valid;
  logic               term_second;
  logic signed [16:0] real_1 [2];
  logic signed [16:0] imag_1 [2];
  logic [1:0]         count_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      term_second <= 1'b0;
      count_1     <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        real_1[lane] <= '0;
        imag_1[lane] <= '0;
      end
    end else begin
      term_valid  <= pair_valid;
      term_second <= pair_second;
      count_1     <= 2'(mask_pair[0]) + 2'(mask_pair[1]);
      for (int lane = 0; lane < 2; lane++) begin
        real_1[lane] <= mask_pair[lane] ? real_term[lane] : 17'sd0;
        imag_1[lane] <= mask_pair[lane] ? imag_term[lane] : 17'sd0;
      end
    end
  end

  // ------------------------------------------------------------------ word sums
  logic signed [19:0] real_pair_sum;
  logic signed [19:0] imag_pair_sum;
  logic signed [19:0] real_first;
  logic signed [19:0] imag_first;
  logic [1:0]         count_first;
  logic signed [19:0] real_word;
  logic signed [19:0] imag_word;
  logic [2:0]         count_word;
  logic               word_valid;

  assign real_pair_sum = 20'(real_1[0]) + 20'(real_1[1]);
  assign imag_pair_sum = 20'(imag_1[0]) + 20'(imag_1[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_first  <= '0;
      imag_first  <= '0;
      count_first <= '0;
      real_word   <= '0;
      imag_word   <= '0;
      count_word  <= '0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= term_valid && term_second;
      if (term_valid && !term_second) begin
        real_first  <= real_pair_sum;
        imag_first  <= imag_pair_sum;
        count_first <= count_1;
      end
      if (term_valid && term_second) begin
        real_word  <= real_first + real_pair_sum;
        imag_word  <= imag_first + imag_pair_sum;
        count_word <= 3'(count_first) + 3'(count_1);
      end
    end
  end

  // ------------------------------------------------------------------ amplitude error
  // With the reference at 128 and amplitude A times 256 in amp_state, 2 z_re matches count times amp_state.
  logic [18:0]        amp_times_count;
  logic signed [21:0] amp_error;

  always_comb begin
    case (count_word)
      3'd1    : amp_times_count = {3'b000, amp_state};
      3'd2    : amp_times_count = {2'b00, amp_state, 1'b0};
      3'd3    : amp_times_count = {3'b000, amp_state} + {2'b00, amp_state, 1'b0};
      3'd4    : amp_times_count = {1'b0, amp_state, 2'b00};
      default : amp_times_count = '0;
    endcase
  end

  assign amp_error = (22'(real_word) <<< 1) - $signed({3'b000, amp_times_count});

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
