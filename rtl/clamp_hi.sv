// ============================================================================
// clamp_hi.sv : isolation clamp to 1
// ============================================================================
module clamp_hi #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d | {WIDTH{iso_en}};

endmodule
