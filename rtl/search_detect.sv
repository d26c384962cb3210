// ============================================================================
// search_detect.sv : noise floors and peak detection of one bin chunk
// ============================================================================
module search_detect #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES-1:0]   active,
  input  logic               preset,
  input  logic [7:0]         preset_value,
  input  logic               update,
  input  logic [7:0]         threshold,
  input  logic [LANES*8-1:0] level,
  input  logic [7:0]         right_level,
  input  logic               left_greater,

  output logic [LANES-1:0]   detect,
  output logic               last_greater
);

  localparam int BINS  = 128;
  localparam int WIDTH = LANES * 12;

  // ------------------------------------------------------------------ floor ring
  // The ring turns in every cycle, so its flops need no hold multiplexers.
  // Stage c holds bins LANES*c-1 to LANES*c+LANES-2, bin -1 being bin 127,
  // and sits at the bottom when the phase counter outside reads c. A step
  // therefore needs no data of the chunk after it.
  logic [BINS*12-1:0] floor_q;
  logic [WIDTH-1:0]   head;
  logic [WIDTH-1:0]   tail;

  assign head = floor_q[WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      floor_q <= {BINS{12'd1024}};
    else
      floor_q <= {tail, floor_q[BINS*12-1:WIDTH]};
  end

  // ------------------------------------------------------------------ neighbour compares
  logic [7:0]     lane_level [LANES];
  logic [LANES:0] greater;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_level[i] = level[8*i +: 8];
    for (int i = 0; i < LANES - 1; i++)
      greater[i + 1] = lane_level[i] > lane_level[i + 1];
    greater[0]     = left_greater;
    greater[LANES] = lane_level[LANES - 1] > right_level;
  end

  assign last_greater = greater[LANES];

  // ------------------------------------------------------------------ detection and floor update
  // With D = L - (F >> 4), a bin is detected when D >= threshold, and the
  // update F + (((L << 4) - F) >>> 4) equals F + D less one when F has a
  // fraction. That subtract-one never borrows from the integer part.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [11:0] floor;
      logic [8:0]  difference;
      logic [3:0]  fraction;
      logic [11:0] moved;
      floor      = head[12*i +: 12];
      difference = {1'b0, lane_level[i]} - {1'b0, floor[11:4]};
      fraction   = (floor[3:0] == 4'd0) ? 4'd0 : floor[3:0] - 4'd1;
      moved      = {floor[11:4], fraction} + {{3{difference[8]}}, difference};
      detect[i]  = active[i] & ~greater[i] & greater[i + 1] & ~difference[8] & (difference[7:0] >= threshold);
      if (preset)
        tail[12*i +: 12] = {preset_value, 4'd0};
      else if (active[i] && update && !detect[i])
        tail[12*i +: 12] = moved;
      else
        tail[12*i +: 12] = floor;
    end
  end

endmodule
