// ============================================================================
// search_chunks.sv : two-chunk buffer of waterfall read data
// ============================================================================
module search_chunks #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  logic             second_valid;
  logic [WIDTH-1:0] second;
  logic             head_free;

  assign head_free = ~head_valid | pop;
  assign count     = {1'b0, head_valid} + {1'b0, second_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (head_free) begin
      head_valid <= second_valid | push;
      head       <= second_valid ? second : push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second       <= '0;
    end else if (second_valid) begin
      if (pop) begin
        second_valid <= push;
        second       <= push_data;
      end
    end else if (push && !head_free) begin
      second_valid <= 1'b1;
      second       <= push_data;
    end
  end

endmodule
