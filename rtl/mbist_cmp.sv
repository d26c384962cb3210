// ============================================================================
// mbist_cmp.sv : BIST read comparator and sticky fail flag
// ============================================================================
module mbist_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        compare,
  input  logic        expect_bit,
  input  logic [63:0] dout,
  output logic        fail
);

  logic mismatch;

  assign mismatch = compare && (dout != {64{expect_bit}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
