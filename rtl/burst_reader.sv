// ============================================================================
// burst_reader.sv : ring word requests and sample serializer
// ============================================================================
module burst_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [15:0]       start_seq,
  input  logic [6:0]        start_sample,
  input  logic [14:0]       count,
  input  logic              abort,
  output logic              busy,
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [7:0]        rd_col,
  output logic [4:0]        rd_word,
  input  logic              rd_data_valid,
  input  logic [63:0]       rd_data,
  output logic              sample_valid,
  output logic signed [7:0] sample_i,
  output logic signed [7:0] sample_q
);

  localparam int DEPTH = 4;

  // ------------------------------------------------------------------ request side
  // A request is issued only while fewer than DEPTH words are owed, counting
  // words in flight and words waiting, so the FIFO can never overflow.
  logic [15:0] req_seq;
  logic [12:0] req_left;
  logic [2:0]  in_flight;
  logic [2:0]  fifo_count;
  logic [14:0] samples_left;
  logic        req_take;
  logic        fifo_pop;
  logic        fifo_push;
  logic [3:0]  owed;
  logic [12:0] words_total;
  logic [12:0] req_next;
  logic [3:0]  owed_next;

  assign words_total = 13'(({13'd0, start_sample[1:0]} + count + 15'd3) >> 2);
  assign owed        = {1'b0, in_flight} + {1'b0, fifo_count};
  assign req_take    = rd_valid & rd_ready;
  assign req_next    = req_left - {12'd0, req_take};
  assign owed_next   = owed + {3'd0, req_take} - {3'd0, fifo_pop};
  assign fifo_push   = rd_data_valid & (samples_left != 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_col   <= '0;
      rd_word  <= '0;
      req_seq  <= '0;
      req_left <= '0;
    end else if (start) begin
      rd_valid <= 1'b0;
      rd_col   <= start_seq[7:0];
      rd_word  <= start_sample[6:2];
      req_seq  <= start_seq;
      req_left <= words_total;
    end else if (abort) begin
      rd_valid <= 1'b0;
      req_left <= '0;
    end else begin
      if (req_take) begin
        rd_word <= rd_word + 5'd1;
        if (rd_word == 5'd31) begin
          req_seq <= req_seq + 16'd1;
          rd_col  <= rd_col + 8'd1;
        end
      end
      if (!rd_valid || rd_ready) begin
        rd_valid <= req_next != 13'd0 && owed_next < 4'(DEPTH);
      end
      if (req_take) begin
        req_left <= req_left - 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'd0, req_take} - {2'd0, rd_data_valid};
    end
  end

  // ------------------------------------------------------------------ returned words
  logic [63:0] fifo_word [DEPTH];
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        fifo_word[k] <= '0;
      end
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else if (start || abort) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_word[fifo_wr] <= rd_data;
        fifo_wr            <= fifo_wr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // ------------------------------------------------------------------ sample serializer
  logic [63:0] word;
  logic [1:0]  slot;
  logic [2:0]  slots_left;
  logic [1:0]  skip;
  logic        first_word;

  logic        emit;
  logic        word_empty;

  assign emit       = slots_left != 3'd0 && samples_left != 15'd0;
  assign word_empty = (slots_left - {2'd0, emit}) == 3'd0;
  assign fifo_pop   = word_empty && (samples_left - {14'd0, emit}) != 15'd0 && fifo_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word         <= '0;
      slot         <= '0;
      slots_left   <= '0;
      skip         <= '0;
      first_word   <= 1'b0;
      samples_left <= '0;
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else if (start) begin
      slots_left   <= '0;
      skip         <= start_sample[1:0];
      first_word   <= 1'b1;
      samples_left <= count;
      sample_valid <= 1'b0;
    end else if (abort) begin
      slots_left   <= '0;
      samples_left <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      if (emit) begin
        sample_valid <= 1'b1;
        sample_i     <= word[16*slot +: 8];
        sample_q     <= word[16*slot+8 +: 8];
        slot         <= slot + 2'd1;
        samples_left <= samples_left - 15'd1;
      end
      if (fifo_pop) begin
        word       <= fifo_word[fifo_rd];
        first_word <= 1'b0;
        slot       <= first_word ? skip : 2'd0;
        slots_left <= first_word ? 3'd4 - {1'b0, skip} : 3'd4;
      end else if (emit) begin
        slots_left <= slots_left - 3'd1;
      end
    end
  end

  assign busy = samples_left != 15'd0 || in_flight != 3'd0 || rd_valid;

endmodule
