// ============================================================================
// wf_request_buffer.sv : registered-ready request buffer of a client
// ============================================================================
module wf_request_buffer #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  // DEPTH is 1 or 2. One entry takes a request every second cycle, two
  // entries every cycle. Either way in_ready comes straight from a register,
  // because the clients sit far from the waterfall banks.
  if (DEPTH == 1) begin : g_single
    logic             full;
    logic [WIDTH-1:0] entry;

    assign in_ready  = !full;
    assign out_valid = full;
    assign out_data  = entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full  <= 1'b0;
        entry <= '0;
      end else if (in_valid && !full) begin
        full  <= 1'b1;
        entry <= in_data;
      end else if (out_pop) begin
        full <= 1'b0;
      end
    end
  end else begin : g_double
    logic [WIDTH-1:0] entry [2];
    logic             head;
    logic             tail;
    logic [1:0]       count;
    logic             push;
    logic             pop;

    assign in_ready  = (count != 2'd2);
    assign out_valid = (count != 2'd0);
    assign out_data  = entry[head];
    assign push      = in_valid && in_ready;
    assign pop       = out_pop && out_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[0] <= '0;
        entry[1] <= '0;
        head     <= 1'b0;
        tail     <= 1'b0;
        count    <= '0;
      end else begin
        if (push) begin
          entry[tail] <= in_data;
          tail        <= !tail;
        end
        if (pop)
          head <= !head;
        if (push && !pop)
          count <= count + 2'd1;
        else if (pop && !push)
          count <= count - 2'd1;
      end
    end
  end

endmodule
