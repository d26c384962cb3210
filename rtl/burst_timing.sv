// ============================================================================
// burst_timing.sv : symbol timing from window energies
// ============================================================================
module burst_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        meas_valid,
  input  logic [1:0]  meas_phase,
  input  logic [14:0] meas_magnitude,
  input  logic        estimate,
  output logic        done,
  output logic [6:0]  start_sample
);

  // ------------------------------------------------------------------ energy per window phase
  logic [21:0] energy [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        energy[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        energy[k] <= '0;
      end
    end else if (meas_valid) begin
      energy[meas_phase] <= energy[meas_phase] + 22'(meas_magnitude);
    end
  end

  // ------------------------------------------------------------------ strongest phase
  logic [1:0]  pick_low;
  logic [1:0]  pick_high;
  logic [21:0] best_low;
  logic [21:0] best_high;
  logic [1:0]  best;

  assign pick_low  = energy[1] > energy[0] ? 2'd1 : 2'd0;
  assign pick_high = energy[3] > energy[2] ? 2'd3 : 2'd2;
  assign best_low  = energy[pick_low];
  assign best_high = energy[pick_high];

  // ------------------------------------------------------------------ fraction e = 32 D / (Den + |D|)
  // D = E(best+1) - E(best-1) and Den = 2 E(best) - E(best+1) - E(best-1).
  // The ratio holds for any flip density and noise floor. The quotient is 2e,
  // so that the result can be rounded, and never exceeds 64 because Den >= 0.
  typedef enum logic [2:0] {IDLE, PICK, SETUP, DIVIDE, FINISH} state_t;

  state_t             state;
  logic signed [22:0] diff;
  logic [24:0]        divisor;
  logic [25:0]        remainder;
  logic [6:0]         quotient;
  logic [2:0]         steps;
  logic               negative;
  logic [5:0]         offset;
  logic [6:0]         shift;
  logic [6:0]         position;
  logic               fits;
  logic [21:0]        magnitude;
  logic [24:0]        reduced;

  assign fits      = remainder >= {1'b0, divisor};
  assign reduced   = 25'(fits ? remainder - {1'b0, divisor} : remainder);
  assign magnitude = 22'(diff < 0 ? -diff : diff);
  assign offset   = quotient[6:1] + {5'd0, quotient[0]};
  assign shift    = {1'b0, (offset > 6'd16 ? 6'd16 : offset)};
  assign position = {best, 5'd0} + (negative ? -shift : shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      best         <= '0;
      diff         <= '0;
      divisor      <= '0;
      remainder    <= '0;
      quotient     <= '0;
      steps        <= '0;
      negative     <= 1'b0;
      done         <= 1'b0;
      start_sample <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE : begin
          if (estimate) begin
            best  <= best_high > best_low ? pick_high : pick_low;
            state <= PICK;
          end
        end
        PICK : begin
          diff    <= 23'(energy[best + 2'd1]) - 23'(energy[best - 2'd1]);
          divisor <= 25'({energy[best], 1'b0}) - 25'(energy[best + 2'd1]) - 25'(energy[best - 2'd1]);
          state   <= SETUP;
        end
        SETUP : begin
          negative  <= diff < 0;
          divisor   <= divisor + 25'(magnitude);
          remainder <= 26'(magnitude);
          quotient  <= '0;
          steps     <= 3'd7;
          state     <= DIVIDE;
        end
        DIVIDE : begin
          if (divisor == 25'd0) begin
            quotient <= '0;
            state    <= FINISH;
          end else begin
            quotient  <= {quotient[5:0], fits};
            remainder <= {reduced, 1'b0};
            steps     <= steps - 3'd1;
            if (steps == 3'd1) begin
              state <= FINISH;
            end
          end
        end
        default : begin
          start_sample <= position;
          done         <= 1'b1;
          state        <= IDLE;
        end
      endcase
    end
  end

endmodule
