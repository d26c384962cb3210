// ============================================================================
// burst_cordic.sv : serial vectoring CORDIC, angle and magnitude
// ============================================================================
module burst_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               done,
  output logic [15:0]        angle,
  output logic [25:0]        magnitude
);

  localparam int STEPS = 14;

  // ------------------------------------------------------------------ arctangent table, 65536 units a turn
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    logic [15:0] value;
    case (step)
      4'd0    : value = 16'd8192;
      4'd1    : value = 16'd4836;
      4'd2    : value = 16'd2555;
      4'd3    : value = 16'd1297;
      4'd4    : value = 16'd651;
      4'd5    : value = 16'd326;
      4'd6    : value = 16'd163;
      4'd7    : value = 16'd81;
      4'd8    : value = 16'd41;
      4'd9    : value = 16'd20;
      4'd10   : value = 16'd10;
      4'd11   : value = 16'd5;
      4'd12   : value = 16'd3;
      default : value = 16'd1;
    endcase
    return value;
  endfunction

  // ------------------------------------------------------------------ iteration
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic [15:0]        z;
  logic [3:0]         step;
  logic               running;
  logic signed [26:0] x_shift;
  logic signed [26:0] y_shift;

  assign x_shift   = x >>> step;
  assign angle     = z;
  assign magnitude = x[25:0];
  assign y_shift   = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x       <= '0;
      y       <= '0;
      z       <= '0;
      step    <= '0;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
        if (x_in < 0) begin
          x <= -27'(x_in);
          y <= -27'(y_in);
          z <= 16'h8000;
        end else begin
          x <= 27'(x_in);
          y <= 27'(y_in);
          z <= 16'h0000;
        end
      end else if (running) begin
        if (y > 0) begin
          x <= x + y_shift;
          y <= y - x_shift;
          z <= z + arctangent(step);
        end else begin
          x <= x - y_shift;
          y <= y + x_shift;
          z <= z - arctangent(step);
        end
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
