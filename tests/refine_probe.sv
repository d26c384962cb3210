// ============================================================================
// refine_probe.sv : cycles of the burst engine's start refinement
// ============================================================================
// The refinement shows at no port, so make check-decode-time binds this
// probe into the burst engine. The testbench itself never reads inside.
module refine_probe (
  input logic clk,
  input logic loading,
  input logic refining,
  input logic sending
);

  int cycles   = 0;
  bit reported = 1'b0;

  always @(posedge clk) begin
    if (loading) begin
      cycles   = 0;
      reported = 1'b0;
    end else if (refining) begin
      cycles++;
    end else if (sending && !reported) begin
      $display("FIGURE refine_cycles %0d", cycles);
      reported = 1'b1;
    end
  end

endmodule

bind burst_engine refine_probe u_refine_probe (
  .clk      (clk),
  .loading  (state == LOAD),
  .refining (state == EDGE_START || state == EDGE_RUN),
  .sending  (state == SEND)
);
