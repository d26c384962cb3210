// ============================================================================
// cancel_subtract.sv : ring lease, subtract and write-back of one column
// ============================================================================
module cancel_subtract (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lease_request,
  input  logic [7:0]  column,
  input  logic [6:0]  mask_first,
  input  logic [6:0]  mask_last,

  output logic        ring_req,
  output logic [7:0]  ring_col,
  output logic        ring_rd,
  output logic        ring_wr,
  output logic [4:0]  ring_word,
  output logic [63:0] ring_wdata,
  input  logic        ring_gnt,
  input  logic        ring_rvalid,
  input  logic [63:0] ring_rdata,

  output logic        active,
  output logic        step,
  output logic        step_second,
  output logic [4:0]  step_word,
  input  logic [71:0] regen_word,

  output logic        pair_valid,
  output logic        pair_second,
  output logic [15:0] ring_sample,
  output logic        mask_sample,

  output logic        buffer_write,
  output logic [5:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic        done
);

  // ------------------------------------------------------------------ lease and read sequence
  // The regenerator takes two steps for each word, starting two cycles before its read, so its
  // samples reach the subtract in the same cycle as the ring data.
  logic       waiting;
  logic [6:0] step_count;
  logic       last_write;

  assign step        = active && !step_count[6];
  assign step_second = step_count[0];
  assign step_word   = step_count[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req   <= 1'b0;
      ring_col   <= '0;
      waiting    <= 1'b0;
      active     <= 1'b0;
      step_count <= '0;
    end else if (lease_request) begin
      ring_req   <= 1'b1;
      ring_col   <= column;
      waiting    <= 1'b1;
      active     <= 1'b0;
      step_count <= '0;
    end else if (waiting && ring_gnt) begin
      waiting <= 1'b0;
      active  <= 1'b1;
    end else if (active) begin
      if (!step_count[6])
        step_count <= step_count + 7'd1;
      if (last_write) begin
        ring_req <= 1'b0;
        active   <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ input register
  logic        input_first;
  logic        input_second;
  logic [63:0] input_data;
  logic [4:0]  input_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_first  <= 1'b0;
      input_second <= 1'b0;
      input_data   <= '0;
    end else begin
      input_first  <= ring_rvalid && active;
      input_second <= input_first;
      if (ring_rvalid)
        input_data <= ring_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      input_word <= '0;
    else if (lease_request)
      input_word <= '0;
    else if (input_second)
      input_word <= input_word + 5'd1;
  end

  // ------------------------------------------------------------------ sample masks
  logic [3:0] sample_mask;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      sample_mask[lane] = ({input_word, 2'(lane)} >= mask_first) && ({input_word, 2'(lane)} <= mask_last);
  end

  assign pair_valid  = input_first || input_second;
  assign pair_second = input_second;
  assign ring_sample = input_second ? input_data[47:32] : input_data[15:0];
  assign mask_sample = input_second ? sample_mask[2] : sample_mask[0];

  // ------------------------------------------------------------------ subtract and saturate
  logic signed [7:0]  ring_i [4];
  logic signed [7:0]  ring_q [4];
  logic signed [8:0]  regen_i [4];
  logic signed [8:0]  regen_q [4];
  logic signed [9:0]  difference_i [4];
  logic signed [9:0]  difference_q [4];
  logic [63:0]        residual;

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127)
      return 8'h7F;
    else if (value < -10'sd128)
      return 8'h80;
    else
      return value[7:0];
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ring_i[lane]       = input_data[16*lane +: 8];
      ring_q[lane]       = input_data[16*lane+8 +: 8];
      regen_i[lane]      = regen_word[18*lane +: 9];
      regen_q[lane]      = regen_word[18*lane+9 +: 9];
      difference_i[lane] = 10'(ring_i[lane]) - 10'(regen_i[lane]);
      difference_q[lane] = 10'(ring_q[lane]) - 10'(regen_q[lane]);
      if (sample_mask[lane])
        residual[16*lane +: 16] = {saturate(difference_q[lane]), saturate(difference_i[lane])};
      else
        residual[16*lane +: 16] = input_data[16*lane +: 16];
    end
  end

  logic        result_valid;
  logic        result_second;
  logic [63:0] result_data;
  logic [4:0]  result_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_second <= 1'b0;
      result_data   <= '0;
      result_word   <= '0;
    end else begin
      result_valid  <= input_first;
      result_second <= result_valid;
      if (input_first) begin
        result_data <= residual;
        result_word <= input_word;
      end
    end
  end

  // ------------------------------------------------------------------ ring port registers
  // Reads are loaded on odd steps and writes on even ones, so the shared word register never collides.
  logic read_now;

  assign read_now = step && step_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd    <= 1'b0;
      ring_wr    <= 1'b0;
      ring_word  <= '0;
      ring_wdata <= '0;
    end else begin
      ring_rd <= read_now;
      ring_wr <= result_valid;
      if (read_now)
        ring_word <= step_word;
      else if (result_valid)
        ring_word <= result_word;
      if (result_valid)
        ring_wdata <= result_data;
    end
  end

  // ------------------------------------------------------------------ lease latency
  // The regenerated samples are timed for ring data four cycles after each read.
  read_latency : assert property (@(posedge clk) disable iff (!rst_n) ring_rvalid == $past(ring_rd, 4));

  // ------------------------------------------------------------------ residual into buffer 0
  // Each ring word fills two buffer words, point 2a in bits [31:0] and 2a+1 in [63:32], {Q, I}.
  logic [15:0] low_sample;
  logic [15:0] high_sample;

  function automatic logic [31:0] to_point(input logic [15:0] sample);
    return {sample[15], sample[15:8], 7'd0, sample[7], sample[7:0], 7'd0};
  endfunction

  assign low_sample  = result_second ? result_data[47:32] : result_data[15:0];
  assign high_sample = result_second ? result_data[63:48] : result_data[31:16];

  assign buffer_write   = result_valid || result_second;
  assign buffer_address = {result_word, result_second};
  assign buffer_data    = {to_point(high_sample), to_point(low_sample)};

  assign last_write = result_second && (result_word == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= active && last_write;
  end

endmodule
