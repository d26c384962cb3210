// ============================================================================
// mbist_march.sv : March C- sequencer for one macro shape
// ============================================================================
module mbist_march #(
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 stop,

  output logic                 en,
  output logic                 men,
  output logic                 wen,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 data,
  output logic                 cmp,
  output logic                 expect_bit,
  output logic                 finished
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0]           LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_BITS-1:0] TOP_ADDR     = {ADDR_BITS{1'b1}};

  logic                 active;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] address;

  logic                 single_op;
  logic                 op_write;
  logic                 read_value;
  logic                 write_value;
  logic                 descending;
  logic                 next_descending;
  logic                 element_end;

  // ------------------------------------------------------------------ operation of this cycle
  assign single_op       = (element == 3'd0) || (element == LAST_ELEMENT);
  assign op_write        = (element == 3'd0) || second;
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_end     = descending ? (address == '0) : (address == TOP_ADDR);

  // ------------------------------------------------------------------ sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      element  <= '0;
      second   <= 1'b0;
      address  <= '0;
      finished <= 1'b0;
    end else if (start) begin
      active   <= 1'b1;
      element  <= '0;
      second   <= 1'b0;
      address  <= '0;
      finished <= 1'b0;
    end else if (active) begin
      if (!single_op && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          active   <= 1'b0;
          finished <= 1'b1;
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? TOP_ADDR : '0;
        end
      end
    end
  end

  // ------------------------------------------------------------------ broadcast registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en         <= 1'b0;
      men        <= 1'b0;
      wen        <= 1'b0;
      ren        <= 1'b0;
      addr       <= '0;
      data       <= 1'b0;
      cmp        <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      if (start)
        en <= 1'b1;
      else if (stop)
        en <= 1'b0;

      men        <= active;
      wen        <= active && op_write;
      ren        <= active && !op_write;
      addr       <= address;
      data       <= write_value;
      cmp        <= active && !op_write;
      expect_bit <= read_value;
    end
  end

endmodule
