// ============================================================================
// clock_gate.sv : latch-based clock gate with test enable
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
