// ============================================================================
// search_entry.sv : one position of the rotating candidate table
// ============================================================================
module search_entry
  import search_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  entry_t     entry_in,
  output entry_t     entry,

  input  logic       link_live,
  input  logic [6:0] bin,
  input  logic [6:0] bin_below,
  input  logic [6:0] bin_above,
  input  logic       below_ok,
  input  logic       above_ok,
  output logic       hit_at,
  output logic       hit_below,
  output logic       hit_above
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry <= '0;
    else
      entry <= entry_in;
  end

  // ------------------------------------------------------------------ match
  logic candidate;

  assign candidate = entry.state == ENTRY_OPEN && entry.age == 2'd1 && (entry.pass == 2'd0) == link_live;
  assign hit_at    = candidate && entry.bin_last == bin;
  assign hit_below = candidate && below_ok && entry.bin_last == bin_below;
  assign hit_above = candidate && above_ok && entry.bin_last == bin_above;

endmodule
