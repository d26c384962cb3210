// ============================================================================
// ring_rdq.sv : two-entry read request queue of a ring client
// ============================================================================
module ring_rdq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_col,
  input  logic [4:0] in_word,

  output logic       out_valid,
  output logic [7:0] out_col,
  output logic [4:0] out_word,
  input  logic       out_take
);

  logic       spare_valid;
  logic [7:0] spare_col;
  logic [4:0] spare_word;
  logic       push;
  logic       head_free;

  // ready comes from a register only, so the client sees no path through
  // the bank arbiters
  assign in_ready  = ~spare_valid;
  assign push      = in_valid & in_ready;
  assign head_free = ~out_valid | out_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_col   <= 8'd0;
      out_word  <= 5'd0;
    end else if (head_free) begin
      out_valid <= spare_valid | push;
      out_col   <= spare_valid ? spare_col  : in_col;
      out_word  <= spare_valid ? spare_word : in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_col   <= 8'd0;
      spare_word  <= 5'd0;
    end else if (spare_valid) begin
      if (out_take)
        spare_valid <= 1'b0;
    end else if (push && !head_free) begin
      spare_valid <= 1'b1;
      spare_col   <= in_col;
      spare_word  <= in_word;
    end
  end

endmodule
