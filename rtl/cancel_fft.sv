// ============================================================================
// cancel_fft.sv : radix-2 recompute FFT over the ping-pong buffers
// ============================================================================
module cancel_fft (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,

  output logic               read_enable,
  output logic               read_buffer,
  output logic [5:0]         read_address,
  output logic               write_enable,
  output logic               write_buffer,
  output logic [5:0]         write_address,
  output logic [63:0]        write_data,
  input  logic [63:0]        capture_0,
  input  logic [63:0]        capture_1,

  output logic               last_valid,
  output logic [5:0]         last_index,
  output logic signed [15:0] last_x_re,
  output logic signed [15:0] last_x_im,
  output logic signed [15:0] last_y_re,
  output logic signed [15:0] last_y_im,

  input  logic               group_write,
  input  logic [5:0]         group_address,
  input  logic [63:0]        group_data,
  input  logic               group_read,
  input  logic [5:0]         group_read_address,
  output logic               read_busy
);

  // ------------------------------------------------------------------ word addressing
  // In stage s the a-words of the butterflies are p with a zero put in at bit 6-s,
  // and each b-word is its a-word with that bit set.
  function automatic logic [5:0] a_word(input logic [2:0] stage, input logic [4:0] pair);
    case (stage)
      3'd1    : return {1'b0, pair};
      3'd2    : return {pair[4], 1'b0, pair[3:0]};
      3'd3    : return {pair[4:3], 1'b0, pair[2:0]};
      3'd4    : return {pair[4:2], 1'b0, pair[1:0]};
      3'd5    : return {pair[4:1], 1'b0, pair[0]};
      default : return {pair, 1'b0};
    endcase
  endfunction

  function automatic logic [5:0] b_word(input logic [2:0] stage, input logic [4:0] pair);
    return a_word(stage, pair) | (6'd1 << (3'd6 - stage));
  endfunction

  // Twiddle of the first point of the pair is j << (s-1) with j = 2 (p mod 2^(6-s)).
  function automatic logic [5:0] first_twiddle(input logic [2:0] stage, input logic [4:0] pair);
    case (stage)
      3'd1    : return {pair[4:0], 1'b0};
      3'd2    : return {pair[3:0], 2'b00};
      3'd3    : return {pair[2:0], 3'b000};
      3'd4    : return {pair[1:0], 4'b0000};
      3'd5    : return {pair[0], 5'b00000};
      default : return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] second_twiddle(input logic [2:0] stage, input logic [4:0] pair);
    return first_twiddle(stage, pair) | (6'd1 << (stage - 3'd1));
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // ------------------------------------------------------------------ stage sequencer
  // Stages 1 to 6 issue 64 reads in a period of 71 cycles, so that the next stage reads its
  // first word in the cycle after the last write of this one.
  // The last stage reads every second cycle, because one log power unit takes both of its outputs.
  logic       running;
  logic [2:0] stage;
  logic [7:0] slot;
  logic       issue;
  logic       last_stage;

  assign last_stage = (stage == 3'd7);
  assign issue      = running && (last_stage ? !slot[0] : !slot[6]);
  assign read_busy  = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage   <= 3'd1;
      slot    <= '0;
    end else if (start) begin
      running <= 1'b1;
      stage   <= 3'd1;
      slot    <= '0;
    end else if (running) begin
      if (last_stage && slot == 8'd127) begin
        running <= 1'b0;
        slot    <= '0;
      end else if (!last_stage && slot == 8'd70) begin
        stage <= stage + 3'd1;
        slot  <= '0;
      end else begin
        slot <= slot + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------ read port
  typedef struct packed {
    logic       valid;
    logic       final_stage;
    logic       second;
    logic       source;
    logic [2:0] stage;
    logic [5:0] index;
  } read_tag_t;

  read_tag_t read_tag;
  read_tag_t read_tag_1;
  read_tag_t read_tag_2;
  logic [5:0] issue_address;

  assign issue_address = last_stage ? reverse6(slot[6:1])
                       : (slot[0] ? b_word(stage, slot[5:1]) : a_word(stage, slot[5:1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_buffer  <= 1'b0;
      read_address <= '0;
      read_tag     <= '0;
    end else begin
      read_enable <= issue || group_read;
      if (issue) begin
        read_buffer  <= ~stage[0];
        read_address <= issue_address;
      end else if (group_read) begin
        read_buffer  <= 1'b1;
        read_address <= group_read_address;
      end
      read_tag.valid       <= issue;
      read_tag.final_stage <= last_stage;
      read_tag.second      <= slot[0];
      read_tag.source      <= ~stage[0];
      read_tag.stage       <= stage;
      read_tag.index       <= last_stage ? slot[6:1] : {1'b0, slot[5:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_1 <= '0;
      read_tag_2 <= '0;
    end else begin
      read_tag_1 <= read_tag;
      read_tag_2 <= read_tag_1;
    end
  end

  // ------------------------------------------------------------------ operand reorder
  // The a-word arrives one cycle before its b-word, so the second butterfly of the pair
  // is held for a cycle in pending.
  logic [63:0] read_word;
  logic [63:0] previous_word;
  logic [31:0] pending_a;
  logic [31:0] pending_b;
  logic        pending_valid;
  logic [2:0]  pending_stage;
  logic [4:0]  pending_pair;

  assign read_word = read_tag_2.source ? capture_1 : capture_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      pending_a     <= '0;
      pending_b     <= '0;
      pending_valid <= 1'b0;
      pending_stage <= 3'd1;
      pending_pair  <= '0;
    end else begin
      previous_word <= read_word;
      pending_valid <= read_tag_2.valid && !read_tag_2.final_stage && read_tag_2.second;
      if (read_tag_2.valid && !read_tag_2.final_stage && read_tag_2.second) begin
        pending_a     <= previous_word[63:32];
        pending_b     <= read_word[63:32];
        pending_stage <= read_tag_2.stage;
        pending_pair  <= read_tag_2.index[4:0];
      end
    end
  end

  // ------------------------------------------------------------------ butterfly
  typedef struct packed {
    logic       final_stage;
    logic       second;
    logic [2:0] stage;
    logic [5:0] index;
  } butterfly_tag_t;

  logic           butterfly_start;
  butterfly_tag_t butterfly_tag;
  butterfly_tag_t butterfly_tag_delay [3];
  logic [31:0]    operand_a;
  logic [31:0]    operand_b;
  logic [5:0]     twiddle;
  logic           bypass;
  logic           butterfly_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  always_comb begin
    butterfly_start = 1'b0;
    butterfly_tag   = '0;
    operand_a     = previous_word[31:0];
    operand_b     = read_word[31:0];
    twiddle       = first_twiddle(read_tag_2.stage, read_tag_2.index[4:0]);
    bypass        = 1'b0;
    if (read_tag_2.valid && read_tag_2.final_stage) begin
      butterfly_start           = 1'b1;
      butterfly_tag.final_stage = 1'b1;
      butterfly_tag.stage       = 3'd7;
      butterfly_tag.index       = read_tag_2.index;
      operand_a                 = read_word[31:0];
      operand_b                 = read_word[63:32];
      twiddle                   = 6'd0;
      bypass                    = 1'b1;
    end else if (read_tag_2.valid && read_tag_2.second) begin
      butterfly_start     = 1'b1;
      butterfly_tag.stage = read_tag_2.stage;
      butterfly_tag.index = read_tag_2.index;
    end else if (pending_valid) begin
      butterfly_start      = 1'b1;
      butterfly_tag.second = 1'b1;
      butterfly_tag.stage  = pending_stage;
      butterfly_tag.index  = {1'b0, pending_pair};
      operand_a            = pending_a;
      operand_b            = pending_b;
      twiddle              = second_twiddle(pending_stage, pending_pair);
    end
  end

  fft_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (butterfly_start),
    .a_re      (operand_a[15:0]),
    .a_im      (operand_a[31:16]),
    .b_re      (operand_b[15:0]),
    .b_im      (operand_b[31:16]),
    .twiddle   (twiddle),
    .bypass    (bypass),
    .out_valid (butterfly_valid),
    .x_re      (x_re),
    .x_im      (x_im),
    .y_re      (y_re),
    .y_im      (y_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage_index = 0; stage_index < 3; stage_index++)
        butterfly_tag_delay[stage_index] <= '0;
    end else begin
      butterfly_tag_delay[0] <= butterfly_tag;
      butterfly_tag_delay[1] <= butterfly_tag_delay[0];
      butterfly_tag_delay[2] <= butterfly_tag_delay[1];
    end
  end

  butterfly_tag_t result_tag;

  assign result_tag = butterfly_tag_delay[2];

  // ------------------------------------------------------------------ last stage to log power
  assign last_valid = butterfly_valid && result_tag.final_stage;
  assign last_index = result_tag.index;
  assign last_x_re  = x_re;
  assign last_x_im  = x_im;
  assign last_y_re  = y_re;
  assign last_y_im  = y_im;

  // ------------------------------------------------------------------ result reorder
  // Results of the two butterflies of a pair are joined into the a-word and then the b-word.
  // first_y is still that of the pair when the b-word is written, one cycle before the next pair's result.
  logic [31:0] first_x;
  logic [31:0] first_y;
  logic [31:0] held_y;
  logic        held_b_valid;
  logic [5:0]  held_b_address;
  logic        held_b_buffer;
  logic        stage_result;

  assign stage_result = butterfly_valid && !result_tag.final_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_x        <= '0;
      first_y        <= '0;
      held_y         <= '0;
      held_b_valid   <= 1'b0;
      held_b_address <= '0;
      held_b_buffer  <= 1'b0;
    end else begin
      held_b_valid <= stage_result && result_tag.second;
      if (stage_result && !result_tag.second) begin
        first_x <= {x_im, x_re};
        first_y <= {y_im, y_re};
      end
      if (stage_result && result_tag.second) begin
        held_y         <= {y_im, y_re};
        held_b_address <= b_word(result_tag.stage, result_tag.index[4:0]);
        held_b_buffer  <= result_tag.stage[0];
      end
    end
  end

  // ------------------------------------------------------------------ write port
  // The macro takes its write straight from the result and hold registers.
  always_comb begin
    write_enable  = 1'b0;
    write_buffer  = 1'b1;
    write_address = group_address;
    write_data    = group_data;
    if (stage_result && result_tag.second) begin
      write_enable  = 1'b1;
      write_buffer  = result_tag.stage[0];
      write_address = a_word(result_tag.stage, result_tag.index[4:0]);
      write_data    = {x_im, x_re, first_x};
    end else if (held_b_valid) begin
      write_enable  = 1'b1;
      write_buffer  = held_b_buffer;
      write_address = held_b_address;
      write_data    = {held_y, first_y};
    end else if (group_write) begin
      write_enable = 1'b1;
    end
  end

endmodule
