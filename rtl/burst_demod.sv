// ============================================================================
// burst_demod.sv : DBPSK decisions on symbol-aligned windows
// ============================================================================
module burst_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        meas_valid,
  input  logic [9:0]  meas_block,
  input  logic [7:0]  meas_angle,
  output logic        bit_valid,
  output logic        bit_out,
  output logic [7:0]  symbol
);

  // ------------------------------------------------------------------ differential phase
  // Re(s[k] conj s[k-1]) < 0 exactly when the angle step lies between 90
  // and 270 degrees.
  logic       aligned;
  logic       started;
  logic [7:0] prev_angle;
  logic [7:0] step;
  logic       flip;

  assign aligned = meas_valid && meas_block[1:0] == 2'd3;
  assign step    = meas_angle - prev_angle;
  assign flip    = step >= 8'd64 && step < 8'd192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      prev_angle <= '0;
      bit_valid  <= 1'b0;
      bit_out    <= 1'b0;
      symbol     <= '0;
    end else if (clear) begin
      started   <= 1'b0;
      bit_valid <= 1'b0;
      symbol    <= '0;
    end else begin
      bit_valid <= 1'b0;
      if (aligned) begin
        prev_angle <= meas_angle;
        started    <= 1'b1;
        symbol     <= meas_block[9:2];
        if (started) begin
          bit_valid <= 1'b1;
          bit_out   <= flip;
        end
      end
    end
  end

endmodule
