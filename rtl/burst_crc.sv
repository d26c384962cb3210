// ============================================================================
// burst_crc.sv : bit-serial CRC-16, polynomial 0x1021
// ============================================================================
module burst_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        bit_valid,
  input  logic        bit_in,
  output logic [15:0] crc
);

  localparam logic [15:0] POLY = 16'h1021;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (init) begin
      crc <= 16'hFFFF;
    end else if (bit_valid) begin
      crc <= {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? POLY : 16'h0000);
    end
  end

endmodule
